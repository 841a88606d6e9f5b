# Simulation checks of the top Makefile: scan shift of the final netlist, a short four-state
# run and the main testbench in four states

POPPY ?= poppy
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SIM_THREADS ?= 4
SIM_CHECK_DIR ?= build/simchecks

# Cell models
# The kit models only its RVT cells. The LVT and SLVT cells share their function, so
# run-time copies under those names are made in the build folder.
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v))
FLAVOUR_CELL_MODELS := $(SIM_CHECK_DIR)/cells/asap7_L.v $(SIM_CHECK_DIR)/cells/asap7_SL.v
CELL_MODELS := $(KIT_CELL_MODELS) $(FLAVOUR_CELL_MODELS)
MACRO_MODELS := tb/fakeram_256x128.sv rtl/macro_models/fakeram7_64x256.v

$(SIM_CHECK_DIR)/cells/asap7_%.v: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(KIT_CELL_DIR)" >&2; exit 1; }
	@mkdir -p $(@D)
	cat $(KIT_CELL_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Poppy runs in four states from X, with cell timing off. A run that does not end in
# time fails like any other.
SIM_TIMEOUT_S ?= 900
POPPY_SIM = timeout $(SIM_TIMEOUT_S) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  -nospecify --timescale 1ns/1ps

SIM_NETLIST ?= build/pnr/8_final.v

.PHONY: scan-shift four-state four-state-rtl four-state-bench

# Scan shift
# The chains are traced from the netlist and the bench expects what the trace found,
# unless SCAN_CHAINS names another chain list. The simulation runs even when the
# trace fails, so every chain gets its line.
SCAN_CHAINS ?=
SCAN_WORK ?= $(SIM_CHECK_DIR)/scan
SCAN_TRACE_OPTIONS := --clock 0-14=clk --clock 15=hclk --balanced 0-14

scan-shift: $(FLAVOUR_CELL_MODELS)
	rm -rf $(SCAN_WORK)
	mkdir -p $(SCAN_WORK)
	@test -f $(SIM_NETLIST) || { echo "SCAN SHIFT FAIL: no netlist $(SIM_NETLIST)"; exit 1; }
	@trace=0; \
	$(PYTHON) tb/scan_chains.py trace --netlist $(SIM_NETLIST) --models $(KIT_CELL_MODELS) $(MACRO_MODELS) \
	  --rtl $(RTL_FILES) $(SCAN_TRACE_OPTIONS) --out $(SCAN_WORK)/traced_chains.txt \
	  > $(SCAN_WORK)/trace.log 2>&1 || trace=1; \
	cat $(SCAN_WORK)/trace.log; \
	chains=$(or $(SCAN_CHAINS),$(SCAN_WORK)/traced_chains.txt); \
	echo "Expected chains from $$chains"; \
	$(PYTHON) tb/scan_chains.py include --chains $$chains --out $(SCAN_WORK)/scan_chains.svh \
	  || { echo "SCAN SHIFT FAIL: no chain list to simulate"; exit 1; }; \
	simulation=0; \
	$(POPPY_SIM) -I $(SCAN_WORK) $(CELL_MODELS) $(MACRO_MODELS) $(SIM_NETLIST) tb/scan_shift_tb.sv \
	  --top scan_shift_tb > $(SCAN_WORK)/shift.log 2>&1 || simulation=1; \
	grep -E '^(SCAN |FATAL|ERROR|Error)' $(SCAN_WORK)/shift.log; \
	lines=$$(grep -c -E '^SCAN chain [0-9]+ .*: (PASS|FAIL)' $(SCAN_WORK)/shift.log); \
	if [ $$trace -ne 0 ] || [ $$simulation -ne 0 ] || [ "$$lines" -ne 16 ] \
	   || [ "$$(tail -1 $(SCAN_WORK)/shift.log)" != "SCAN SHIFT PASS" ]; then \
	  echo "SCAN SHIFT FAIL: trace exit $$trace, simulation exit $$simulation, $$lines chain lines (see $(SCAN_WORK))"; \
	  exit 1; \
	fi; \
	echo "SCAN SHIFT PASS: $(SIM_NETLIST)"

# Four-state run
# The bench runs on the RTL and on the netlist with the kit's cell models, or with
# four-state-rtl on the RTL alone. Design assertions that fire after reset fail the run
# as well. FOUR_STATE_RTL names another RTL list, such as a patched copy, and
# FOUR_STATE_PLUSARGS passes the bench's options: +por_valids for a release whose AXI
# valids are low from the assertion of por_n, or +skip_reset=por_n as a bad input.
# FOUR_STATE_TB names the bench, such as a patched copy's.
FOUR_STATE_WORK ?= $(SIM_CHECK_DIR)/four_state
FOUR_STATE_RTL ?= $(RTL_FILES)
FOUR_STATE_PLUSARGS ?=
FOUR_STATE_TB ?= tb/four_state_tb.sv

define four_state_verdict
	grep -E '^(FOUR-STATE|FOUR STATE|resets released|[a-z_]+ alone:|after )' $(1); \
	grep 'ProcAssertFail' $(1) | grep -oE '^ERROR: [^ ]+' | sort | uniq -c \
	  | awk '{print "FOUR-STATE design assertion " $$3 " failed " $$1 " times"}'; \
	if [ $$status -ne 0 ] || grep -q 'ProcAssertFail' $(1) || [ "$$(grep -c '^FOUR STATE PASS$$' $(1))" -ne 1 ]; then \
	  echo "FOUR STATE FAIL on $(2): exit $$status (see $(1))"; failed=1; \
	else \
	  echo "FOUR STATE PASS on $(2)"; \
	fi
endef

define four_state_rtl_run
	status=0; \
	$(POPPY_SIM) $(FOUR_STATE_RTL) $(MACRO_MODELS) $(SIM_CHECK_DIR)/cells/asap7_L.v $(FOUR_STATE_TB) \
	  --top four_state_tb $(FOUR_STATE_PLUSARGS) > $(FOUR_STATE_WORK)/rtl.log 2>&1 || status=$$?; \
	$(call four_state_verdict,$(FOUR_STATE_WORK)/rtl.log,the RTL $(if $(filter-out $(RTL_FILES),$(FOUR_STATE_RTL)),$(dir $(firstword $(FOUR_STATE_RTL))),rtl/))
endef

four-state-rtl: $(FLAVOUR_CELL_MODELS)
	rm -rf $(FOUR_STATE_WORK)
	mkdir -p $(FOUR_STATE_WORK)
	@failed=0; \
	$(four_state_rtl_run); \
	exit $$failed

four-state: $(FLAVOUR_CELL_MODELS)
	rm -rf $(FOUR_STATE_WORK)
	mkdir -p $(FOUR_STATE_WORK)
	@test -f $(SIM_NETLIST) || { echo "FOUR STATE FAIL: no netlist $(SIM_NETLIST)"; exit 1; }
	@failed=0; \
	$(four_state_rtl_run); \
	status=0; \
	$(POPPY_SIM) $(CELL_MODELS) $(MACRO_MODELS) $(SIM_NETLIST) $(FOUR_STATE_TB) \
	  --top four_state_tb $(FOUR_STATE_PLUSARGS) > $(FOUR_STATE_WORK)/netlist.log 2>&1 || status=$$?; \
	$(call four_state_verdict,$(FOUR_STATE_WORK)/netlist.log,$(SIM_NETLIST)); \
	exit $$failed

# Main testbench in four states
# Every run that FOUR_STATE_BENCH_DESIGN lists for the bench, in turn, on FOUR_STATE_BENCH_RTL
# with the macro models and bench files of tb/tb.f. A run passes only if it exits 0, trips
# no design assertion and ends with BENCH PASS and no BENCH FAIL line.
FOUR_STATE_BENCH_WORK ?= $(SIM_CHECK_DIR)/four_state_bench
FOUR_STATE_BENCH_RTL ?= $(RTL_FILES)
FOUR_STATE_BENCH_FILES ?= $(filter-out $(RTL_FILES),$(shell cat tb/tb.f))
FOUR_STATE_BENCH_TOP ?= alvine_exp_tb
FOUR_STATE_BENCH_DESIGN ?= design.json
# Options added to every run, such as a grade's +period_ns, as the sign-off command adds its own
FOUR_STATE_BENCH_PLUSARGS ?=

four-state-bench: $(SIM_CHECK_DIR)/cells/asap7_L.v
	rm -rf $(FOUR_STATE_BENCH_WORK)
	mkdir -p $(FOUR_STATE_BENCH_WORK)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(FOUR_STATE_BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(FOUR_STATE_BENCH_WORK)/runs.txt && test -s $(FOUR_STATE_BENCH_WORK)/runs.txt \
	  || { echo "FOUR STATE BENCH FAIL: no bench runs read from $(FOUR_STATE_BENCH_DESIGN)"; exit 1; }
	@echo "RTL: $(words $(FOUR_STATE_BENCH_RTL)) files in $(sort $(dir $(FOUR_STATE_BENCH_RTL)))"
	@echo "bench: $(FOUR_STATE_BENCH_FILES)"
	@failed=0; \
	runs=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  log=$(FOUR_STATE_BENCH_WORK)/$${name:-run$$runs}.log; \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(POPPY_SIM) $(FOUR_STATE_BENCH_RTL) $(FOUR_STATE_BENCH_FILES) $(SIM_CHECK_DIR)/cells/asap7_L.v \
	    --top $(FOUR_STATE_BENCH_TOP) $$plusargs $(FOUR_STATE_BENCH_PLUSARGS) > $$log 2>&1 < /dev/null || status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E '^BENCH FAIL|ProcAssertFail' $$log; then \
	    printf 'FOUR-STATE BENCH %-28s PASS %6.1f s\n' "$$plusargs" "$$seconds"; \
	  else \
	    first=$$(grep -m1 -E '^BENCH FAIL|ProcAssertFail|[Ee]rror' $$log); \
	    printf 'FOUR-STATE BENCH %-28s FAIL %6.1f s, exit %s: %s\n' "$$plusargs" "$$seconds" "$$status" \
	      "$${first:-no BENCH PASS line}"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(FOUR_STATE_BENCH_WORK)/runs.txt; \
	if [ $$failed -ne 0 ]; then \
	  echo "FOUR STATE BENCH FAIL: $$failed of $$runs runs failed (see $(FOUR_STATE_BENCH_WORK))"; exit 1; \
	fi; \
	echo "FOUR STATE BENCH PASS: $$runs runs"
