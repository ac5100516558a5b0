# Detailed route

source flow/common.tcl
open_stage 5_1_grt
set ::clock_tree_built 1
read_constraints
restrict_cells
set_layers

detailed_route -output_drc $::env(FLOW_DIR)/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# Even out the routed clock tree at the slow corner, where the tree's skew is judged
if {[info commands clock_balance_hook] ne ""} {
    clock_balance_hook
}
check_placement

save_stage 5_2_route
