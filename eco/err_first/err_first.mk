# Release 2.1 of alvine_exp: ERR_WAVE keeps the first error and its kind, as a metal-only
# fix with spare cells on the final layouts of both 2.0 revisions

ifeq ($(origin layout_folder),undefined)
$(error eco/err_first/err_first.mk takes the layout rules from flow/flow.mk, so include that first)
endif

V21_DIR ?= build/v21
V21_SRC := $(V21_DIR)/src
V21_SCRIPTS := $(FLOW_ROOT)/eco/err_first
V21_PATCHES := eco/axi_valids/rtl.patch eco/axi_valids/tb.patch eco/err_first/rtl.patch eco/err_first/tb.patch
V21_RTL_FILES := $(addprefix $(V21_SRC)/,$(RTL_FILES))
V21_BENCH_FILES := $(addprefix $(V21_SRC)/,$(filter-out $(RTL_FILES),$(shell cat tb/tb.f)))
V21_SYNTH_DIR := $(V21_DIR)/synth

.PHONY: v21-sources v21-synth

# Patched copy of the frozen RTL and testbenches, release 1.1's patches first
$(eval $(call patched_sources,$(V21_SRC),$(V21_PATCHES)))

v21-sources: $(V21_SRC)/patched

# Synthesis of the patched RTL, the reference for the layouts' equivalence
v21-synth: $(V21_SRC)/patched
	$(MAKE) --no-print-directory synth RTL_FILES="$(V21_RTL_FILES)" SYNTH_DIR=$(V21_SYNTH_DIR)

# Layout stages
# Each 2.1 revision starts from the final database of the same 2.0 revision. The stages are left
# out where PNR_DIR or ECO_DIR names a 2.1 folder, as when the project's checks run on a 2.1
# layout, since the flow's own rules for that folder would otherwise stand beside them.
V21_REVISIONS := base eco
v21_start_base := $(V20_DIR)/base/8_final
v21_start_eco := $(V20_DIR)/eco/8_final
v21_sdc_base := $(FLOW_FUNC_SDC)
v21_sdc_eco := $(ECO_FUNC_SDC)
V21_GATES := eco/err_first/gates.txt

# Metal and via layers that the fix's wires may use
V21_LAYERS := M2,M3,M4,VIA12,VIA23,VIA34

ifeq ($(filter $(abspath $(V21_DIR))/%,$(abspath $(PNR_DIR)) $(abspath $(ECO_DIR))),)

.PHONY: v21 v21-reports v21-equiv

# $(call v21_stages,REVISION): the gates on spares, the fix's nets routed alone with every other
# wire held, and the hand-off files
define v21_stages
$(V21_DIR)/$(1)/1_fix.sha256: $(v21_start_$(1)).odb $(V21_SCRIPTS)/fix.tcl $(V21_GATES) $(V21_DIR)/$(1)/settings.sha256 FORCE
	$$(call stage_stamp)

$(V21_DIR)/$(1)/2_route.sha256: $(V21_DIR)/$(1)/1_fix.odb $(V21_SCRIPTS)/route.tcl $(V21_SCRIPTS)/splice.py \
  $(V21_SCRIPTS)/load.tcl $(V21_DIR)/$(1)/settings.sha256 FORCE
	$$(call stage_stamp,$(V21_LAYERS))

$(V21_DIR)/$(1)/8_final.sha256: $(V21_DIR)/$(1)/2_route.odb $(FLOW_SCRIPTS)/final.tcl $(V21_DIR)/$(1)/settings.sha256 FORCE
	$$(call stage_stamp)

$(V21_DIR)/$(1)/1_fix.odb: $(V21_DIR)/$(1)/1_fix.sha256
	$$(behind_tree) FLOW_SDC=$(v21_sdc_$(1)) FLOW_IN=$(v21_start_$(1)).odb FIX_GATES=$(V21_GATES) \
	  FLOW_OUT=$$@ FLOW_REPORT=$(V21_DIR)/$(1)/1_fix.rpt \
	  $$(call pnr_stage,$(V21_SCRIPTS)/fix.tcl,$(V21_DIR)/$(1)/1_fix.log)
	@sed -n '/^cells /p;/^nets /p;/^estimated /p' $(V21_DIR)/$(1)/1_fix.rpt

$(V21_DIR)/$(1)/2_route.odb: $(V21_DIR)/$(1)/2_route.sha256
	FIX_DEF=$(V21_DIR)/$(1)/1_fix.def FIX_NETS=$(V21_DIR)/$(1)/fix_nets.txt FIX_DRC=$(V21_DIR)/$(1)/2_route.drc.rpt \
	  FIX_ROUTED_DEF=$(V21_DIR)/$(1)/2_scratch.def $$(call pnr_stage,$(V21_SCRIPTS)/route.tcl,$(V21_DIR)/$(1)/2_scratch.log)
	$(PYTHON) $(V21_SCRIPTS)/splice.py --fix-def $(V21_DIR)/$(1)/1_fix.def --routed-def $(V21_DIR)/$(1)/2_scratch.def \
	  --nets $(V21_DIR)/$(1)/fix_nets.txt --layers $(V21_LAYERS) --out $(V21_DIR)/$(1)/2_route.def
	FIX_DEF=$(V21_DIR)/$(1)/2_route.def FIX_DRC=$(V21_DIR)/$(1)/2_route.check.rpt FLOW_OUT=$$@ \
	  FLOW_REPORT=$(V21_DIR)/$(1)/2_route.rpt $$(call pnr_stage,$(V21_SCRIPTS)/load.tcl,$(V21_DIR)/$(1)/2_route.log)
	@cat $(V21_DIR)/$(1)/2_route.rpt

