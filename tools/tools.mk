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

# Extraction and timing of the final layout with the extractor and timer that sign-off runs
TIMER_TOOL ?= openroad
TIMER = $(TIMER_TOOL) -threads $(THREADS) -exit -no_init -no_splash

# Python with the layout database, for the target checks on a DEF
ODB_PYTHON = $(IMAGE_TOOL) -python -exit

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
SYNTH_GATING_MIN_BITS ?= 64
SYNTH_GATING_CELL ?= ICGx1_ASAP7_75t_L

# Synthesize the top at full size
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl tools/tools.mk
	@mkdir -p $(SYNTH_DIR) $(BUILD)/flow/reports
	@echo "synthesis: $(TOP)$(if $(SYNTH_PARAMETERS), with $(SYNTH_PARAMETERS)), log in $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP) \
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
	SYNTH_GATING_MIN_BITS=$(SYNTH_GATING_MIN_BITS) \
	SYNTH_GATING_CELL=$(SYNTH_GATING_CELL) \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/flow/reports/stage_times.txt
	@grep -E "FLOW-040|FLOW-042|FLOW-044" $(SYNTH_DIR)/synth.log || true

# Equivalence of the flow's last netlist with the RTL. The scan outputs come
# off the reference and a copy of the netlist, and scan_en is held low, so the
# functional mode is compared. The reference holds an x where a register read
# passes the counter array for unused offsets, so an x may take any value.
EQUIV_NETLIST ?= $(BUILD)/flow/6_final.v
EQUIV_DIR ?= $(BUILD)/flow/eqcheck
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_VIEWS)
EQUIV_CLOCKS ?= clk pclk
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_CONSTANTS ?= scan_en: 0
EQUIV_WALL_S ?= 3600

.PHONY: equivalence
equivalence:
	@test -f $(EQUIV_NETLIST) || { echo "eqcheck: $(EQUIV_NETLIST) is missing, run the flow first"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "eqcheck: reference of $(TOP) from the RTL$(if $(SYNTH_PARAMETERS), with $(SYNTH_PARAMETERS))"
	@$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter)) \
		$(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) --findings $(EQUIV_DIR)/in/findings.txt \
		-o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@$(PYTHON) tools/remove_ports.py $(EQUIV_NETLIST) --ports $(EQUIV_REMOVED_PORTS) --out $(EQUIV_DIR)/in/net.v
	@cp -al $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages 2>/dev/null || cp -a $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: [$$(for lib in $(EQUIV_LIBS); do printf "'%s', " "$$(readlink -f $$lib)"; done | sed 's/, $$//')]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$$(printf "'%s', " $(EQUIV_CLOCKS) | sed 's/, $$//')]"; \
	   echo "constants: {$(EQUIV_CONSTANTS)}"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	@echo "eqcheck: $(EQUIV_NETLIST) against the reference, in $$(readlink -f $(EQUIV_DIR))"
	@cd "$$(readlink -f $(EQUIV_DIR))" || exit 1; start=$$(date +%s); \
		$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h "Verdict" run.log || tail -20 run.log; \
		echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
		exit $$status
