# Project layout checks of the final layout, run from the repository root

ifeq ($(origin pnr_stage),undefined)
include tools/pnr.mk
endif

PYTHON ?= python3
PNR_DIR ?= build/pnr
LAYOUT_CHECK_DB ?= $(PNR_DIR)/8_final.odb
LAYOUT_CHECK_DIR ?= $(PNR_DIR)
LAYOUT_CHECK_SDC ?= constraints/alvine_exp.func.sdc
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

.PHONY: layout-checks layout-checks-cases

# One session a corner, so that no figure mixes the two. The slow session also writes the cell
# and port figures.
layout_check_session = FLOW_IN=$(LAYOUT_CHECK_DB) FLOW_SDC=$(LAYOUT_CHECK_SDC) FLOW_TREE=1 \
  FLOW_CORNERS=$(1) FLOW_CHECKS="$(2)" FLOW_REPORT=$(LAYOUT_CHECK_DIR)/layout_checks.$(1).rpt \
  $(call pnr_stage,flow/check_layout.tcl,$(LAYOUT_CHECK_DIR)/layout_checks.$(1).log) > /dev/null \
  || { tail -20 $(LAYOUT_CHECK_DIR)/layout_checks.$(1).log; exit 1; }

layout-checks:
	@test -f $(LAYOUT_CHECK_DB) || { echo "layout-checks: $(LAYOUT_CHECK_DB) is missing" >&2; exit 1; }
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@rm -f $(LAYOUT_CHECK_DIR)/layout_checks.slow.rpt $(LAYOUT_CHECK_DIR)/layout_checks.fast.rpt
	$(call layout_check_session,slow,cells clocks)
	$(call layout_check_session,fast,clocks)
	$(PYTHON) flow/check_layout.py $(LAYOUT_CHECK_DIR)/layout_checks.slow.rpt \
	  $(LAYOUT_CHECK_DIR)/layout_checks.fast.rpt > $(LAYOUT_CHECK_DIR)/layout_checks.txt; \
	  status=$$?; cat $(LAYOUT_CHECK_DIR)/layout_checks.txt; exit $$status

# Bad inputs
# Each case swaps one good report of tests/cases for a bad one and must fail on the check named.
layout_case = $(addprefix tests/cases/layout_,$(addsuffix .rpt,$(1)))

define expect_layout_failure
	@$(PYTHON) flow/check_layout.py $(call layout_case,$(2)) $(3) > $(LAYOUT_CHECK_CASES)/$(1).txt; \
	  status=$$?; grep '^FAIL ' $(LAYOUT_CHECK_CASES)/$(1).txt | sed 's/^/$(1): /'; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL $(4):' $(LAYOUT_CHECK_CASES)/$(1).txt; then \
	    echo "$(1): no FAIL $(4)" >&2; exit 1; fi
endef

LAYOUT_CHECK_CASES ?= build/layoutchecks/cases
layout_good = good_cells good_ports good_clocks

layout-checks-cases:
	@mkdir -p $(LAYOUT_CHECK_CASES)
	$(PYTHON) flow/check_layout.py $(call layout_case,$(layout_good)) > $(LAYOUT_CHECK_CASES)/good.txt \
	  || { cat $(LAYOUT_CHECK_CASES)/good.txt; exit 1; }
	$(call expect_layout_failure,utilization,bad_utilization good_ports good_clocks,,utilization)
	$(call expect_layout_failure,flavour,bad_flavour good_ports good_clocks,,SLVT share)
	$(call expect_layout_failure,outline,bad_outline good_ports good_clocks,,outline)
	$(call expect_layout_failure,pins,good_cells bad_ports good_clocks,,pin sides)
	$(call expect_layout_failure,insertion,good_cells good_ports bad_insertion,,clock clk slow)
	$(call expect_layout_failure,spread,good_cells good_ports bad_spread,,clock hclk fast)
	$(call expect_layout_failure,macro_clock,good_cells good_ports bad_macro_clock,,macro clocks slow)
	$(call expect_layout_failure,hold,bad_hold good_ports good_clocks,,hold buffers)
	$(call expect_layout_failure,slew,$(layout_good),--sdc tests/cases/layout_clock_slew_limit.sdc,clock-path slew)
	$(call expect_layout_failure,unread_sdc,$(layout_good),--sdc tests/cases/layout_missing_source.sdc,clock-path slew)
	$(call expect_layout_failure,unparsed,good_cells good_ports bad_unparsed,,report)
	$(call expect_layout_failure,missing_section,good_cells good_ports,,report)
	@echo "layout checks: every bad case failed on its check"
