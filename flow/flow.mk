# Layout of alvine_exp from the synthesized netlist to the placed design

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_ROOT)/tools/pnr.mk

FLOW_NETLIST ?= build/synth/alvine_exp.v
FLOW_SDC ?= constraints/alvine_exp.flow.sdc
FLOW_SHIFT_SDC ?= constraints/alvine_exp.shift.sdc
FLOW_CONSTRAINTS ?= $(wildcard $(FLOW_ROOT)/constraints/*.sdc)
FLOW_RTL ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
PNR_DIR ?= build/pnr

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_NETLIST FLOW_SDC FLOW_RTL

FLOW_SCRIPTS := $(FLOW_ROOT)/flow
FLOW_SETUP := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_CONSTRAINTS)

.PHONY: layout-setup floorplan power-grid scan-swap place place-timing place-image place-check place-reports

# Stages, each from the database of the one before
$(PNR_DIR)/1_setup.odb: $(FLOW_NETLIST) $(FLOW_SETUP)
	@mkdir -p $(PNR_DIR)
	FLOW_OUT=$@ $(call pnr_stage,$(FLOW_SCRIPTS)/setup.tcl,$(PNR_DIR)/1_setup.log)

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/1_setup.odb $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SETUP)
	FLOW_IN=$< FLOW_OUT=$@ $(call pnr_stage,$(FLOW_SCRIPTS)/floorplan.tcl,$(PNR_DIR)/2_floorplan.log)

$(PNR_DIR)/3_power.odb: $(PNR_DIR)/2_floorplan.odb $(FLOW_SCRIPTS)/power.tcl $(FLOW_SETUP)
	FLOW_IN=$< FLOW_OUT=$@ $(call pnr_stage,$(FLOW_SCRIPTS)/power.tcl,$(PNR_DIR)/3_power.log)

$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/3_power.odb $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SETUP) $(FLOW_RTL)
	FLOW_IN=$< FLOW_OUT=$@ $(call pnr_stage,$(FLOW_SCRIPTS)/scan_swap.tcl,$(PNR_DIR)/4_scan.log)

$(PNR_DIR)/5_place.odb: $(PNR_DIR)/4_scan.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SETUP)
	FLOW_IN=$< FLOW_OUT=$@ $(call pnr_stage,$(FLOW_SCRIPTS)/place.tcl,$(PNR_DIR)/5_place.log)

# Timing at the slow corner, functional and scan shift
$(PNR_DIR)/5_place.func.rpt: $(PNR_DIR)/5_place.odb $(FLOW_SCRIPTS)/timing.tcl $(FLOW_SETUP)
	FLOW_IN=$< FLOW_REPORT=$@ $(call pnr_stage,$(FLOW_SCRIPTS)/timing.tcl,$(PNR_DIR)/5_place.func.log)

$(PNR_DIR)/5_place.shift.rpt: $(PNR_DIR)/5_place.odb $(FLOW_SCRIPTS)/timing.tcl $(FLOW_SETUP)
	FLOW_IN=$< FLOW_SDC=$(FLOW_SHIFT_SDC) FLOW_REPORT=$@ \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/timing.tcl,$(PNR_DIR)/5_place.shift.log)

# Picture of the placed design
$(PNR_DIR)/alvine_exp_placed.png: $(PNR_DIR)/5_place.odb $(FLOW_SCRIPTS)/image.tcl
	FLOW_DEF=$(PNR_DIR)/5_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_SCRIPTS)/image.tcl > $(PNR_DIR)/image.log 2>&1

layout-setup: $(PNR_DIR)/1_setup.odb
floorplan: $(PNR_DIR)/2_floorplan.odb
power-grid: $(PNR_DIR)/3_power.odb
scan-swap: $(PNR_DIR)/4_scan.odb
place: $(PNR_DIR)/5_place.odb
place-timing: $(PNR_DIR)/5_place.func.rpt $(PNR_DIR)/5_place.shift.rpt
place-image: $(PNR_DIR)/alvine_exp_placed.png
place-reports: place-timing place-image place-check

# Floorplan and scan targets on the placed design
place-check: $(PNR_DIR)/5_place.odb
	python3 $(FLOW_SCRIPTS)/check_floorplan.py $(PNR_DIR)/5_place.def
