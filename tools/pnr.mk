# Place and route tool of the layout flow (flow/flow.mk)

LAYPNR ?= laypnr
# The thread count goes into the stage stamps, so every target that reads the layout uses the
# same count as make signoff, and none rebuilds it by accident.
PNR_THREADS ?= 8

# Goes into the stage stamps
PNR_TOOL_VERSION := $(shell $(LAYPNR) --version 2>&1 | head -1)

# Options of the tree builder beyond OpenROAD's own. It spends skew on timing unless bounded, so
# the skew is held to 30 ps.
export FLOW_CTS_OPTIONS ?= -max_skew 30

# $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -log $(2) -exit $(1)
