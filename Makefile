# Cluny-TLB staging unit

.DEFAULT_GOAL := help

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG ?= signoff/tlb_stage.toml
B0_CONFIG ?= signoff/tlb_stage_b0.toml
SIGNOFF_JOBS ?= 6

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include checks/checks.mk
include eco/eco.mk

.PHONY: help check signoff-bench signoff-bench-b0 signoff-mutants signoff signoff-a0 signoff-b0 b0-checks

help:
	@echo "make check          the checks that run on every landing"
	@echo "make sim            every bench run in the simulator"
	@echo "make model          the reference-model tests and the protocol models"
	@echo "make synth          synthesis at full size"
	@echo "make place          floorplan, power grid, scan and placement"
	@echo "make route          clock tree and routing"
	@echo "make final          fill, final netlist and GDS"
	@echo "make views          A0's hand-off views in build/flow/views"
	@echo "make eco            the B0 ECO on A0's routed database, its equivalence and layout comparison"
	@echo "make b0-views       B0's final layout and hand-off views in build/b0/flow/views"
	@echo "make signoff        A0 and B0 from a clean tree to GDS and views, both whole sign-offs and the own checks"

# Bench, coverage and mutants on the RTL; coverage joined at RTL freeze
signoff-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

# Bench of revision B0 on the patched RTL
signoff-bench-b0: $(B0_SOURCES)
	$(SIGNOFF) run $(B0_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_b0

# Checks on every landing: A0 through detailed routing, then the B0 ECO on it
check: model-test signoff-bench place final flow-check check-targets signoff-early equivalence eco signoff-bench-b0

# Whole sign-off of both revisions from a clean build, each followed by the
# project's own checks; every failure is reported before the target fails
signoff: final views b0-views
	@status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	exit $$status

signoff-a0: final views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k checks check-targets || status=1; \
	exit $$status

signoff-b0: b0-views
	@status=0; \
	$(SIGNOFF) run $(B0_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k b0-checks || status=1; \
	exit $$status

# The project's checks on B0: scan shift, four-state reset on the patched RTL,
# the clock report, the macro channels, and the layout comparison and
# equivalence of the ECO
B0_CHECK_TARGETS = scan-shift xprop clock-report macro-channels
b0-checks: b0-final
	@status=0; \
	$(B0_MAKE) $(B0_KEEP) checks CHECK_TARGETS="$(B0_CHECK_TARGETS)" || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	exit $$status

# Steady walk rate at 4, 12 and 16 slots, outside CI
.PHONY: walk-rate
walk-rate:
	$(PYTHON) tests/walk_rate.py --build $(BUILD)/walk_rate --threads $(TB_THREADS)

# Picture for the README, scaled down from the final layout picture
runs/layout_a0.png: $(FLOW_DIR)/6_final.png
	convert $< -resize 800x -colors 32 PNG8:$@

# Routed track use of the final layout, tile by tile, on every signal layer and on M7
runs/congestion_a0.png: $(FLOW_DIR)/6_final.def flow/congestion_image.py
	$(PYTHON) flow/congestion_image.py --def $< --lef $(TECH_LEF) $(MACRO_LEFS) --layers $(SIGNAL_LAYERS) --focus M7 --width 800 --out $@
