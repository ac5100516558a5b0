# Detailed route

source flow/common.tcl
open_stage 5_1_grt
set ::clock_tree_built 1
read_constraints
restrict_cells
set_layers

detailed_route -output_drc $::env(FLOW_DIR)/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires where the router offers it
if {[info commands route_repair_hook] ne ""} {
    route_repair_hook
}
check_placement

save_stage 5_route
write_def $::env(FLOW_DIR)/5_route.def
