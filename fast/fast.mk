# Release 3.0 of alvine_exp: the 1.1 GHz grade, release 2.1's function laid out again with a
# 909 ps core clock in the same outline and pins

ifeq ($(origin V21_PATCHES),undefined)
$(error fast/fast.mk takes release 2.1's patches from eco/err_first/err_first.mk, so include that first)
endif

V30_DIR ?= build/v30
V30_SRC := $(V30_DIR)/src
V30_PATCHES := $(V21_PATCHES) $(wildcard fast/rtl.patch)
V30_RTL_FILES := $(addprefix $(V30_SRC)/,$(RTL_FILES))
V30_BENCH_FILES := $(addprefix $(V30_SRC)/,$(filter-out $(RTL_FILES),$(shell cat tb/tb.f)))
V30_SYNTH_DIR := $(V30_DIR)/synth
V30_REVISIONS := base eco

.PHONY: v30-sources v30-synth v30-equiv

# Patched copy of the frozen RTL and testbenches: release 2.1's patches, then the grade's own
$(eval $(call patched_sources,$(V30_SRC),$(V30_PATCHES)))

v30-sources: $(V30_SRC)/patched

# Synthesis at the grade's period
v30-synth: $(V30_SRC)/patched
	$(MAKE) --no-print-directory synth RTL_FILES="$(V30_RTL_FILES)" SYNTH_DIR=$(V30_SYNTH_DIR) \
	  SYNTH_SDC=constraints/alvine_exp_fast.flow.sdc CONSTRAINT_FILES="$(CONSTRAINT_FILES) $(GRADE_CONSTRAINT_FILES)"

# Equivalence of each grade netlist with the grade's RTL
v30-equiv: v30-synth
	for revision in $(V30_REVISIONS); do \
	  $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(V30_DIR)/$$revision/8_final.v RTL_FILES="$(V30_RTL_FILES)" \
	    EQUIV_STAGES=$(V30_SYNTH_DIR)/stages EQUIV_DIR=$(V30_DIR)/equiv_$$revision || exit 1; \
	done

# Register crossings at the top's clock ratio
# The bench ties hclk to 2.5 clk periods, 2.27 ns at the grade's clk, while the top runs the
# fabric at 2.5 ns. A copy of the bench in which only that line changes, to read +hclk_ratio,
# runs the register and reset runs at the grade's clk with hclk at 2.5 ns, once for each seed,
# which also sets the hclk phase (seeds 1 to 29 give every start phase the bench can make).
# The ratio is 2.7503 rather than 2.75 because the bench rounds its clock delays to 1 ps: 2.75
# gives a nominal 2.49975 ns that simulates as 2.500 ns, and the bench's reset windows, counted
# in nominal periods, then end 0.5 ps before an edge they must include.
# V30_RATIO_SRC names another patched copy, such as one with a broken crossing.
V30_RATIO_DIR ?= $(V30_DIR)/clock_ratio
V30_RATIO_SRC ?= $(V30_SRC)
V30_HCLK_RATIO ?= 2.7503
V30_RATIO_SEEDS ?= $(shell seq 1 29)
V30_RATIO_TESTS ?= ahb resets_alone resets_min illegal,err_first
V30_RATIO_BENCH := $(V30_RATIO_DIR)/tb/alvine_exp_tb.sv
V30_RATIO_FILES = $(patsubst $(V30_RATIO_SRC)/tb/alvine_exp_tb.sv,$(V30_RATIO_BENCH),\
  $(addprefix $(V30_RATIO_SRC)/,$(filter-out $(RTL_FILES),$(shell cat tb/tb.f))))

.PHONY: v30-clock-ratio

v30-clock-ratio: $(V30_SRC)/patched
	rm -rf $(V30_RATIO_DIR)
	mkdir -p $(V30_RATIO_DIR)/tb
	$(PYTHON) fast/clock_ratio.py bench $(V30_RATIO_SRC)/tb/alvine_exp_tb.sv $(V30_RATIO_BENCH)
	@failed=0; \
	for seed in $(V30_RATIO_SEEDS); do \
	  $(PYTHON) fast/clock_ratio.py runs --design fast/design.json --tests $(V30_RATIO_TESTS) --seed $$seed \
	    --ratio $(V30_HCLK_RATIO) --out $(V30_RATIO_DIR)/seed$$seed.json || exit 1; \
	  $(MAKE) --no-print-directory four-state-bench SIM_CHECK_DIR=$(V30_RATIO_DIR) \
	    FOUR_STATE_BENCH_RTL="$(addprefix $(V30_RATIO_SRC)/,$(RTL_FILES))" FOUR_STATE_BENCH_FILES="$(V30_RATIO_FILES)" \
	    FOUR_STATE_BENCH_DESIGN=$(V30_RATIO_DIR)/seed$$seed.json FOUR_STATE_BENCH_WORK=$(V30_RATIO_DIR)/seed$$seed \
	    > $(V30_RATIO_DIR)/seed$$seed.log 2>&1 || failed=1; \
	  grep -E '^(RTL|FOUR-STATE BENCH|FOUR STATE BENCH)' $(V30_RATIO_DIR)/seed$$seed.log; \
	done; \
	$(PYTHON) fast/clock_ratio.py verdict --design fast/design.json --tests $(V30_RATIO_TESTS) \
	  --seeds $(V30_RATIO_SEEDS) --ratio $(V30_HCLK_RATIO) --work $(V30_RATIO_DIR) || exit 1; \
	if [ $$failed -ne 0 ]; then echo "V30 CLOCK RATIO FAIL: a bench run ended in error (see $(V30_RATIO_DIR))"; fi; \
	exit $$failed
