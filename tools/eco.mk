# Tool commands of the B0 ECO

# Netlist patch of the routed A0 database, proved register by register against the
# synthesized B0 netlist. A difference that the proof finds gives its input values
# to the next round, whose random patterns then hold them.
ECO_ROUNDS ?= 4
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_CHECK_DIR = $(ECO_DIR)/check
ECO_LIBS = $(SLOW_LIBS) $(B0_FLOW_DIR)/views/$(STAGING_MACRO).lib $(B0_FLOW_DIR)/views/$(WALK_CACHE_MACRO).lib

$(ECO_PATCH_DIR)/patch.json: $(ECO_DIR)/start.v $(B0_SYNTH_NETLIST) eco/eco_cones.py eco/netlist.py tools/eco_witness.py
	@rm -rf $(ECO_PATCH_DIR) $(ECO_CHECK_DIR) $(ECO_DIR)/witness.json
	@mkdir -p $(ECO_CHECK_DIR)/in
	@$(PYTHON) tools/remove_ports.py $(B0_SYNTH_NETLIST) --ports $(EQUIV_REMOVED_PORTS) --out $(ECO_CHECK_DIR)/in/synth.v > /dev/null
	@{ echo "input_paths: ['in/synth.v', 'in/routed.v']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: [$$(for lib in $(ECO_LIBS); do printf "'%s', " "$$(readlink -f $$lib)"; done | sed 's/, $$//')]"; \
	   echo "registers: paired"; \
	   echo "clock: [$$(printf "'%s', " $(EQUIV_CLOCKS) | sed 's/, $$//')]"; \
	   echo "constants: {$(EQUIV_CONSTANTS)}"; \
	   echo "control_rule: off"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "trace_vcd: difference.vcd"; \
	   echo "log_file: eqcheck.log"; } > $(ECO_CHECK_DIR)/job.yaml
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  echo "eco: round $$round"; \
	  $(PYTHON) eco/eco_cones.py --start $(ECO_DIR)/start.v --target $(B0_SYNTH_NETLIST) --liberty $(ECO_LIBS) --sat '$(EQUIV_TOOL) sat' \
	    --ignore-ports '$(EQUIV_REMOVED_PORTS)\[\d+\]' --witness $(ECO_DIR)/witness.json --out $(ECO_PATCH_DIR) \
	    > $(ECO_DIR)/patch_$$round.log 2>&1 || { tail -20 $(ECO_DIR)/patch_$$round.log; rm -f $@; exit 1; }; \
	  grep -E "endpoints differ|cells added" $(ECO_DIR)/patch_$$round.log; \
	  $(PYTHON) tools/remove_ports.py $(ECO_PATCH_DIR)/compared.v --ports $(EQUIV_REMOVED_PORTS) --out $(ECO_CHECK_DIR)/in/routed.v > /dev/null; \
	  ( cd "$$(readlink -f $(ECO_CHECK_DIR))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 ); status=$$?; \
	  grep -h "Verdict" $(ECO_CHECK_DIR)/run.log; \
	  if [ $$status -eq 0 ]; then echo "eco: the patched netlist equals the synthesized B0 netlist"; exit 0; fi; \
	  [ $$status -eq 1 ] || { tail -20 $(ECO_CHECK_DIR)/run.log; rm -f $@; exit 1; }; \
	  $(PYTHON) tools/eco_witness.py $(ECO_CHECK_DIR)/difference.vcd --witness $(ECO_DIR)/witness.json; \
	done; \
	echo "eco: the patch still differs after $(ECO_ROUNDS) rounds"; rm -f $@; exit 1

# Equivalence of B0's final netlist with the patched RTL, by A0's rule. The netlist
# keeps the routed A0 database's register names, and synthesis of B0 names a few of
# those registers with another suffix for their kind of flop, which breaks the
# synthesis hints' map of registers; the hints take the netlist's names first.
ECO_HINTS_DIR = $(ECO_DIR)/hints

.PHONY: b0-equivalence
b0-equivalence: b0-netlist
	@$(PYTHON) tools/eco_hints.py $(B0_FLOW_DIR)/synth/stages --netlist $(B0_FLOW_DIR)/6_final.v --out $(ECO_HINTS_DIR)/stages
	@$(B0_MAKE) equivalence SYNTH_DIR=$(ECO_HINTS_DIR)
