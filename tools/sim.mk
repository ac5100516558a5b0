# Simulator runs of the project's own checks

SIM_TOOL ?= poppy
CHECK_THREADS ?= 4

# Four-state run of a file list: $(call check_sim,FILE_LIST,TOP,INCLUDE_FOLDERS).
# Files without a time unit, the netlists among them, take 1 ns with 1 ps steps.
CHECK_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1
check_sim = $(CHECK_SIM) -f $(1) --top $(2) $(foreach folder,$(3),-I $(folder))

# A netlist runs on the kit's cell models with their specify blocks left out, so in zero delay
check_sim_gates = $(call check_sim,$(1),$(2),$(3)) -nospecify

# Bench run of a file list: $(call bench_sim,FILE_LIST,TOP)
BENCH_THREADS ?= 2
bench_sim = $(SIM_TOOL) sim --threads $(BENCH_THREADS) -f $(1) --top $(2)
