# Release 1.1 of alvine_exp: the AXI4 valids gated by the drain reset synchronizer, as a
# functional ECO on the final layouts of both revisions

ifeq ($(origin layout_folder),undefined)
$(error eco/axi_valids/axi_valids.mk takes the layout rules from flow/flow.mk, so include that first)
endif

V11_DIR ?= build/v11
V11_SRC := $(V11_DIR)/src
V11_SCRIPTS := $(FLOW_ROOT)/eco/axi_valids
V11_PATCHES := eco/axi_valids/rtl.patch eco/axi_valids/tb.patch
V11_RTL_FILES := $(addprefix $(V11_SRC)/,$(RTL_FILES))
V11_BENCH_FILES := $(addprefix $(V11_SRC)/,$(filter-out $(RTL_FILES),$(shell cat tb/tb.f)))
V11_SYNTH_DIR := $(V11_DIR)/synth
V11_REVISIONS := base eco

# Start and functional constraints of each revision
v11_start_base := build/pnr/8_final
v11_start_eco := build/eco/8_final
v11_sdc_base := $(FLOW_FUNC_SDC)
v11_sdc_eco := $(ECO_FUNC_SDC)

.PHONY: v11-sources v11-synth v11 v11-reports v11-equiv v11-check v11-check-cases

# Patched copy of the frozen RTL and testbenches
$(eval $(call patched_sources,$(V11_SRC),$(V11_PATCHES)))

v11-sources: $(V11_SRC)/patched

# Synthesis of the patched RTL, the reference for the layouts' equivalence
v11-synth: $(V11_SRC)/patched
	$(MAKE) --no-print-directory synth RTL_FILES="$(V11_RTL_FILES)" SYNTH_DIR=$(V11_SYNTH_DIR)

# Layout stages
# They are left out where PNR_DIR or ECO_DIR names a 1.1 folder, as when the project's checks run on
# a 1.1 layout, since the flow's own rules for that folder would otherwise stand beside them.
ifeq ($(filter $(abspath $(V11_DIR))/%,$(abspath $(PNR_DIR)) $(abspath $(ECO_DIR))),)

$(ECO_DIR)/8_final.spef: $(ECO_DIR)/8_final.odb ;

# $(call v11_stages,REVISION): the gates, incremental routing, fill and hand-off files, as in the
# I/O ECO, behind the frozen tree at both corners
define v11_stages
$(V11_DIR)/$(1)/1_gate.sha256: $(v11_start_$(1)).odb $(v11_start_$(1)).spef $(V11_SCRIPTS)/gate.tcl \
  $(V11_DIR)/$(1)/settings.sha256 FORCE
	$$(call stage_stamp)

$(V11_DIR)/$(1)/2_route.sha256: $(V11_DIR)/$(1)/1_gate.odb $(ECO_SCRIPTS)/route.tcl $(V11_DIR)/$(1)/settings.sha256 FORCE
	$$(call stage_stamp)

$(V11_DIR)/$(1)/8_final.sha256: $(V11_DIR)/$(1)/2_route.odb $(FLOW_SCRIPTS)/final.tcl $(V11_DIR)/$(1)/settings.sha256 FORCE
	$$(call stage_stamp)

$(V11_DIR)/$(1)/1_gate.odb: $(V11_DIR)/$(1)/1_gate.sha256
	$$(behind_tree) FLOW_SDC=$(v11_sdc_$(1)) FLOW_IN=$(v11_start_$(1)).odb ECO_BASE_SPEF=$(v11_start_$(1)).spef \
	  FLOW_OUT=$$@ FLOW_REPORT=$(V11_DIR)/$(1)/1_gate.rpt \
	  $$(call pnr_stage,$(V11_SCRIPTS)/gate.tcl,$(V11_DIR)/$(1)/1_gate.log)
	@sed -n '/^cells /p;/^nets /p;/slack/p' $(V11_DIR)/$(1)/1_gate.rpt

$(V11_DIR)/$(1)/2_route.odb: $(V11_DIR)/$(1)/2_route.sha256
	$$(behind_tree) FLOW_SDC=$(v11_sdc_$(1)) FLOW_IN=$(V11_DIR)/$(1)/1_gate.odb FLOW_OUT=$$@ \
	  FLOW_REPORT=$(V11_DIR)/$(1)/2_route.rpt $$(call pnr_stage,$(ECO_SCRIPTS)/route.tcl,$(V11_DIR)/$(1)/2_route.log)
	@cat $(V11_DIR)/$(1)/2_route.rpt

