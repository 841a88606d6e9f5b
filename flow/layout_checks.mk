# Project layout checks of the final layout, run from the repository root

ifeq ($(origin pnr_stage),undefined)
include tools/pnr.mk
endif

PYTHON ?= python3
PNR_DIR ?= build/pnr
LAYOUT_CHECK_DB ?= $(PNR_DIR)/8_final.odb
LAYOUT_CHECK_DIR ?= $(PNR_DIR)
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# Release
# From release 2.0 on, the slow session also writes the spare cells and decap, and the check holds
# them to the specification's figures. Releases 1.0 and 1.1 are checked as they were released.
# Release 2.1 is a metal-only fix on the 2.0 layouts, so it writes every spare pin's net as well,
# and its check takes the list of the spares that the fix used from the layout folder. Release 3.0,
# the 1.1 GHz grade, is checked as 2.0 is, against its own decap amount in pF (DECAP_TARGET_PF)
# and the grade's clock spread limit.
LAYOUT_RELEASE ?= 1.1
ifeq ($(filter $(LAYOUT_RELEASE),1.0 1.1 2.0 2.1 3.0),)
$(error LAYOUT_RELEASE is 1.0, 1.1, 2.0, 2.1 or 3.0, not $(LAYOUT_RELEASE))
endif
layout_slow_checks := cells clocks $(if $(filter 2.0 2.1 3.0,$(LAYOUT_RELEASE)),spares decap) \
  $(if $(filter 2.1,$(LAYOUT_RELEASE)),spare_pins)
ifeq ($(LAYOUT_RELEASE),2.1)
LAYOUT_USED_SPARES ?= $(PNR_DIR)/spares_used.txt
layout_release_options := --used-spares $(LAYOUT_USED_SPARES)
endif
ifeq ($(LAYOUT_RELEASE),3.0)
DECAP_TARGET_PF ?= 186.0
layout_release_options := --decap-target-pf $(DECAP_TARGET_PF)
endif

# Revision
# The ECO revision has its own functional constraints and AXI4 pins, and its database is given
# by PNR_DIR (build/eco). The 1.1 GHz grade's revisions take the grade's constraints.
LAYOUT_REVISION ?= base
LAYOUT_CHECK_SHIFT_SDC ?= constraints/alvine_exp.shift.sdc
ifeq ($(LAYOUT_RELEASE),3.0)
layout_func_sdc_base := constraints/alvine_exp_fast.func.sdc
layout_func_sdc_eco := constraints/alvine_exp_fast_eco.func.sdc
else
layout_func_sdc_base := constraints/alvine_exp.func.sdc
layout_func_sdc_eco := constraints/alvine_exp_eco.func.sdc
endif
ifeq ($(LAYOUT_REVISION),base)
LAYOUT_CHECK_SDC ?= $(layout_func_sdc_base)
else ifeq ($(LAYOUT_REVISION),eco)
LAYOUT_CHECK_SDC ?= $(layout_func_sdc_eco)
else
$(error LAYOUT_REVISION is base or eco, not $(LAYOUT_REVISION))
endif

.PHONY: layout-checks layout-checks-cases eco-budget-report leakage-report

# One session a corner, so that no figure mixes the two. The slow session also writes the cell
# and port figures.
layout_check_session = FLOW_IN=$(LAYOUT_CHECK_DB) FLOW_SDC=$(LAYOUT_CHECK_SDC) FLOW_TREE=1 \
  FLOW_CORNERS=$(1) FLOW_CHECKS="$(2)" FLOW_REPORT=$(LAYOUT_CHECK_DIR)/layout_checks.$(1).rpt \
  $(call pnr_stage,flow/check_layout.tcl,$(LAYOUT_CHECK_DIR)/layout_checks.$(1).log) > /dev/null \
  || { tail -20 $(LAYOUT_CHECK_DIR)/layout_checks.$(1).log; exit 1; }

