# Place and route tool of the layout flow (flow/flow.mk)

LAYPNR ?= laypnr
PNR_THREADS ?= 4

# $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -log $(2) -exit $(1)
