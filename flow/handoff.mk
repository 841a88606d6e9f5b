# Views of both routed revisions for chip integration

ifeq ($(origin pnr_stage),undefined)
$(error flow/handoff.mk needs the layout flow, so include it after flow/flow.mk)
endif

ECO_DIR ?= build/eco
ECO_FUNC_SDC ?= constraints/alvine_exp_eco.func.sdc
HANDOFF_DIR ?= build/handoff
handoff_revisions_1.0 := base eco
handoff_revisions_1.1 := base_v11 eco_v11
handoff_revisions_2.0 := base_v20 eco_v20
handoff_revisions_2.1 := base_v21 eco_v21
handoff_revisions_3.0 := base_v30 eco_v30
HANDOFF_REVISIONS ?= $(handoff_revisions_$(or $(RELEASE),2.0))

# Final layout, functional constraints and pin sides of each revision. All take the same scan
# shift constraints.
handoff_layout_base = $(PNR_DIR)
handoff_func_sdc_base = $(FLOW_FUNC_SDC)
handoff_pins_base = base
handoff_layout_eco = $(ECO_DIR)
handoff_func_sdc_eco = $(ECO_FUNC_SDC)
handoff_pins_eco = eco
handoff_layout_base_v11 = $(V11_DIR)/base
handoff_func_sdc_base_v11 = $(FLOW_FUNC_SDC)
handoff_pins_base_v11 = base
handoff_layout_eco_v11 = $(V11_DIR)/eco
handoff_func_sdc_eco_v11 = $(ECO_FUNC_SDC)
handoff_pins_eco_v11 = eco
handoff_layout_base_v20 = $(V20_DIR)/base
handoff_func_sdc_base_v20 = $(FLOW_FUNC_SDC)
handoff_pins_base_v20 = base
handoff_spares_base_v20 = 1
handoff_layout_eco_v20 = $(V20_DIR)/eco
handoff_func_sdc_eco_v20 = $(ECO_FUNC_SDC)
handoff_pins_eco_v20 = eco
handoff_spares_eco_v20 = 1

# Release 2.1 is a metal-only fix on both 2.0 layouts. Its spare list names only the spares that
# are still free, found from each spare's connections in the final layout.
V21_DIR ?= build/v21
handoff_layout_base_v21 = $(V21_DIR)/base
handoff_func_sdc_base_v21 = $(FLOW_FUNC_SDC)
handoff_pins_base_v21 = base
handoff_spares_base_v21 = free
handoff_layout_eco_v21 = $(V21_DIR)/eco
handoff_func_sdc_eco_v21 = $(ECO_FUNC_SDC)
handoff_pins_eco_v21 = eco
handoff_spares_eco_v21 = free

# Release 3.0, the 1.1 GHz grade, is laid out again with every spare free
V30_DIR ?= build/v30
handoff_layout_base_v30 = $(V30_DIR)/base
handoff_func_sdc_base_v30 = constraints/alvine_exp_fast.func.sdc
handoff_pins_base_v30 = base
handoff_spares_base_v30 = 1
handoff_layout_eco_v30 = $(V30_DIR)/eco
handoff_func_sdc_eco_v30 = constraints/alvine_exp_fast_eco.func.sdc
handoff_pins_eco_v30 = eco
handoff_spares_eco_v30 = 1

# The grade keeps release 2.1's pins, so each revision's pin order file must be byte-identical to
# that of the 2.1 revision of the same kind, and its final DEF must hold 2.1's ports and pin shapes
V21_HANDOFF_DIR ?= $(HANDOFF_DIR)
handoff_reference_pins_base_v30 = $(V21_HANDOFF_DIR)/base_v21/alvine_exp_pins.txt
handoff_reference_def_base_v30 = $(V21_DIR)/base/8_final.def
handoff_reference_pins_eco_v30 = $(V21_HANDOFF_DIR)/eco_v21/alvine_exp_pins.txt
handoff_reference_def_eco_v30 = $(V21_DIR)/eco/8_final.def

handoff_all_revisions := base eco base_v11 eco_v11 base_v20 eco_v20 base_v21 eco_v21 base_v30 eco_v30

# Release 2.1's pin order files come from its own hand-off
$(V21_HANDOFF_DIR)/%_v21/alvine_exp_pins.txt:
	$(release_env) $(MAKE) --no-print-directory handoff-$*_v21 RELEASE=2.1 HANDOFF_DIR=$(V21_HANDOFF_DIR)

.PHONY: handoff $(addprefix handoff-,$(handoff_all_revisions)) handoff-check-cases

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# $(call handoff_session,REVISION,VIEW,CORNERS,SDC,LOG,MODE)
handoff_session = FLOW_TREE=1 FLOW_CORNERS="$(3)" FLOW_IN=$(handoff_layout_$(1))/8_final.odb FLOW_SDC=$(4) \
  HANDOFF_VIEW=$(2) HANDOFF_MODE=$(6) HANDOFF_SPARES=$(or $(handoff_spares_$(1)),0) HANDOFF_DIR=$(HANDOFF_DIR)/$(1).new \
  $(call pnr_stage,$(FLOW_SCRIPTS)/handoff.tcl,$(HANDOFF_DIR)/logs/$(1)_$(5)) > /dev/null \
  || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$(5); exit 1; }

# Timing views one corner a session, constraints one mode a session, then the files that the
# layout flow wrote. The kit's extraction rules hold one model, so one SPEF serves the slow and
# the fast corner. The views are gathered in REVISION.new and take the revision's name only
# once the pin order matches the final DEF, so a failed run leaves no folder that looks whole.
# A revision that keeps an earlier release's pins is held to that release's files as well, and
# these must be there before the first session starts.
handoff_pin_reference = $(if $(handoff_reference_pins_$(1)),--reference-pins $(handoff_reference_pins_$(1)) \
  --reference-def $(handoff_reference_def_$(1)))

