# Formal checks of the surviving mutants of the packer and the compaction

PYTHON ?= python3
YOSYS ?= yosys
SBY ?= sby
FORMAL_DIR ?= build/formal
FORMAL_MUTANT_BYTE ?= 62
FORMAL_TIMEOUT_S ?= 600
FORMAL_ALL_TIMEOUT_S ?= 7200
FORMAL_BYTES ?= $(shell seq 16 63)
FORMAL_GATES = rtl/clock_gate.sv rtl/clock_gate_keep.sv formal/icg_model.sv

.PHONY: formal formal-bad formal-all formal-all-bad formal-each-byte formal-wide formal-wide-bad
.PHONY: formal-packer formal-packer-bad formal-mutants

# Compaction miter in the folder $(1), with mutant options $(2) and reader options $(3)
define compact_miter
	rm -rf $(1)
	mkdir -p $(1)
	$(PYTHON) formal/make_mutant.py --rtl rtl/exp_compact.sv $(2) --module exp_compact_mutant \
	  --out $(1)/exp_compact_mutant.sv --header $(1)/mutant.svh
	$(YOSYS) -q -l $(1)/read.log -p 'read_slang --empty-blackboxes -I $(1) $(3) formal/compact_miter.sv \
	  rtl/exp_compact.sv $(1)/exp_compact_mutant.sv $(FORMAL_GATES) --top compact_miter; \
	  hierarchy -top compact_miter; proc; opt_clean; write_json $(1)/gated.json'
	$(PYTHON) formal/ungate_clocks.py --top compact_miter --clock clk $(1)/gated.json $(1)/miter.json
endef

# Packer and compaction miter in the folder $(1), with reader options $(2)
define packer_miter
	rm -rf $(1)
	mkdir -p $(1)
	$(PYTHON) formal/make_mutant.py --rtl rtl/exp_packer.sv --mutant packer-valid --module exp_packer_mutant \
	  --out $(1)/exp_packer_mutant.sv --header $(1)/mutant.svh
	$(YOSYS) -q -l $(1)/read.log -p 'read_slang --empty-blackboxes $(2) formal/packer_miter.sv \
	  rtl/exp_packer.sv rtl/exp_convert.sv rtl/exp_compact.sv $(1)/exp_packer_mutant.sv $(FORMAL_GATES) \
	  --top packer_miter; hierarchy -top packer_miter; proc; opt_clean; write_json $(1)/gated.json'
	$(PYTHON) formal/ungate_clocks.py --top packer_miter --clock clk $(1)/gated.json $(1)/miter.json
endef

# Task $(2) of the job in the folder $(1), stopped after $(3) seconds, with its verdict
define formal_task
	TMPDIR=/tmp FORMAL_BUILD=$(abspath $(1)) timeout $(3) \
	  $(SBY) -f -d $(1)/$(2) formal/mutant.sby $(2) > $(1)/$(2).log 2>&1; \
	echo "sby $(1)/$(2): exit $$?, status $$(cat $(1)/$(2)/status 2>/dev/null || echo missing)"; \
	grep -E 'summary: Elapsed clock time|Assert failed|Reached cover|Unreached cover' $(1)/$(2).log \
	  | sed 's/^SBY *[0-9:]* //' || true
endef

# Passes when both the proof and the cover in the folder $(1) pass; $(2) says what held
define formal_verdict
	@if grep -q '^PASS' $(1)/prove/status && grep -q '^PASS' $(1)/cover/status; then \
	  echo "FORMAL PASS: $(2)"; \
	else \
	  echo "FORMAL FAIL: the proof or the cover did not pass (see $(1))"; exit 1; \
	fi
endef

# Passes only when the proof in the folder $(1) fails with a counterexample of the miter $(2)
define formal_bad_verdict
	@if grep -q '^FAIL' $(1)/bad/status \
	   && ls $(1)/bad/engine_0/trace*.vcd > /dev/null 2>&1 \
	   && grep -q 'Assert failed in $(2)' $(1)/bad.log; then \
	  echo "FORMAL BAD INPUT: FAIL as expected, counterexample in $(1)/bad/engine_0"; \
	else \
	  echo "FORMAL BAD INPUT: the proof did not fail (see $(1))"; exit 1; \
	fi
endef

# Keep-old mutant, one byte
# The mutant must give the same pass bus as the RTL, and the cover must reach a pass
# that the mutated compare acts on, or the proof could hold for no legal input at all.
formal:
	$(call compact_miter,$(FORMAL_DIR)/proof,--byte $(FORMAL_MUTANT_BYTE),)
	@$(call formal_task,$(FORMAL_DIR)/proof,prove,$(FORMAL_TIMEOUT_S))
	@$(call formal_task,$(FORMAL_DIR)/proof,cover,$(FORMAL_TIMEOUT_S))
	$(call formal_verdict,$(FORMAL_DIR)/proof,the keep-old mutant of byte $(FORMAL_MUTANT_BYTE) gives the same pass bus under legal passes)