layout-checks:
	@test -f $(LAYOUT_CHECK_DB) || { echo "layout-checks: $(LAYOUT_CHECK_DB) is missing" >&2; exit 1; }
	@$(if $(filter 2.1,$(LAYOUT_RELEASE)),test -f "$(LAYOUT_USED_SPARES)" || \
	  { echo "layout-checks: the list of used spares $(LAYOUT_USED_SPARES) is missing" >&2; exit 1; })
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@rm -f $(LAYOUT_CHECK_DIR)/layout_checks.slow.rpt $(LAYOUT_CHECK_DIR)/layout_checks.fast.rpt
	$(call layout_check_session,slow,$(strip $(layout_slow_checks)))
	$(call layout_check_session,fast,clocks)
	$(PYTHON) flow/check_layout.py $(LAYOUT_CHECK_DIR)/layout_checks.slow.rpt \
	  $(LAYOUT_CHECK_DIR)/layout_checks.fast.rpt --revision $(LAYOUT_REVISION) --release $(LAYOUT_RELEASE) \
	  $(layout_release_options) --sdc $(LAYOUT_CHECK_SDC) $(LAYOUT_CHECK_SHIFT_SDC) > $(LAYOUT_CHECK_DIR)/layout_checks.txt; \
	  status=$$?; cat $(LAYOUT_CHECK_DIR)/layout_checks.txt; exit $$status

# ECO budgets on a layout
# Setup slack of every rf_ input and axi_ output under the ECO revision's budgets, at the slow
# corner. This is a report for the ECO's planning and judges nothing.
ECO_BUDGET_SDC ?= constraints/alvine_exp_eco.func.sdc
ECO_BUDGET_SPEF ?= $(PNR_DIR)/8_final.spef

eco-budget-report:
	@test -f $(LAYOUT_CHECK_DB) || { echo "$@: $(LAYOUT_CHECK_DB) is missing" >&2; exit 1; }
	@test -f $(ECO_BUDGET_SPEF) || { echo "$@: $(ECO_BUDGET_SPEF) is missing" >&2; exit 1; }
	FLOW_IN=$(LAYOUT_CHECK_DB) FLOW_SDC=$(ECO_BUDGET_SDC) FLOW_SPEF=$(ECO_BUDGET_SPEF) FLOW_TREE=1 \
	  FLOW_CORNERS=slow FLOW_REPORT=$(PNR_DIR)/eco_budget.rpt \
	  $(call pnr_stage,flow/eco_budget.tcl,$(PNR_DIR)/eco_budget.log) > /dev/null \
	  || { tail -20 $(PNR_DIR)/eco_budget.log; exit 1; }
	@awk 'NF == 0 && ++blank == 2 { exit } { print }' $(PNR_DIR)/eco_budget.rpt

# Leakage by flavour
# Standard-cell leakage by flavour and macro leakage at TT and at SS, from the Liberty figures and
# from report_power, one session a corner. This is a report for the specification and judges
# nothing. The reports go to LEAKAGE_DIR, so that a released layout folder stays untouched.
LEAKAGE_DIR ?= $(PNR_DIR)

leakage_session = FLOW_IN=$(LAYOUT_CHECK_DB) FLOW_CORNERS=$(1) FLOW_REPORT=$(LEAKAGE_DIR)/leakage.$(1).rpt \
  $(call pnr_stage,flow/leakage.tcl,$(LEAKAGE_DIR)/leakage.$(1).log) > /dev/null \
  || { tail -20 $(LEAKAGE_DIR)/leakage.$(1).log; exit 1; }

leakage-report:
	@test -f $(LAYOUT_CHECK_DB) || { echo "$@: $(LAYOUT_CHECK_DB) is missing" >&2; exit 1; }
	@mkdir -p $(LEAKAGE_DIR)
	@rm -f $(LEAKAGE_DIR)/leakage.typical.rpt $(LEAKAGE_DIR)/leakage.slow.rpt $(LEAKAGE_DIR)/leakage.txt
	$(call leakage_session,typical)
	$(call leakage_session,slow)
	@{ cat $(LEAKAGE_DIR)/leakage.typical.rpt; echo; cat $(LEAKAGE_DIR)/leakage.slow.rpt; } > $(LEAKAGE_DIR)/leakage.txt
	@cat $(LEAKAGE_DIR)/leakage.txt