$(V21_DIR)/$(1)/8_final.odb: $(V21_DIR)/$(1)/8_final.sha256
	$$(behind_tree) FLOW_SDC=$(v21_sdc_$(1)) FLOW_IN=$(V21_DIR)/$(1)/2_route.odb FLOW_OUT=$$@ \
	  $$(call pnr_stage,$(FLOW_SCRIPTS)/final.tcl,$(V21_DIR)/$(1)/8_final.log)

# Picture of the fix's region, the used spares and the fix's nets marked
$(V21_DIR)/$(1)/alvine_exp_$(1)_v21_fix.png: $(V21_DIR)/$(1)/8_final.image.sha256 $(V21_SCRIPTS)/image.tcl
	FLOW_DEF=$(V21_DIR)/$(1)/8_final.def FIX_SPARES=$(V21_DIR)/$(1)/spares_used.txt FIX_NETS=$(V21_DIR)/$(1)/fix_nets.txt \
	  FLOW_IMAGE=$$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(V21_SCRIPTS)/image.tcl \
	  > $(V21_DIR)/$(1)/image_fix.log 2>&1
endef

$(foreach revision,$(V21_REVISIONS),$(eval $(call layout_folder,$(V21_DIR)/$(revision),$(v21_sdc_$(revision)),$(v21_sdc_$(revision)),$(FLOW_SHIFT_SDC),$(ECO_SCRIPTS)/eco_checks.tcl,alvine_exp_$(revision)_v21)))
$(foreach revision,$(V21_REVISIONS),$(eval $(call v21_stages,$(revision))))

v21: $(V21_SRC)/patched $(foreach revision,$(V21_REVISIONS),$(V21_DIR)/$(revision)/8_final.gds)

v21-reports: $(foreach revision,$(V21_REVISIONS),$(V21_DIR)/$(revision)/8_final.func.rpt \
  $(V21_DIR)/$(revision)/8_final.shift.rpt $(V21_DIR)/$(revision)/alvine_exp_$(revision)_v21_routed.png \
  $(V21_DIR)/$(revision)/alvine_exp_$(revision)_v21_fix.png)
	@for report in $(filter %.rpt,$^); do echo "$$report"; awk 'NF == 0 && ++blank == 2 { exit } { print }' $$report; echo; done

# Equivalence of each 2.1 netlist with the patched RTL. The KIND register stands on two spare
# flops whose names synthesis never saw, so the check is told which flop holds which bit.
V21_REGISTER_PAIRS := eco/err_first/register_pairs.txt

v21-equiv: v21 v21-synth
	for revision in $(V21_REVISIONS); do \
	  $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(V21_DIR)/$$revision/8_final.v RTL_FILES="$(V21_RTL_FILES)" \
	    EQUIV_STAGES=$(V21_SYNTH_DIR)/stages EQUIV_REGISTER_PAIRS=$(V21_REGISTER_PAIRS) \
	    EQUIV_DIR=$(V21_DIR)/equiv_$$revision || exit 1; \
	done

endif

# Changes against each revision's 2.0 start: no cell added, removed, resized or moved, pins,
# outline and clock tree as they were, and the masks held but for M2 to M4 and their vias on the
# fix's own nets
V21_MASK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt_tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt_tag)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
v21_check_options := --pins unchanged --most-added 0 --most-removed 0 --most-resized 0 --most-moved 0

.PHONY: v21-check v21-check-cases

v21-check:
	@status=0; \
	for revision in $(V21_REVISIONS); do \
	  case $$revision in base) start=$(v21_start_base);; eco) start=$(v21_start_eco);; esac; \
	  echo "Release 2.1 $$revision against $$start.def"; \
	  $(PYTHON) $(ECO_SCRIPTS)/check_eco.py --base $$start.def --eco $(V21_DIR)/$$revision/8_final.def \
	    $(v21_check_options) --list $(V21_DIR)/$$revision/v21_changes.txt || status=1; \
	  $(PYTHON) $(V21_SCRIPTS)/check_masks.py --start $$start.def --final $(V21_DIR)/$$revision/8_final.def \
	    --nets $(V21_DIR)/$$revision/fix_nets.txt --lef $(V21_MASK_LEFS) --layers $(V21_LAYERS) || status=1; \
	done; \
	exit $$status

# Bad inputs of the mask check: the good fix passes and each bad one fails on its own rule
V21_CASES := tests/cases
V21_CASE_DIR ?= build/v21/cases
v21_mask_case = $(PYTHON) $(V21_SCRIPTS)/check_masks.py --start $(V21_CASES)/mask_start.def \
  --final $(V21_CASES)/mask_$(1).def --nets $(V21_CASES)/mask_nets.txt --lef $(V21_MASK_LEFS) --layers $(V21_LAYERS)

v21-check-cases:
	@mkdir -p $(V21_CASE_DIR)
	$(call v21_mask_case,good) > $(V21_CASE_DIR)/mask_good.txt || { cat $(V21_CASE_DIR)/mask_good.txt; exit 1; }
	@for case in m5:held\ layers m1:held\ layers via45:held\ layers unlisted:changed\ nets \
	    enclosure:M1\ enclosures moved:cells supply:supply\ wiring; do \
	  name=$${case%%:*}; check=$${case#*:}; \
	  $(call v21_mask_case,bad_$$name) > $(V21_CASE_DIR)/mask_bad_$$name.txt; \
	  status=$$?; grep '^FAIL ' $(V21_CASE_DIR)/mask_bad_$$name.txt | sed "s/^/mask_bad_$$name: /"; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$check:" $(V21_CASE_DIR)/mask_bad_$$name.txt; then \
	    echo "mask_bad_$$name: no FAIL $$check" >&2; exit 1; fi; \
	done
	@echo "Release 2.1 mask check: the good case passed and every bad case failed on its check"