define handoff_revision
handoff-$(1): $(handoff_layout_$(1))/8_final.odb $(handoff_layout_$(1))/8_final.gds $(handoff_reference_pins_$(1))
	$(if $(handoff_reference_pins_$(1)),@test -f $(handoff_reference_pins_$(1)) -a -f $(handoff_reference_def_$(1)) || \
	  { echo "handoff-$(1): $(handoff_reference_pins_$(1)) or $(handoff_reference_def_$(1)) is missing" >&2; exit 1; })
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/$(1).new
	mkdir -p $(HANDOFF_DIR)/$(1).new $(HANDOFF_DIR)/logs
	$(call handoff_session,$(1),timing,slow,$(handoff_func_sdc_$(1)),timing_slow.log)
	$(call handoff_session,$(1),timing,fast,$(handoff_func_sdc_$(1)),timing_fast.log)
	$(call handoff_session,$(1),constraints,slow fast,$(handoff_func_sdc_$(1)),constraints_func.log,func)
	$(call handoff_session,$(1),constraints,slow fast,$(FLOW_SHIFT_SDC),constraints_shift.log,shift)
	cp $(handoff_layout_$(1))/8_final.gds $(HANDOFF_DIR)/$(1).new/alvine_exp.gds
	cp $(handoff_layout_$(1))/8_final.v $(HANDOFF_DIR)/$(1).new/alvine_exp.v
	cp $(handoff_layout_$(1))/8_final.pg.v $(HANDOFF_DIR)/$(1).new/alvine_exp.pg.v
	cp $(handoff_layout_$(1))/8_final.spef $(HANDOFF_DIR)/$(1).new/alvine_exp.spef
	python3 $(FLOW_SCRIPTS)/check_pins.py --revision $(handoff_pins_$(1)) $(HANDOFF_DIR)/$(1).new/alvine_exp_pins.txt \
	  $(handoff_layout_$(1))/8_final.def $(call handoff_pin_reference,$(1))
	mv $(HANDOFF_DIR)/$(1).new $(HANDOFF_DIR)/$(1)
	@ls -l $(HANDOFF_DIR)/$(1)
endef
$(foreach revision,$(handoff_all_revisions),$(eval $(call handoff_revision,$(revision))))

# Bad inputs
# Small hand-written layouts and pin files of tests/cases: the good pairs pass, and each bad one
# must fail on the check named.
HANDOFF_CHECK_CASES ?= build/handoff_cases
pin_case = --revision $(1) tests/cases/pins_$(2).txt tests/cases/pins_$(3).def
pin_reference = --reference-pins tests/cases/pins_$(1).txt --reference-def tests/cases/pins_$(1).def

define expect_pin_failure
	@python3 $(FLOW_SCRIPTS)/check_pins.py $(call pin_case,$(2),$(3),$(4)) $(6) > $(HANDOFF_CHECK_CASES)/$(1).txt; \
	  status=$$?; grep -E '^(FAIL|  )' $(HANDOFF_CHECK_CASES)/$(1).txt | sed 's/^/$(1): /'; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL $(5):' $(HANDOFF_CHECK_CASES)/$(1).txt; then \
	    echo "$(1): no FAIL $(5)" >&2; exit 1; fi
endef

handoff-check-cases:
	@mkdir -p $(HANDOFF_CHECK_CASES)
	python3 $(FLOW_SCRIPTS)/check_pins.py $(call pin_case,base,base,base) > $(HANDOFF_CHECK_CASES)/good_base.txt \
	  || { cat $(HANDOFF_CHECK_CASES)/good_base.txt; exit 1; }
	python3 $(FLOW_SCRIPTS)/check_pins.py $(call pin_case,eco,eco,eco) > $(HANDOFF_CHECK_CASES)/good_eco.txt \
	  || { cat $(HANDOFF_CHECK_CASES)/good_eco.txt; exit 1; }
	$(call expect_pin_failure,swapped_pair,base,swapped_pair,base,same order as placed)
	$(call expect_pin_failure,missing,base,missing,base,every port listed once)
	$(call expect_pin_failure,unparsed,base,unparsed,base,pin file read)
	$(call expect_pin_failure,wrong_edge,base,wrong_edge,wrong_edge,base edges)
	$(call expect_pin_failure,base_as_eco,eco,base,base,eco edges)
	$(call expect_pin_failure,eco_as_base,base,eco,eco,base edges)
	$(call expect_pin_failure,axi_above_color,eco,axi_above_color,axi_above_color,AXI4 below the color link)
	python3 $(FLOW_SCRIPTS)/check_pins.py $(call pin_case,eco,eco,eco) $(call pin_reference,eco) \
	  > $(HANDOFF_CHECK_CASES)/good_reference.txt || { cat $(HANDOFF_CHECK_CASES)/good_reference.txt; exit 1; }
	python3 $(FLOW_SCRIPTS)/check_pins.py $(call pin_case,base,reordered,reordered) \
	  > $(HANDOFF_CHECK_CASES)/good_reordered.txt || { cat $(HANDOFF_CHECK_CASES)/good_reordered.txt; exit 1; }
	$(call expect_pin_failure,reference_order,base,reordered,reordered,pin file as the reference,$(call pin_reference,base))
	$(call expect_pin_failure,reference_shape,base,base,wide_shape,ports and pin shapes as the reference,$(call pin_reference,base))
	$(call expect_pin_failure,reference_absent,base,base,base,reference read,$(call pin_reference,absent))
	@echo "pin order check: every bad case failed on its check"
