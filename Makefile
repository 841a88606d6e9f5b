# Alvine-EXP build: synthesis, equivalence and the layout stages

TOP := alvine_exp
RTL_FILES := $(sort $(wildcard rtl/*.sv))
CONSTRAINT_FILES := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
FLOW_SDC := constraints/alvine_exp.flow.sdc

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

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp_content,$(RTL_FILES) $(CONSTRAINT_FILES) $(SYNTH_TOOL_FILES),$(SYNTH_TOOL_VERSION) $(SYNTH_PARAMETERS))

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
ifeq ($(wildcard flow/flow.mk),)
floorplan place:
	@echo "$@: the layout flow (flow/flow.mk) is not in this checkout" >&2
	@exit 1
endif

# Protocol models
-include model/murphi/model.mk

# The project's own sign-off checks: layout figures, scan shift, four-state run
-include flow/layout_checks.mk
-include tools/sim_checks.mk

# Continuous integration: the function checks of sign-off, the flow through
# placement with its checks, equivalence of the placed netlist with the RTL, and the
# early sign-off of the placed design
CI_CHECKS ?= lock,design,bench,mutants
CI_CORES ?= 8
SIGNOFF_CONFIG := signoff/alvine_exp.toml

.PHONY: ci ci-function ci-layout test-model

ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_function -j $(CI_CORES)

ci-layout: test-model
	$(MAKE) synth
	$(MAKE) place-ci
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/5_place.v
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_place.def --out build/signoff/ci_early -j 4

# Reference model's own tests
test-model:
	python3 tests/test_model.py

# Sign-off
# The design is rebuilt to GDS, the sign-off command runs every check on it, and
# the project's own checks run after it whatever its verdict. The target fails if
# any of them fails, and prints each verdict. SIGNOFF_FLAGS=--record renews the
# figures in runs/signoff.csv, which later runs are held to.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_CORES ?= 8
LAYOUT_THREADS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff

signoff:
	$(MAKE) synth
	$(MAKE) layout PNR_THREADS=$(LAYOUT_THREADS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff.log 2>&1 \
	  && verdict=pass || { verdict=FAIL; status=1; }; \
	cat build/signoff.log; \
	for check in layout-checks scan-shift four-state; do \
	  if $(MAKE) --no-print-directory $$check > build/$$check.log 2>&1; then \
	    eval "verdict_$$(echo $$check | tr - _)=pass"; \
	  else \
	    eval "verdict_$$(echo $$check | tr - _)=FAIL"; status=1; \
	  fi; \
	  grep -E '^(PASS|FAIL|PASSED|FAILED|SCAN|FOUR STATE|make)' build/$$check.log; \
	done; \
	echo "make signoff: signoff run $$verdict, layout checks $$verdict_layout_checks," \
	  "scan shift $$verdict_scan_shift, four-state $$verdict_four_state"; \
	exit $$status
