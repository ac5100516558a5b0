# Tool commands

# Synthesis, place and route, equivalence, simulation and pictures
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy
IMAGE_TOOL ?= openroad

# Threads for each run
THREADS ?= 8

# Layout stage runner: one Tcl script, a log, and a non-zero exit on a failed stage
PNR = $(PNR_TOOL) -threads $(THREADS) -exit -no_init
IMAGE = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit -no_init -no_splash

# Tool-specific settings sourced by the layout stages
PNR_HOOKS ?= tools/pnr_hooks.tcl

# Synthesis results
SYNTH_DIR = $(BUILD)/flow/synth
SYNTH_NETLIST = $(BUILD)/flow/1_synth.v

# Cells with no scan twin, latches, scan flops and clock gates are kept out
SYNTH_DONT_USE ?= DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*

# Wrapper modules found by name
SYNTH_SYNCHRONIZER ?= sync_cell
SYNTH_CLOCK_GATE ?= clock_gate

# Synthesize the top at full size
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl tools/tools.mk
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(TOP) with $(SYNTH_PARAMETERS), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_TOP=$(TOP) \
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_NETLIST=$@ \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_VIEWS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SYNCHRONIZER=$(SYNTH_SYNCHRONIZER) \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042|FLOW-044" $(SYNTH_DIR)/synth.log || true