# Bad inputs
# Each case swaps one good report of tests/cases for a bad one and must fail on the check named.
# The spare and decap reports and the lists of used spares are written by
# tests/cases/layout_spare_cases.py.
layout_case = $(addprefix tests/cases/layout_,$(addsuffix .rpt,$(1)))

define expect_layout_failure
	@$(PYTHON) flow/check_layout.py $(call layout_case,$(2)) $(3) > $(LAYOUT_CHECK_CASES)/$(1).txt; \
	  status=$$?; grep '^FAIL ' $(LAYOUT_CHECK_CASES)/$(1).txt | sed 's/^/$(1): /'; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL $(4):' $(LAYOUT_CHECK_CASES)/$(1).txt; then \
	    echo "$(1): no FAIL $(4)" >&2; exit 1; fi
endef

LAYOUT_CHECK_CASES ?= build/layoutchecks/cases
layout_good = good_cells good_ports good_clocks
layout_good_20 = $(layout_good) good_spares good_decap
layout_good_21 = $(layout_good) good_spares_21 good_decap

# Release 3.0 cases: a clk spread of 76 ps passes the 1.0 GHz releases' limit and fails the
# grade's, and the good decap figures fail a target above them
layout_spread_30 = good_cells good_ports bad_spread_30 good_spares good_decap

# Release 2.1 cases take a list of used spares from tests/cases. The list of used_missing does not
# exist.
used_spares = --release 2.1 --used-spares tests/cases/layout_used_spares_$(1).txt

