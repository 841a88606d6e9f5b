# Tool commands and settings for the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner cell Liberty of the flavours given, in that order
slow_liberty = $(strip $(foreach vt,$(1),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                 $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

# LVT first since the first Liberty file sets the units. RVT is kept for leakage
# recovery after routing, so synthesis maps to LVT and SLVT.
SLOW_LIBERTY := $(call slow_liberty,LVT SLVT)
MACRO_LIBERTY := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# Layout's repair also uses RVT cells, so the equivalence check of a layout
# netlist reads every flavour
EQUIV_LIBERTY := $(call slow_liberty,LVT SLVT RVT) $(MACRO_LIBERTY)

# Versions that go into the stage stamps
SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>&1 | head -1)
EQUIV_TOOL_VERSION := $(shell $(EQCHECK) --version 2>&1 | head -1)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_PARAMETERS ?=
SYNTH_TOOL_FILES := $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIBERTY) $(MACRO_LIBERTY)

define run_synthesis
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_MACRO_LIBERTY="$(MACRO_LIBERTY)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(GATESYN) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-04[0-2]|PROOF-001)\]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.txt $(SYNTH_DIR)/flavours.txt
endef

# Equivalence: the check refuses paths through links, so it runs in the real
# folder, with its inputs one folder below.
EQUIV_WALL_S := 3600

# Registers that an ECO moved onto other flops: a file of RTL register and netlist instance
EQUIV_REGISTER_PAIRS ?=
EQUIV_TOOL_FILES := $(strip tools/eqcheck_job.py tools/tools.mk $(EQUIV_LIBERTY) $(EQUIV_REGISTER_PAIRS))

define run_equivalence
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) --ignore-assertions $(addprefix --lib ,$(SLOW_LIBERTY) $(MACRO_LIBERTY)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	$(PYTHON) tools/eqcheck_job.py --work $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) \
	  --findings $(EQUIV_DIR)/in/findings.txt --top $(TOP) --clock clk --clock hclk --constant scan_en=0 \
	  --remove-port scan_out --liberty $(EQUIV_LIBERTY) --wall $(EQUIV_WALL_S)$(if $(EQUIV_REGISTER_PAIRS), \
	  --register-pairs $(EQUIV_REGISTER_PAIRS))
	cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml
endef