# Without the rule that a pass starts where the previous one ended, the mutant must
# show. The target passes only when the proof fails with a counterexample.
formal-bad:
	$(call compact_miter,$(FORMAL_DIR)/bad_input,--byte $(FORMAL_MUTANT_BYTE),-D DROP_CONTINUITY)
	@$(call formal_task,$(FORMAL_DIR)/bad_input,bad,$(FORMAL_TIMEOUT_S))
	$(call formal_bad_verdict,$(FORMAL_DIR)/bad_input,compact_miter)

# Keep-old mutant, every byte of slots 1 to 3 in one proof, the byte being a free
# input that holds its value. The covers reach a later pass in each of the three slots.
formal-all:
	$(call compact_miter,$(FORMAL_DIR)/all_bytes,--byte free,)
	@$(call formal_task,$(FORMAL_DIR)/all_bytes,prove,$(FORMAL_ALL_TIMEOUT_S))
	@$(call formal_task,$(FORMAL_DIR)/all_bytes,cover,$(FORMAL_TIMEOUT_S))
	$(call formal_verdict,$(FORMAL_DIR)/all_bytes,the keep-old mutant of every byte 16 to 63 gives the same pass bus under legal passes)

formal-all-bad:
	$(call compact_miter,$(FORMAL_DIR)/all_bytes_bad_input,--byte free,-D DROP_CONTINUITY)
	@$(call formal_task,$(FORMAL_DIR)/all_bytes_bad_input,bad,$(FORMAL_TIMEOUT_S))
	$(call formal_bad_verdict,$(FORMAL_DIR)/all_bytes_bad_input,compact_miter)

# Keep-old mutant, byte by byte, as a cross-check of formal-all (make -j4 runs four at once)
FORMAL_EACH_BYTE = $(addprefix formal-byte-,$(FORMAL_BYTES))

.PHONY: $(FORMAL_EACH_BYTE)

$(FORMAL_EACH_BYTE): formal-byte-%:
	$(call compact_miter,$(FORMAL_DIR)/byte_$*,--byte $*,)
	@$(call formal_task,$(FORMAL_DIR)/byte_$*,prove,$(FORMAL_TIMEOUT_S))
	@$(call formal_task,$(FORMAL_DIR)/byte_$*,cover,$(FORMAL_TIMEOUT_S))

formal-each-byte: $(FORMAL_EACH_BYTE)
	@failed=""; \
	for byte in $(FORMAL_BYTES); do \
	  grep -q '^PASS' $(FORMAL_DIR)/byte_$$byte/prove/status 2>/dev/null \
	    && grep -q '^PASS' $(FORMAL_DIR)/byte_$$byte/cover/status 2>/dev/null \
	    || failed="$$failed $$byte"; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "FORMAL PASS: the keep-old mutant of each byte $(firstword $(FORMAL_BYTES)) to $(lastword $(FORMAL_BYTES)) gives the same pass bus under legal passes"; \
	else \
	  echo "FORMAL FAIL: bytes$$failed did not pass (see $(FORMAL_DIR)/byte_*)"; exit 1; \
	fi

# Wide select of the 12-byte layout at start 8
formal-wide:
	$(call compact_miter,$(FORMAL_DIR)/wide_select,--mutant wide-select,)
	@$(call formal_task,$(FORMAL_DIR)/wide_select,prove,$(FORMAL_TIMEOUT_S))
	@$(call formal_task,$(FORMAL_DIR)/wide_select,cover,$(FORMAL_TIMEOUT_S))
	$(call formal_verdict,$(FORMAL_DIR)/wide_select,the wide-select mutant gives the same pass bus under legal passes)

# Without the rule that only two-pass beats have half passes, a one-pass beat can
# start at offset 8 and the mutant must show
formal-wide-bad:
	$(call compact_miter,$(FORMAL_DIR)/wide_select_bad_input,--mutant wide-select,-D DROP_TWO_PASS)
	@$(call formal_task,$(FORMAL_DIR)/wide_select_bad_input,bad,$(FORMAL_TIMEOUT_S))
	$(call formal_bad_verdict,$(FORMAL_DIR)/wide_select_bad_input,compact_miter)

# Packer valid stuck at 1, judged at the compaction's outputs
formal-packer:
	$(call packer_miter,$(FORMAL_DIR)/packer_valid,)
	@$(call formal_task,$(FORMAL_DIR)/packer_valid,prove,$(FORMAL_TIMEOUT_S))
	@$(call formal_task,$(FORMAL_DIR)/packer_valid,cover,$(FORMAL_TIMEOUT_S))
	$(call formal_verdict,$(FORMAL_DIR)/packer_valid,the packer valid mutant gives the same pass bus for every input)

# The packer's own lanes differ, so the same miter must fail when it compares them
formal-packer-bad:
	$(call packer_miter,$(FORMAL_DIR)/packer_valid_lanes,-D COMPARE_LANES)
	@$(call formal_task,$(FORMAL_DIR)/packer_valid_lanes,bad,$(FORMAL_TIMEOUT_S))
	$(call formal_bad_verdict,$(FORMAL_DIR)/packer_valid_lanes,packer_miter)

formal-mutants: formal formal-bad formal-all formal-all-bad formal-wide formal-wide-bad formal-packer formal-packer-bad
