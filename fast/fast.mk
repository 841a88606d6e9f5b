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
$(V30_SRC)/inputs.sha256: FORCE
	$(call stamp_content,$(sort $(wildcard rtl/*.sv rtl/macro_models/* tb/*)) $(V30_PATCHES))

$(V30_SRC)/patched: $(V30_SRC)/inputs.sha256
	rm -rf $(V30_SRC)/rtl $(V30_SRC)/tb $@
	cp -r rtl tb $(V30_SRC)/
	for patch in $(V30_PATCHES); do \
	  patch -d $(V30_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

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
