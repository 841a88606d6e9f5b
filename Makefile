# Alvine-EXP build: synthesis, equivalence and the layout stages

TOP := alvine_exp
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# The 1.1 GHz grade's constraints stay out of the 1.0 GHz releases' inputs
GRADE_CONSTRAINT_FILES := $(sort $(wildcard constraints/alvine_exp_fast*.sdc))
CONSTRAINT_FILES := $(sort $(filter-out $(GRADE_CONSTRAINT_FILES),$(wildcard constraints/*.sdc))) /opt/signoff/sdc.tcl
SYNTH_SDC ?= constraints/alvine_exp.flow.sdc

# Release that the layout flow, make signoff and make handoff build: 3.0, the 1.1 GHz grade, or
# 1.0, 1.1, 2.0 and 2.1 as they were released
RELEASE ?= 3.0
V11_DIR ?= build/v11
V20_DIR ?= build/v20
V21_DIR ?= build/v21
V30_DIR ?= build/v30

# Release 2.0 lays out release 1.1's patched RTL again, with spare cells and decap, in a folder
# of its own, and release 2.1 is a metal-only fix on those layouts. Releases 1.0 and 1.1 start
# from the frozen RTL's netlist in build/pnr.
ifneq ($(filter $(RELEASE),2.0 2.1),)
PNR_DIR ?= $(V20_DIR)/base
ECO_DIR ?= $(V20_DIR)/eco
FLOW_NETLIST ?= $(V11_DIR)/synth/$(TOP).v
FLOW_RTL ?= $(addprefix $(V11_DIR)/src/,$(RTL_FILES))
FLOW_SPARES ?= 1
LAYOUT_RELEASE ?= 2.0
endif

# Release 3.0 lays out release 2.1's function again at a 909 ps core clock, with the flow of 2.0
ifeq ($(RELEASE),3.0)
PNR_DIR ?= $(V30_DIR)/base
ECO_DIR ?= $(V30_DIR)/eco
FLOW_NETLIST ?= $(V30_DIR)/synth/$(TOP).v
FLOW_RTL ?= $(addprefix $(V30_DIR)/src/,$(RTL_FILES))
FLOW_SPARES ?= 1
LAYOUT_RELEASE ?= 3.0
FLOW_SDC := constraints/alvine_exp_fast.flow.sdc
FLOW_FUNC_SDC ?= constraints/alvine_exp_fast.func.sdc
ECO_FUNC_SDC ?= constraints/alvine_exp_fast_eco.func.sdc
FLOW_EXTRA_FILES ?= $(GRADE_CONSTRAINT_FILES)
FLOW_HOLD_FIRST ?= 1
FLOW_DECAP_PF ?= 189.0
DECAP_TARGET_PF ?= $(FLOW_DECAP_PF)
else
FLOW_SDC := constraints/alvine_exp.flow.sdc
endif

SYNTH_DIR := build/synth
EQUIV_DIR := build/equiv
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages

include tools/tools.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth equiv FORCE

# A stage reruns only when the content of its inputs changes. Its stamp holds
# their hashes and is rewritten only when these differ, whatever the file dates.
define stamp_content
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# $(call patched_sources,FOLDER,PATCHES): a copy of the frozen RTL and testbenches in FOLDER
# with the patches applied in order, which releases after 1.0 synthesize and simulate
define patched_sources
$(1)/inputs.sha256: FORCE
	$$(call stamp_content,$$(sort $$(wildcard rtl/*.sv rtl/macro_models/* tb/*)) $(2))

$(1)/patched: $(1)/inputs.sha256
	rm -rf $(1)/rtl $(1)/tb $$@
	cp -r rtl tb $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $$$$patch || exit 1; \
	done
	touch $$@
endef

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp_content,$(RTL_FILES) $(CONSTRAINT_FILES) $(SYNTH_TOOL_FILES),$(SYNTH_TOOL_VERSION) $(SYNTH_PARAMETERS))

$(SYNTH_DIR)/$(TOP).v: FLOW_SDC = $(SYNTH_SDC)
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

# Equivalence of the netlist with the RTL
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) FORCE
	$(call stamp_content,$(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_TOOL_FILES),$(EQUIV_TOOL_VERSION))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	$(run_equivalence)
	touch $@

# Layout stages come from the flow's own make include
-include flow/flow.mk
-include eco/eco.mk
-include eco/axi_valids/axi_valids.mk
-include eco/err_first/err_first.mk
-include fast/fast.mk
ifeq ($(wildcard flow/flow.mk),)
floorplan place:
	@echo "$@: the layout flow (flow/flow.mk) is not in this checkout" >&2
	@exit 1
endif

# Protocol models
-include model/murphi/model.mk

# Formal check of the compaction's keep-old mutant
-include formal/formal.mk

# The project's own sign-off checks: layout figures, scan shift, four-state run
-include flow/layout_checks.mk
-include tools/sim_checks.mk

# Continuous integration: the function checks of sign-off on release 3.0's RTL copy, which is
# also release 2.1's RTL, the grade's flow through placement at 909 ps with its checks,
# equivalence of the placed netlist with that RTL, and the early sign-off of the placed design.
# The two halves run side by side. The earlier releases' function checks run in their make
# signoff.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 10
SIGNOFF_CONFIG := signoff/alvine_exp.toml
CI_PNR_DIR ?= build/ci30

.PHONY: ci ci-function ci-layout test-model

ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: v30-sources
	signoff run signoff/alvine_exp_fast.toml --only $(CI_CHECKS) --out build/signoff/ci_function -j $(CI_CORES)

ci-layout: test-model v30-sources
	$(MAKE) v21-check-cases
	$(MAKE) v30-synth
	$(MAKE) place-ci PNR_DIR=$(CI_PNR_DIR) PNR_THREADS=4
	$(MAKE) equiv EQUIV_NETLIST=$(CI_PNR_DIR)/5_place.v RTL_FILES="$(V30_RTL_FILES)" EQUIV_STAGES=$(V30_SYNTH_DIR)/stages \
	  EQUIV_DIR=build/equiv_ci30
	signoff run signoff/alvine_exp_fast.toml --early $(CI_PNR_DIR)/5_place.def --out build/signoff/ci_early -j 4

# Equivalence of both 2.0 final netlists with the patched RTL
.PHONY: v20-equiv
v20-equiv: v11-synth
	for revision in base eco; do \
	  $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(V20_DIR)/$$revision/8_final.v RTL_FILES="$(V11_RTL_FILES)" \
	    EQUIV_STAGES=$(V11_SYNTH_DIR)/stages EQUIV_DIR=$(V20_DIR)/equiv_$$revision || exit 1; \
	done

# Reference model's own tests
test-model:
	python3 tests/test_model.py

# Sign-off
# Both revisions of a release are rebuilt to GDS: release 1.0's base from the netlist and its
# I/O ECO from the base's final database, release 1.1's from the final databases of 1.0 by
# the stage of eco/axi_valids, and release 2.0's base from the patched RTL's netlist with spare
# cells and decap and its I/O ECO from that base. The sign-off command runs every check on
# each, and the project's own checks run after it whatever its verdict. The target fails if any
# of them fails, and prints each verdict. RELEASE=1.0 and RELEASE=1.1 sign off those releases as
# they were released. SIGNOFF_FLAGS=--record
# renews the figures in runs/signoff.csv, which later runs are held to, and
# SIGNOFF_FLAGS=--release applies the release bars; the sign-off command takes the two in separate
# runs.
# The two revisions are signed off side by side, each on a share of the cores
SIGNOFF_JOBS ?= 2
SIGNOFF_CORES ?= 7
LAYOUT_THREADS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_REVISIONS ?= $(handoff_revisions_$(RELEASE))
ifeq ($(SIGNOFF_REVISIONS),)
$(error RELEASE is 1.0, 1.1, 2.0, 2.1 or 3.0, not $(RELEASE))
endif

# Configuration and project checks of each revision. Its layout and pin sides are those of
# the hand-off's table (flow/handoff.mk).
signoff_config_base := $(SIGNOFF_CONFIG)
signoff_config_eco := signoff/alvine_exp_eco.toml
signoff_config_base_v11 := signoff/alvine_exp_v11.toml
signoff_config_eco_v11 := signoff/alvine_exp_eco_v11.toml
signoff_checks_base := layout-checks scan-shift four-state
signoff_checks_eco := layout-checks scan-shift four-state eco-check
signoff_checks_base_v11 := layout-checks scan-shift four-state four-state-bench v11-check
signoff_checks_eco_v11 := layout-checks scan-shift four-state v11-check
signoff_config_base_v20 := signoff/alvine_exp_v20.toml
signoff_config_eco_v20 := signoff/alvine_exp_eco_v20.toml
signoff_checks_base_v20 := layout-checks scan-shift four-state four-state-bench
signoff_checks_eco_v20 := layout-checks scan-shift four-state eco-check
signoff_config_base_v21 := signoff/alvine_exp_v21.toml
signoff_config_eco_v21 := signoff/alvine_exp_eco_v21.toml
signoff_checks_base_v21 := layout-checks scan-shift four-state four-state-bench v21-check
signoff_checks_eco_v21 := layout-checks scan-shift four-state eco-check v21-check

# Release 1.1 runs the four-state checks on the patched RTL and testbench, with the valids
# required low from the assertion of por_n, and counts each revision's change from its start.
v11_check_arguments = FOUR_STATE_RTL="$(V11_RTL_FILES)" FOUR_STATE_PLUSARGS=+por_valids \
  FOUR_STATE_BENCH_RTL="$(V11_RTL_FILES)" FOUR_STATE_BENCH_FILES="$(V11_BENCH_FILES)"
signoff_arguments_base_v11 = $(v11_check_arguments) V11_REVISIONS=base
signoff_arguments_eco_v11 = $(v11_check_arguments) V11_REVISIONS=eco

# Release 2.0 runs the same four-state checks, and the ECO revision's count and tree against the
# 2.0 base
signoff_arguments_base_v20 = $(v11_check_arguments)
signoff_arguments_eco_v20 = $(v11_check_arguments) ECO_DIR=$(V20_DIR)/eco ECO_BASE_DIR=$(V20_DIR)/base

# Release 2.1 runs them on its own patched RTL and testbench, checks the used spares, and holds
# each revision to its 2.0 start and the ECO revision's count and tree to the 2.1 base
v21_check_arguments = FOUR_STATE_RTL="$(V21_RTL_FILES)" FOUR_STATE_PLUSARGS=+por_valids \
  FOUR_STATE_TB=$(V21_SRC)/tb/four_state_tb.sv FOUR_STATE_BENCH_RTL="$(V21_RTL_FILES)" \
  FOUR_STATE_BENCH_FILES="$(V21_BENCH_FILES)" FOUR_STATE_BENCH_DESIGN=eco/err_first/design.json LAYOUT_RELEASE=2.1
signoff_arguments_base_v21 = $(v21_check_arguments) V21_REVISIONS=base
signoff_arguments_eco_v21 = $(v21_check_arguments) V21_REVISIONS=eco ECO_DIR=$(V21_DIR)/eco ECO_BASE_DIR=$(V21_DIR)/base

.PHONY: signoff signoff-layouts $(addprefix signoff-,$(SIGNOFF_REVISIONS))

signoff: signoff-layouts
	@rm -f $(foreach revision,$(SIGNOFF_REVISIONS),build/signoff_$(revision).summary); \
	status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_REVISIONS)) || status=1; \
	echo "make signoff, release $(RELEASE):"; cat $(foreach revision,$(SIGNOFF_REVISIONS),build/signoff_$(revision).summary); \
	exit $$status

# The grade is held to release 2.1's layouts, its outline and pins by sign-off's frozen check and
# its pin order by the hand-off's, so release 3.0 builds 2.1's layouts first.
signoff-layouts:
ifneq ($(filter $(RELEASE),2.0 2.1),)
	$(MAKE) v11-synth
else ifeq ($(RELEASE),3.0)
	$(release_env) $(MAKE) signoff-layouts RELEASE=2.1
	$(MAKE) v30-synth
else
	$(MAKE) synth
endif
	$(MAKE) layout PNR_THREADS=$(LAYOUT_THREADS)
	$(MAKE) eco PNR_THREADS=$(LAYOUT_THREADS)
ifeq ($(RELEASE),1.1)
	$(MAKE) v11 v11-synth PNR_THREADS=$(LAYOUT_THREADS)
endif
ifeq ($(RELEASE),2.1)
	$(MAKE) v21 v21-synth PNR_THREADS=$(LAYOUT_THREADS)
endif

# Release 3.0 runs the four-state checks on its own RTL copy with release 2.1's testbench, and
# the ECO revision's count and tree against the grade's base
v30_check_arguments = FOUR_STATE_RTL="$(V30_RTL_FILES)" FOUR_STATE_PLUSARGS=+por_valids \
  FOUR_STATE_TB=$(V30_SRC)/tb/four_state_tb.sv FOUR_STATE_BENCH_RTL="$(V30_RTL_FILES)" \
  FOUR_STATE_BENCH_FILES="$(V30_BENCH_FILES)" FOUR_STATE_BENCH_DESIGN=fast/design.json \
  FOUR_STATE_BENCH_PLUSARGS=+period_ns=0.909 LAYOUT_RELEASE=3.0
signoff_config_base_v30 := signoff/alvine_exp_fast.toml
signoff_config_eco_v30 := signoff/alvine_exp_fast_eco.toml
signoff_checks_base_v30 := layout-checks scan-shift four-state four-state-bench
signoff_checks_eco_v30 := layout-checks scan-shift four-state eco-check
signoff_arguments_base_v30 = $(v30_check_arguments)
signoff_arguments_eco_v30 = $(v30_check_arguments) ECO_DIR=$(V30_DIR)/eco ECO_BASE_DIR=$(V30_DIR)/base

# One revision: the sign-off command, then the project's checks on its layout
define signoff_revision
signoff-$(1):
	@status=0; \
	signoff run $(signoff_config_$(1)) --out build/signoff/full_$(1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  > build/signoff_$(1).log 2>&1 && verdict=pass || { verdict=FAIL; status=1; }; \
	cat build/signoff_$(1).log; \
	summary="$(1): signoff run $$$$verdict"; \
	for check in $(signoff_checks_$(1)); do \
	  if $(MAKE) --no-print-directory $$$$check PNR_DIR=$(handoff_layout_$(1)) LAYOUT_REVISION=$(handoff_pins_$(1)) \
	      SIM_NETLIST=$(handoff_layout_$(1))/8_final.v SIM_CHECK_DIR=build/simchecks/$(1) $(signoff_arguments_$(1)) \
	      > build/$$$${check}_$(1).log 2>&1; then \
	    summary="$$$$summary, $$$$check pass"; \
	  else \
	    summary="$$$$summary, $$$$check FAIL"; status=1; \
	  fi; \
	  grep -E '^(PASS|FAIL|PASSED|FAILED|SCAN|FOUR STATE|FOUR-STATE BENCH|ECO|Release 1.1|Release 2.1|make)' build/$$$${check}_$(1).log; \
	done; \
	echo "$$$$summary" | tee build/signoff_$(1).summary; \
	exit $$$$status
endef
$(foreach revision,base eco base_v11 eco_v11 base_v20 eco_v20 base_v21 eco_v21 base_v30 eco_v30,$(eval $(call signoff_revision,$(revision))))
