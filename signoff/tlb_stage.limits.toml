# Speculative translation staging unit, ASAP7, placed flat
kind = "block"
kit = "asap7"

# Planned size is about 80,000 instances; this is a ceiling at twice that
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the static drop analysis
[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeram_32x46 = 0.8 }

# Core clock, 1.3 GHz grade (a quarter of DDR5-5200)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7692
uncertainty_ns = [0.008, 0.025]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets keep their share of the period at 1.3 GHz

# Load/store pipeline, north
[[timing.port]]
name = ["lookup0_*", "lookup1_*"]
modes = ["func"]
input_ns = [0.0, 0.277]
output_ns = [0.0, 0.277]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ROB commit, squash and domain switch, north
[[timing.port]]
name = ["rob_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# L2 cache, south
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.383]
output_ns = [0.0, 0.383]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# L2 TLB and invalidation, east
[[timing.port]]
name = ["l2tlb_*", "inv_*"]
modes = ["func"]
input_ns = [0.0, 0.346]
output_ns = [0.0, 0.346]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# APB4, west
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Two lookups a cycle without bank conflict
[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.0

# A staging hit returns within 6 cycles of its request
[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# 12 slots finish a four-level walk that misses the walk cache every 14 cycles
[[goal]]
figure = "walk_interval_at_12_slots_cycles"
value = "bench_walk_interval_cycles * bench_walk_slots / 12"
max = 14.0

# Outline, fixed at RTL freeze: a rectangle 2:1 wide at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 25000.0

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

# Standard-cell power on the workload at TT at 1.3 GHz, the macros' own left out
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 20.1
