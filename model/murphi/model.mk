# Protocol models, run from the repository root outside CI:
#   make -f model/murphi/model.mk model     (or include this file from the top Makefile)

# An including Makefile keeps its own default goal
model_outer_goal := $(.DEFAULT_GOAL)

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur

MODEL_NAMES := export_messages sequencer_pipeline

# The message model issues a finite number of exports and ends in a quiet state, so a
# state with no rule enabled is a deadlock. The pipeline model clocks every state.
export_messages_FLAGS := --deadlock-detection stuck
sequencer_pipeline_FLAGS := --deadlock-detection off --pack-state off

MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $($*_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when it ends within the time limit and reports no error
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@ $@.failed
	@echo "model: $* (limit $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1; status=$$?; \
	echo "wall time: $$(( $$(date +%s) - start )) s, exit status $$status" >> $@.run; \
	grep 'rules fired in' $@.run | grep -v thread | tail -n 1; \
	tail -n 1 $@.run; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $@.run; then \
	  mv $@.run $@; echo "model: $* passed"; \
	else \
	  mv $@.run $@.failed; echo "model: $* FAILED, see $@.failed"; exit 1; \
	fi

.DEFAULT_GOAL := $(model_outer_goal)