layout-checks-cases:
	@mkdir -p $(LAYOUT_CHECK_CASES)
	$(PYTHON) flow/check_layout.py $(call layout_case,$(layout_good)) > $(LAYOUT_CHECK_CASES)/good.txt \
	  || { cat $(LAYOUT_CHECK_CASES)/good.txt; exit 1; }
	$(PYTHON) flow/check_layout.py $(call layout_case,good_cells good_ports_eco good_clocks) --revision eco \
	  > $(LAYOUT_CHECK_CASES)/good_eco.txt || { cat $(LAYOUT_CHECK_CASES)/good_eco.txt; exit 1; }
	$(call expect_layout_failure,utilization,bad_utilization good_ports good_clocks,,utilization)
	$(call expect_layout_failure,utilization_low,bad_utilization_low good_ports good_clocks,,utilization)
	$(call expect_layout_failure,flavour,bad_flavour good_ports good_clocks,,SLVT share)
	$(call expect_layout_failure,outline,bad_outline good_ports good_clocks,,outline)
	$(call expect_layout_failure,pins,good_cells bad_ports good_clocks,,pin sides)
	$(call expect_layout_failure,eco_south,$(layout_good),--revision eco,pin sides)
	$(call expect_layout_failure,eco_order,good_cells bad_ports_eco_order good_clocks,--revision eco,AXI pin order)
	$(call expect_layout_failure,eco_above,good_cells bad_ports_eco_above good_clocks,--revision eco,AXI pin order)
	$(call expect_layout_failure,insertion,good_cells good_ports bad_insertion,,clock clk slow)
	$(call expect_layout_failure,spread,good_cells good_ports bad_spread,,clock hclk fast)
	$(call expect_layout_failure,macro_clock,good_cells good_ports bad_macro_clock,,SRAM clocks slow)
	$(call expect_layout_failure,macro_untimed,good_cells good_ports bad_macro_untimed,,SRAM clocks slow)
	$(call expect_layout_failure,macro_writers,good_cells good_ports bad_macro_writers,,SRAM clocks fast)
	$(call expect_layout_failure,leaves,good_cells good_ports bad_leaves,,hold capture leaves fast)
	$(call expect_layout_failure,hold,bad_hold good_ports good_clocks,,hold buffers)
	$(call expect_layout_failure,hold_untraced,bad_hold_untraced good_ports good_clocks,,hold buffers)
	$(call expect_layout_failure,slew,$(layout_good),--sdc tests/cases/layout_clock_slew_limit.sdc,clock-path slew)
	$(call expect_layout_failure,unread_sdc,$(layout_good),--sdc tests/cases/layout_missing_source.sdc,clock-path slew)
	$(call expect_layout_failure,unparsed,good_cells good_ports bad_unparsed,,report)
	$(call expect_layout_failure,missing_section,good_cells good_ports,,report)
	$(PYTHON) flow/check_layout.py $(call layout_case,$(layout_good_20)) --release 2.0 \
	  > $(LAYOUT_CHECK_CASES)/good_20.txt || { cat $(LAYOUT_CHECK_CASES)/good_20.txt; exit 1; }
	$(call expect_layout_failure,spare_count,$(layout_good) bad_spare_count good_decap,--release 2.0,spare groups)
	$(call expect_layout_failure,spare_mix,$(layout_good) bad_spare_mix good_decap,--release 2.0,spare mix)
	$(call expect_layout_failure,spare_flavour,$(layout_good) bad_spare_flavour good_decap,--release 2.0,spare flavour)
	$(call expect_layout_failure,spare_ties,$(layout_good) bad_spare_ties good_decap,--release 2.0,spare ties)
	$(call expect_layout_failure,spare_spread,$(layout_good) bad_spare_spread good_decap,--release 2.0,spare spread)
	$(call expect_layout_failure,spare_channel,$(layout_good) bad_spare_channel good_decap,--release 2.0,spare spread)
	$(call expect_layout_failure,decap_amount,$(layout_good) good_spares bad_decap_amount,--release 2.0,decap amount)
	$(call expect_layout_failure,decap_share,$(layout_good) good_spares bad_decap_share,--release 2.0,decap placement)
	$(call expect_layout_failure,decap_near,$(layout_good) good_spares bad_decap_near,--release 2.0,decap placement)
	$(call expect_layout_failure,decap_other,$(layout_good) good_spares bad_decap_other,--release 2.0,decap placement)
	$(call expect_layout_failure,missing_spares,$(layout_good) good_decap,--release 2.0,report)
	$(PYTHON) flow/check_layout.py $(call layout_case,$(layout_good_21)) $(call used_spares,good) \
	  > $(LAYOUT_CHECK_CASES)/good_21.txt || { cat $(LAYOUT_CHECK_CASES)/good_21.txt; exit 1; }
	$(call expect_layout_failure,used_unlisted,$(layout_good_21),$(call used_spares,unlisted),free spares)
	$(call expect_layout_failure,used_tied,$(layout_good) bad_used_tied good_decap,$(call used_spares,good),used spares)
	$(call expect_layout_failure,used_not_spare,$(layout_good_21),$(call used_spares,not_spare),spare list)
	$(call expect_layout_failure,used_kind,$(layout_good_21),$(call used_spares,kind),spare list)
	$(call expect_layout_failure,used_missing,$(layout_good_21),$(call used_spares,missing),spare list)
	$(call expect_layout_failure,free_open,$(layout_good) bad_free_open good_decap,$(call used_spares,good),spare inputs)
	$(call expect_layout_failure,used_flop,$(layout_good) bad_used_flop good_decap,$(call used_spares,good),used spares)
	$(call expect_layout_failure,used_open,$(layout_good) bad_used_open good_decap,$(call used_spares,good),used spares)
	$(call expect_layout_failure,tie_fanout,$(layout_good) bad_tie_fanout good_decap,$(call used_spares,good),tie fanout)
	$(call expect_layout_failure,missing_spare_pins,$(layout_good_20),$(call used_spares,good),report)
	$(PYTHON) flow/check_layout.py $(call layout_case,$(layout_good_20)) --release 3.0 \
	  > $(LAYOUT_CHECK_CASES)/good_30.txt || { cat $(LAYOUT_CHECK_CASES)/good_30.txt; exit 1; }
	$(PYTHON) flow/check_layout.py $(call layout_case,$(layout_spread_30)) --release 2.0 \
	  > $(LAYOUT_CHECK_CASES)/spread_30_as_20.txt || { cat $(LAYOUT_CHECK_CASES)/spread_30_as_20.txt; exit 1; }
	$(call expect_layout_failure,spread_30,$(layout_spread_30),--release 3.0,clock clk slow)
	$(call expect_layout_failure,decap_amount_30,$(layout_good_20),--release 3.0 --decap-target-pf 190.0,decap amount)
	@echo "layout checks: every bad case failed on its check"