$(V11_DIR)/$(1)/8_final.odb: $(V11_DIR)/$(1)/8_final.sha256
	$$(behind_tree) FLOW_SDC=$(v11_sdc_$(1)) FLOW_IN=$(V11_DIR)/$(1)/2_route.odb FLOW_OUT=$$@ \
	  $$(call pnr_stage,$(FLOW_SCRIPTS)/final.tcl,$(V11_DIR)/$(1)/8_final.log)
endef

$(foreach revision,$(V11_REVISIONS),$(eval $(call layout_folder,$(V11_DIR)/$(revision),$(v11_sdc_$(revision)),$(v11_sdc_$(revision)),$(FLOW_SHIFT_SDC),$(ECO_SCRIPTS)/eco_checks.tcl,alvine_exp_$(revision)_v11)))
$(foreach revision,$(V11_REVISIONS),$(eval $(call v11_stages,$(revision))))

v11: $(V11_SRC)/patched $(foreach revision,$(V11_REVISIONS),$(V11_DIR)/$(revision)/8_final.gds)

v11-reports: $(foreach revision,$(V11_REVISIONS),$(V11_DIR)/$(revision)/8_final.func.rpt \
  $(V11_DIR)/$(revision)/8_final.shift.rpt $(V11_DIR)/$(revision)/alvine_exp_$(revision)_v11_routed.png)
	@for report in $(filter %.rpt,$^); do echo "$$report"; awk 'NF == 0 && ++blank == 2 { exit } { print }' $$report; echo; done

# Equivalence of each 1.1 netlist with the patched RTL
v11-equiv: v11 v11-synth
	for revision in $(V11_REVISIONS); do \
	  $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(V11_DIR)/$$revision/8_final.v RTL_FILES="$(V11_RTL_FILES)" \
	    EQUIV_STAGES=$(V11_SYNTH_DIR)/stages EQUIV_DIR=$(V11_DIR)/equiv_$$revision || exit 1; \
	done

endif

# Changes against each revision's start: the gates and their branch of drain_rst_n are added, and
# nothing else is added, removed, resized or moved. Pins, outline and clock tree stay.
V11_MOST_ADDED ?= 4
v11_check_options := --pins unchanged --most-added $(V11_MOST_ADDED) --most-removed 0 --most-resized 0 --most-moved 0

v11-check:
	@status=0; \
	for revision in $(V11_REVISIONS); do \
	  case $$revision in base) start=$(v11_start_base);; eco) start=$(v11_start_eco);; esac; \
	  echo "Release 1.1 $$revision against $$start.def"; \
	  $(PYTHON) $(ECO_SCRIPTS)/check_eco.py --base $$start.def --eco $(V11_DIR)/$$revision/8_final.def \
	    $(v11_check_options) --list $(V11_DIR)/$$revision/v11_changes.txt || status=1; \
	done; \
	if [ -n "$(filter eco,$(V11_REVISIONS))" ]; then \
	  echo "Release 1.1 eco against $(v11_start_base).def (the I/O ECO's count, pins and tree)"; \
	  $(PYTHON) $(ECO_SCRIPTS)/check_eco.py --base $(v11_start_base).def --eco $(V11_DIR)/eco/8_final.def || status=1; \
	fi; \
	exit $$status

# Bad inputs of the 1.1 counts
# The small base has 49 cells, so its two new cells are 4% of them, and the cases allow 5%.
v11_case_options := --limit-pct 5 --pins unchanged --most-added 2 --most-removed 0 --most-resized 0 --most-moved 0

v11-check-cases:
	@mkdir -p $(ECO_CASE_DIR)
	$(PYTHON) $(ECO_SCRIPTS)/check_eco.py --base $(ECO_CASES)/eco_base.def --eco $(ECO_CASES)/fix_good.def \
	  $(v11_case_options) > $(ECO_CASE_DIR)/fix_good.txt \
	  || { cat $(ECO_CASE_DIR)/fix_good.txt; exit 1; }
	@for case in moved_cell:cell\ counts resized_cell:cell\ counts extra_cell:cell\ counts moved_pin:pins \
	    resized_clock_buffer:clock\ tree; do \
	  name=$${case%%:*}; check=$${case#*:}; \
	  $(PYTHON) $(ECO_SCRIPTS)/check_eco.py --base $(ECO_CASES)/eco_base.def --eco $(ECO_CASES)/fix_$$name.def \
	    $(v11_case_options) > $(ECO_CASE_DIR)/fix_$$name.txt; \
	  status=$$?; grep '^FAIL ' $(ECO_CASE_DIR)/fix_$$name.txt | sed "s/^/fix_$$name: /"; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$check:" $(ECO_CASE_DIR)/fix_$$name.txt; then \
	    echo "fix_$$name: no FAIL $$check" >&2; exit 1; fi; \
	done
	@echo "Release 1.1 check: the good case passed and every bad case failed on its check"
