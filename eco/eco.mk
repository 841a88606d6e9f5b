# I/O ECO revision of alvine_exp, built from the base's final database

ifeq ($(origin layout_folder),undefined)
$(error eco/eco.mk takes the layout stages from flow/flow.mk, so include that first)
endif

ECO_DIR ?= build/eco
PNR_DIR ?= build/pnr
ECO_FUNC_SDC ?= constraints/alvine_exp_eco.func.sdc
ECO_SHIFT_SDC ?= $(FLOW_SHIFT_SDC)
ECO_SCRIPTS := $(FLOW_ROOT)/eco
PYTHON ?= python3

.PHONY: eco eco-reports eco-check eco-check-cases eco-equiv

# The base's final layout is PNR_DIR's. Where PNR_DIR names the ECO's own folder, as when the
# project's checks run on the ECO revision, the base stays in build/pnr and the ECO's stages are
# left out, since the flow's rules for that folder would otherwise rebuild it from a netlist.
ifeq ($(abspath $(PNR_DIR)),$(abspath $(ECO_DIR)))
ECO_BASE_DIR ?= build/pnr
eco_final :=
else
ECO_BASE_DIR ?= $(PNR_DIR)
eco_final := $(ECO_DIR)/8_final.odb
endif
ECO_BASE := $(ECO_BASE_DIR)/8_final

ifneq ($(eco_final),)

# Settings stamp, GDS, timing reports in both modes and the routed picture, as in the flow. Every
# stage reads the ECO's functional constraints.
$(eval $(call layout_folder,$(ECO_DIR),$(ECO_FUNC_SDC),$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),$(ECO_SCRIPTS)/eco_checks.tcl $(FLOW_EXTRA_FILES),alvine_exp_eco))

# The base's parasitics are written with its final database
$(ECO_BASE).spef: $(ECO_BASE).odb ;

# Stamps, as in the flow: a stage reruns when the content of its inputs changes
$(ECO_DIR)/1_pins.sha256: $(ECO_BASE).odb $(ECO_BASE).spef $(ECO_SCRIPTS)/pins.tcl $(ECO_DIR)/settings.sha256 FORCE
	$(call stage_stamp)

$(ECO_DIR)/2_route.sha256: $(ECO_DIR)/1_pins.odb $(ECO_SCRIPTS)/route.tcl $(ECO_DIR)/settings.sha256 FORCE
	$(call stage_stamp)

$(ECO_DIR)/8_final.sha256: $(ECO_DIR)/2_route.odb $(FLOW_SCRIPTS)/final.tcl $(ECO_DIR)/settings.sha256 FORCE
	$(call stage_stamp)

# Stages
# Every stage works behind the frozen tree at both corners, with the ECO's functional constraints.
eco_session := FLOW_CORNERS="slow fast" FLOW_TREE=1 FLOW_SDC=$(ECO_FUNC_SDC)

$(ECO_DIR)/1_pins.odb: $(ECO_DIR)/1_pins.sha256
	$(eco_session) FLOW_IN=$(ECO_BASE).odb ECO_BASE_SPEF=$(ECO_BASE).spef FLOW_OUT=$@ \
	  FLOW_REPORT=$(ECO_DIR)/1_pins.rpt $(call pnr_stage,$(ECO_SCRIPTS)/pins.tcl,$(ECO_DIR)/1_pins.log)
	@sed -n '/^cells added/,/^After repair/p' $(ECO_DIR)/1_pins.rpt

$(ECO_DIR)/2_route.odb: $(ECO_DIR)/2_route.sha256
	$(eco_session) FLOW_IN=$(ECO_DIR)/1_pins.odb FLOW_OUT=$@ FLOW_REPORT=$(ECO_DIR)/2_route.rpt \
	  $(call pnr_stage,$(ECO_SCRIPTS)/route.tcl,$(ECO_DIR)/2_route.log)
	@cat $(ECO_DIR)/2_route.rpt

# Fill, database, DEF, netlists and parasitics, by the flow's final stage
$(ECO_DIR)/8_final.odb: $(ECO_DIR)/8_final.sha256
	$(eco_session) FLOW_IN=$(ECO_DIR)/2_route.odb FLOW_OUT=$@ \
	  $(call pnr_stage,$(FLOW_SCRIPTS)/final.tcl,$(ECO_DIR)/8_final.log)

eco: $(ECO_DIR)/8_final.gds

# Timing in both modes, functional with the ECO's budgets and scan shift as the base, and the
# routed picture
eco-reports: $(ECO_DIR)/8_final.func.rpt $(ECO_DIR)/8_final.shift.rpt $(ECO_DIR)/alvine_exp_eco_routed.png
	@for report in $(filter %.rpt,$^); do awk 'NF == 0 && ++blank == 2 { exit } { print }' $$report; echo; done

# Equivalence of the ECO's final netlist with the RTL
eco-equiv: $(ECO_DIR)/8_final.odb
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_DIR)/8_final.v EQUIV_DIR=build/equiv_eco

endif

# Cell changes, clock tree and pins of the final ECO against the base
eco-check: $(eco_final)
	@mkdir -p $(ECO_DIR)
	$(PYTHON) $(ECO_SCRIPTS)/check_eco.py --base $(ECO_BASE).def --eco $(ECO_DIR)/8_final.def \
	  --list $(ECO_DIR)/eco_changes.txt > $(ECO_DIR)/eco_check.txt; \
	  status=$$?; cat $(ECO_DIR)/eco_check.txt; exit $$status

# Bad inputs
# The check passes on a small good case and fails, on the check named, on each bad one.
ECO_CASES := tests/cases
ECO_CASE_DIR ?= build/eco_cases

define expect_eco_failure
	@$(PYTHON) $(ECO_SCRIPTS)/check_eco.py --base $(ECO_CASES)/eco_base.def --eco $(ECO_CASES)/eco_$(1).def \
	  > $(ECO_CASE_DIR)/$(1).txt; status=$$?; grep '^FAIL ' $(ECO_CASE_DIR)/$(1).txt | sed 's/^/$(1): /'; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL $(2):' $(ECO_CASE_DIR)/$(1).txt; then \
	    echo "$(1): no FAIL $(2)" >&2; exit 1; fi
endef

eco-check-cases:
	@mkdir -p $(ECO_CASE_DIR)
	$(PYTHON) $(ECO_SCRIPTS)/check_eco.py --base $(ECO_CASES)/eco_base.def --eco $(ECO_CASES)/eco_good.def \
	  > $(ECO_CASE_DIR)/good.txt || { cat $(ECO_CASE_DIR)/good.txt; exit 1; }
	$(call expect_eco_failure,moved_clock_buffer,clock tree)
	$(call expect_eco_failure,resized_clock_buffer,clock tree)
	$(call expect_eco_failure,new_leaf,clock tree)
	$(call expect_eco_failure,too_many_cells,cell changes)
	$(call expect_eco_failure,axi_south,AXI4 pins)
	$(call expect_eco_failure,axi_order,AXI4 pins)
	$(call expect_eco_failure,axi_in_color,AXI4 pins)
	$(call expect_eco_failure,axi_layer,AXI4 pins)
	$(call expect_eco_failure,other_pin,other pins)
	$(call expect_eco_failure,outline,outline)
	$(call expect_eco_failure,unreadable,read)
	$(call expect_eco_failure,displaced_decap,cell changes)
	@echo "ECO check: the good case passed and every bad case failed on its check"
