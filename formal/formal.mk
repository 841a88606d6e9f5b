# Formal check of the compaction's keep-old mutant

PYTHON ?= python3
YOSYS ?= yosys
SBY ?= sby
FORMAL_DIR ?= build/formal
FORMAL_MUTANT_BYTE ?= 62
FORMAL_TIMEOUT_S ?= 600

.PHONY: formal formal-bad

# Miter netlist in the folder $(1), with extra options $(2) for the reader
define formal_miter
	rm -rf $(1)
	mkdir -p $(1)
	$(PYTHON) formal/make_mutant.py --rtl rtl/exp_compact.sv --byte $(FORMAL_MUTANT_BYTE) \
	  --module exp_compact_mutant --out $(1)/exp_compact_mutant.sv --header $(1)/mutant_byte.svh
	$(YOSYS) -q -l $(1)/read.log -p 'read_slang --empty-blackboxes -I $(1) $(2) formal/compact_miter.sv \
	  rtl/exp_compact.sv $(1)/exp_compact_mutant.sv rtl/clock_gate.sv rtl/clock_gate_keep.sv formal/icg_model.sv \
	  --top compact_miter; hierarchy -top compact_miter; proc; opt_clean; write_json $(1)/gated.json'
	$(PYTHON) formal/ungate_clocks.py --top compact_miter --clock clk $(1)/gated.json $(1)/miter.json
endef

# One task of the job in the folder $(1), with its verdict
define formal_task
	TMPDIR=/tmp FORMAL_BUILD=$(abspath $(1)) timeout $(FORMAL_TIMEOUT_S) \
	  $(SBY) -f -d $(1)/$(2) formal/compact_mutant.sby $(2) > $(1)/$(2).log 2>&1; \
	echo "sby $(2): exit $$?, status $$(cat $(1)/$(2)/status 2>/dev/null || echo missing)"; \
	grep -E 'summary: Elapsed clock time|Assert failed|Reached cover|Unreached cover' $(1)/$(2).log \
	  | sed 's/^SBY *[0-9:]* //' || true
endef

# The mutant must give the same pass bus as the RTL, and the cover must reach a pass
# that the mutated compare acts on, or the proof could hold for no legal input at all.
formal:
	$(call formal_miter,$(FORMAL_DIR)/proof,)
	@$(call formal_task,$(FORMAL_DIR)/proof,prove)
	@$(call formal_task,$(FORMAL_DIR)/proof,cover)
	@if grep -q '^PASS' $(FORMAL_DIR)/proof/prove/status && grep -q '^PASS' $(FORMAL_DIR)/proof/cover/status; then \
	  echo "FORMAL PASS: the keep-old mutant of byte $(FORMAL_MUTANT_BYTE) gives the same pass bus under legal passes"; \
	else \
	  echo "FORMAL FAIL: the proof or the cover did not pass (see $(FORMAL_DIR)/proof)"; exit 1; \
	fi

# Without the rule that a pass starts where the previous one ended, the mutant must
# show. The target passes only when the proof fails with a counterexample.
formal-bad:
	$(call formal_miter,$(FORMAL_DIR)/bad_input,-D DROP_CONTINUITY)
	@$(call formal_task,$(FORMAL_DIR)/bad_input,bad)
	@if grep -q '^FAIL' $(FORMAL_DIR)/bad_input/bad/status \
	   && ls $(FORMAL_DIR)/bad_input/bad/engine_0/trace*.vcd > /dev/null 2>&1 \
	   && grep -q 'Assert failed in compact_miter' $(FORMAL_DIR)/bad_input/bad.log; then \
	  echo "FORMAL BAD INPUT: FAIL as expected, counterexample in $(FORMAL_DIR)/bad_input/bad/engine_0"; \
	else \
	  echo "FORMAL BAD INPUT: the proof without the offset rule did not fail (see $(FORMAL_DIR)/bad_input)"; exit 1; \
	fi
