# Layout of alvine_exp from the synthesized netlist to GDS

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_ROOT)/tools/pnr.mk

ifeq ($(origin stamp_content),undefined)
$(error flow/flow.mk takes stamp_content from the top Makefile, so run make from the repository root)
endif

FLOW_NETLIST ?= build/synth/alvine_exp.v
FLOW_SDC ?= constraints/alvine_exp.flow.sdc
FLOW_FUNC_SDC ?= constraints/alvine_exp.func.sdc
FLOW_SHIFT_SDC ?= constraints/alvine_exp.shift.sdc
FLOW_CONSTRAINTS ?= $(filter-out $(FLOW_ROOT)/constraints/alvine_exp_fast%,$(wildcard $(FLOW_ROOT)/constraints/*.sdc)) \
  /opt/signoff/sdc.tcl
FLOW_RTL ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
PNR_DIR ?= build/pnr

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_NETLIST FLOW_SDC FLOW_RTL

FLOW_SCRIPTS ?= $(FLOW_ROOT)/flow
FLOW_SETUP := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/checks.tcl $(FLOW_CONSTRAINTS)

# Kit files that the stages read
FLOW_PLATFORM_FILES := $(sort $(wildcard \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach corner,SS FF,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_$(corner)_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl))

.PHONY: layout-setup floorplan power-grid scan-swap spares place place-timing place-image place-check \
  place-reports place-ci cts global-route route final gds layout layout-reports

# Stamps
# A stage reruns when the content of its inputs changes, whatever their dates: each stage has a
# stamp of their hashes, which stamp_content rewrites only when they differ. The settings stamp
# covers what every stage reads.
stage_stamp = $(call stamp_content,$(filter-out FORCE,$^),$(1))

# Corners of a stage
# The placed design is timed at the slow corner alone. From the clock tree on, both corners are
# loaded, and behind the tree the clocks are propagated.
behind_tree := FLOW_CORNERS="slow fast" FLOW_TREE=1
stage_corners = $(if $(filter 5_place,$(1)),,$(behind_tree))

# Rules of a layout folder
# $(call layout_folder,FOLDER,STAGE_SDC,FUNC_SDC,SHIFT_SDC,SCRIPTS,NAME) gives the folder its
# settings stamp, the GDS of 8_final, the timing of any stage database in the functional and the
# scan shift mode, and the picture NAME_routed.png. STAGE_SDC is what the stages read, and SCRIPTS
# are files besides the flow's setup that every stage reads. The folder's own stages, each a
# stamp and a rule, stand beside the call.
define layout_folder
$(1)/settings.sha256: FORCE
	$$(call stamp_content,$(2) $$(FLOW_SETUP) $$(FLOW_PLATFORM_FILES) $(5),$$(PNR_TOOL_VERSION) threads $$(PNR_THREADS))

$(1)/8_final.gds.sha256: $(1)/8_final.odb $(FLOW_SCRIPTS)/gds.py FORCE
	$$(call stage_stamp)

$(1)/%.func.sha256: $(1)/%.odb $(FLOW_SCRIPTS)/timing.tcl $(1)/settings.sha256 FORCE
	$$(call stage_stamp,$(3))

$(1)/%.shift.sha256: $(1)/%.odb $(FLOW_SCRIPTS)/timing.tcl $(1)/settings.sha256 FORCE
	$$(call stage_stamp,$(4))

$(1)/%.image.sha256: $(1)/%.odb $(FLOW_SCRIPTS)/image.tcl FORCE
	$$(call stage_stamp)

.PRECIOUS: $(1)/%.func.sha256 $(1)/%.shift.sha256 $(1)/%.image.sha256

# GDS: the cells' layouts merged into the final DEF
$(1)/8_final.gds: $(1)/8_final.gds.sha256
	python3 $$(FLOW_SCRIPTS)/gds.py --platform $$(PLATFORM_DIR) --def $(1)/8_final.def --out $$@ \
	  > $(1)/8_final.gds.log 2>&1 || { tail -20 $(1)/8_final.gds.log; exit 1; }

# Timing of a stage with the modes' sign-off constraints
$(1)/%.func.rpt: $(1)/%.func.sha256
	$$(call stage_corners,$$*) FLOW_IN=$(1)/$$*.odb FLOW_SDC=$(3) FLOW_REPORT=$$@ \
	  $$(call pnr_stage,$$(FLOW_SCRIPTS)/timing.tcl,$(1)/$$*.func.log)

$(1)/%.shift.rpt: $(1)/%.shift.sha256
	$$(call stage_corners,$$*) FLOW_IN=$(1)/$$*.odb FLOW_SDC=$(4) FLOW_REPORT=$$@ \
	  $$(call pnr_stage,$$(FLOW_SCRIPTS)/timing.tcl,$(1)/$$*.shift.log)

# Picture of the routed design
$(1)/$(6)_routed.png: $(1)/8_final.image.sha256
	FLOW_DEF=$(1)/8_final.def FLOW_IMAGE=$$@ FLOW_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $$(FLOW_SCRIPTS)/image.tcl > $(1)/image_routed.log 2>&1
endef

# Repair order on the routes and decap amount, each left to the stage scripts' own choice unless
# a release sets it
export FLOW_HOLD_FIRST FLOW_DECAP_PF

# A make of another release, nested in this one, must not inherit this release's exported flow
# settings, or it would build that release's layouts from them
release_env = env -u FLOW_NETLIST -u FLOW_RTL -u FLOW_SDC -u FLOW_HOLD_FIRST -u FLOW_DECAP_PF

# Spare cells and decap
# From release 2.0 on, spare groups are placed between the scan swap and placement, and decap
# between global and detailed routing. Releases 1.0 and 1.1 are built without both stages.
FLOW_SPARES ?= 0
place_start := $(if $(filter 1,$(FLOW_SPARES)),4_spares,4_scan)
route_start := $(if $(filter 1,$(FLOW_SPARES)),7_decap,7_groute)

# Stamps of the flow's stages
$(PNR_DIR)/1_setup.sha256: $(FLOW_NETLIST) $(PNR_DIR)/settings.sha256 FORCE
	$(call stage_stamp)

$(PNR_DIR)/2_floorplan.sha256: $(PNR_DIR)/1_setup.odb $(FLOW_SCRIPTS)/floorplan.tcl $(PNR_DIR)/settings.sha256 FORCE
	$(call stage_stamp)

$(PNR_DIR)/3_power.sha256: $(PNR_DIR)/2_floorplan.odb $(FLOW_SCRIPTS)/power.tcl $(PNR_DIR)/settings.sha256 FORCE
	$(call stage_stamp)

$(PNR_DIR)/4_scan.sha256: $(PNR_DIR)/3_power.odb $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_RTL) $(PNR_DIR)/settings.sha256 FORCE
	$(call stage_stamp)

$(PNR_DIR)/4_spares.sha256: $(PNR_DIR)/4_scan.odb $(FLOW_SCRIPTS)/spares.tcl $(PNR_DIR)/settings.sha256 FORCE
	$(call stage_stamp)

$(PNR_DIR)/5_place.sha256: $(PNR_DIR)/$(place_start).odb $(FLOW_SCRIPTS)/place.tcl $(PNR_DIR)/settings.sha256 FORCE
	$(call stage_stamp)

$(PNR_DIR)/6_cts.sha256: $(PNR_DIR)/5_place.odb $(FLOW_SCRIPTS)/cts.tcl $(PNR_DIR)/settings.sha256 FORCE
	$(call stage_stamp,$(FLOW_CTS_OPTIONS))

$(PNR_DIR)/7_groute.sha256: $(PNR_DIR)/6_cts.odb $(FLOW_SCRIPTS)/global_route.tcl $(PNR_DIR)/settings.sha256 FORCE
	$(call stage_stamp,$(if $(FLOW_HOLD_FIRST),hold first $(FLOW_HOLD_FIRST)))

$(PNR_DIR)/7_decap.sha256: $(PNR_DIR)/7_groute.odb $(FLOW_SCRIPTS)/decap.tcl $(PNR_DIR)/settings.sha256 FORCE
	$(call stage_stamp,$(if $(FLOW_DECAP_PF),decap $(FLOW_DECAP_PF) pF))

$(PNR_DIR)/7_route.sha256: $(PNR_DIR)/$(route_start).odb $(FLOW_SCRIPTS)/route.tcl $(PNR_DIR)/settings.sha256 FORCE
	$(call stage_stamp)

$(PNR_DIR)/8_final.sha256: $(PNR_DIR)/7_route.odb $(FLOW_SCRIPTS)/final.tcl $(PNR_DIR)/settings.sha256 FORCE
	$(call stage_stamp)

$(PNR_DIR)/5_place.check.sha256: $(PNR_DIR)/5_place.odb $(FLOW_SCRIPTS)/check_floorplan.py \
  $(wildcard $(FLOW_SCRIPTS)/*.tcl) FORCE
	$(call stage_stamp)

# Stages, each from the database of the one before
$(PNR_DIR)/1_setup.odb: $(PNR_DIR)/1_setup.sha256
	FLOW_OUT=$@ $(call pnr_stage,$(FLOW_SCRIPTS)/setup.tcl,$(PNR_DIR)/1_setup.log)

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/2_floorplan.sha256
	FLOW_IN=$(PNR_DIR)/1_setup.odb FLOW_OUT=$@ \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/floorplan.tcl,$(PNR_DIR)/2_floorplan.log)

$(PNR_DIR)/3_power.odb: $(PNR_DIR)/3_power.sha256
	FLOW_IN=$(PNR_DIR)/2_floorplan.odb FLOW_OUT=$@ \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/power.tcl,$(PNR_DIR)/3_power.log)

$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/4_scan.sha256
	FLOW_IN=$(PNR_DIR)/3_power.odb FLOW_OUT=$@ \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/scan_swap.tcl,$(PNR_DIR)/4_scan.log)

$(PNR_DIR)/4_spares.odb: $(PNR_DIR)/4_spares.sha256
	FLOW_IN=$(PNR_DIR)/4_scan.odb FLOW_OUT=$@ \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/spares.tcl,$(PNR_DIR)/4_spares.log)

$(PNR_DIR)/5_place.odb: $(PNR_DIR)/5_place.sha256
	FLOW_IN=$(PNR_DIR)/$(place_start).odb FLOW_OUT=$@ \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/place.tcl,$(PNR_DIR)/5_place.log)

# Clock trees and repair at both corners, then routing
$(PNR_DIR)/6_cts.odb: $(PNR_DIR)/6_cts.sha256
	FLOW_CORNERS="slow fast" FLOW_IN=$(PNR_DIR)/5_place.odb FLOW_OUT=$@ FLOW_REPORT=$(PNR_DIR)/6_cts.rpt \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/cts.tcl,$(PNR_DIR)/6_cts.log)

$(PNR_DIR)/7_groute.odb: $(PNR_DIR)/7_groute.sha256
	$(behind_tree) FLOW_IN=$(PNR_DIR)/6_cts.odb FLOW_OUT=$@ FLOW_REPORT=$(PNR_DIR)/7_groute.rpt \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/global_route.tcl,$(PNR_DIR)/7_groute.log)

$(PNR_DIR)/7_decap.odb: $(PNR_DIR)/7_decap.sha256
	$(behind_tree) FLOW_IN=$(PNR_DIR)/7_groute.odb FLOW_OUT=$@ FLOW_REPORT=$(PNR_DIR)/7_decap.rpt \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/decap.tcl,$(PNR_DIR)/7_decap.log)
	@cat $(PNR_DIR)/7_decap.rpt

$(PNR_DIR)/7_route.odb: $(PNR_DIR)/7_route.sha256
	$(behind_tree) FLOW_IN=$(PNR_DIR)/$(route_start).odb FLOW_OUT=$@ FLOW_REPORT=$(PNR_DIR)/7_route.rpt \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/route.tcl,$(PNR_DIR)/7_route.log)

$(PNR_DIR)/8_final.odb: $(PNR_DIR)/8_final.sha256
	$(behind_tree) FLOW_IN=$(PNR_DIR)/7_route.odb FLOW_OUT=$@ \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/final.tcl,$(PNR_DIR)/8_final.log)

# GDS, timing reports and the routed picture, as for every layout folder
$(eval $(call layout_folder,$(PNR_DIR),$(FLOW_SDC),$(FLOW_FUNC_SDC),$(FLOW_SHIFT_SDC),$(FLOW_EXTRA_FILES),alvine_exp))

# Picture of the placed design
$(PNR_DIR)/alvine_exp_placed.png: $(PNR_DIR)/5_place.image.sha256
	FLOW_DEF=$(PNR_DIR)/5_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_SCRIPTS)/image.tcl > $(PNR_DIR)/image.log 2>&1

# Picture of the spare groups and the decap, before routing
$(PNR_DIR)/alvine_exp_spares.png: $(PNR_DIR)/7_decap.image.sha256
	FLOW_DEF=$(PNR_DIR)/7_decap.def FLOW_IMAGE=$@ FLOW_SPARES_IMAGE=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_SCRIPTS)/image.tcl > $(PNR_DIR)/image_spares.log 2>&1

# Floorplan and scan targets on the placed design
$(PNR_DIR)/5_place.check.rpt: $(PNR_DIR)/5_place.check.sha256
	python3 $(FLOW_SCRIPTS)/check_floorplan.py $(PNR_DIR)/5_place.def > $@; \
	  status=$$?; cat $@; exit $$status

layout-setup: $(PNR_DIR)/1_setup.odb
floorplan: $(PNR_DIR)/2_floorplan.odb
power-grid: $(PNR_DIR)/3_power.odb
scan-swap: $(PNR_DIR)/4_scan.odb
spares: $(PNR_DIR)/4_spares.odb
place: $(PNR_DIR)/5_place.odb
place-timing: $(PNR_DIR)/5_place.func.rpt $(PNR_DIR)/5_place.shift.rpt
place-image: $(PNR_DIR)/alvine_exp_placed.png
place-check: $(PNR_DIR)/5_place.check.rpt
place-reports: place-timing place-image place-check

# What CI runs: the placed design with its timing in both modes, its picture and its targets
place-ci: place-reports
	@for mode in func shift; do awk 'NF == 0 && ++blank == 2 { exit } { print }' $(PNR_DIR)/5_place.$$mode.rpt; \
	  echo; done

cts: $(PNR_DIR)/6_cts.odb
global-route: $(PNR_DIR)/7_groute.odb
decap: $(PNR_DIR)/7_decap.odb
route: $(PNR_DIR)/7_route.odb
final: $(PNR_DIR)/8_final.odb
gds: $(PNR_DIR)/8_final.gds

# The whole layout with its reports, outside CI
layout: gds layout-reports
layout-reports: $(foreach stage,6_cts 7_route 8_final,$(foreach mode,func shift,$(PNR_DIR)/$(stage).$(mode).rpt)) \
  $(PNR_DIR)/alvine_exp_routed.png
	@for report in $^; do case $$report in *.rpt) awk 'NF == 0 && ++blank == 2 { exit } { print }' $$report; echo;; esac; done

include $(FLOW_SCRIPTS)/handoff.mk
