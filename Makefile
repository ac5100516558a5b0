# Cluny-TLB staging unit

.DEFAULT_GOAL := help

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG ?= signoff/tlb_stage.toml
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include checks/checks.mk

.PHONY: help check signoff-bench signoff-mutants signoff

help:
	@echo "make check          the checks that run on every landing"
	@echo "make sim            every bench run in the simulator"
	@echo "make model          the reference-model tests and the protocol models"
	@echo "make synth          synthesis at full size"
	@echo "make place          floorplan, power grid, scan and placement"
	@echo "make route          clock tree and routing"
	@echo "make final          fill, final netlist and GDS"
	@echo "make signoff        every level from a clean tree to GDS, then the whole sign-off"

# Bench, coverage and mutants on the RTL; coverage joined at RTL freeze
signoff-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

# Checks on every landing
check: model-test signoff-bench place final flow-check check-targets signoff-early equivalence

# Whole sign-off from a clean build, then the project's own checks; every
# failure is reported before the target fails
signoff: final views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k checks check-targets || status=1; \
	exit $$status

# Picture for the README, scaled down from the final layout picture
runs/layout_a0.png: $(FLOW_DIR)/6_final.png
	convert $< -resize 800x -colors 32 PNG8:$@

# Routed track use of the final layout, tile by tile, on every signal layer and on M7
runs/congestion_a0.png: $(FLOW_DIR)/6_final.def flow/congestion_image.py
	$(PYTHON) flow/congestion_image.py --def $< --lef $(TECH_LEF) $(MACRO_LEFS) --layers $(SIGNAL_LAYERS) --focus M7 --width 800 --out $@
