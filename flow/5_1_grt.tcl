# Global route

source flow/common.tcl
open_stage 4_cts
set ::clock_tree_built 1
read_constraints
restrict_cells
set_layers

# Route, then repair on the routed wires
global_route -congestion_report_file $::env(FLOW_DIR)/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
reread_constraints
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/5_1_congestion_final.rpt

report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_1_grt
