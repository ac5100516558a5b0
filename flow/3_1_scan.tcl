# Scan chains by location

source flow/common.tcl
source flow/scan.tcl
open_stage 2_floorplan
read_constraints
restrict_cells
set_layers

# Place once for wire length alone, to learn where the flops sit
global_placement -density $::env(PLACE_DENSITY) -skip_io

# Stitch chains 0 to 6 in clk and chain 7 in pclk
stitch_scan_chains {0 1 2 3 4 5 6} 7

save_stage 3_1_scan
