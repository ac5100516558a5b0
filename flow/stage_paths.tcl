# Worst paths of a saved stage

source flow/common.tcl
set stage $::env(PATHS_STAGE)
open_stage $stage
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layers

# Estimate the wires from the stage's global route where it has one
if {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
reread_constraints

# Report the worst path to each failing endpoint, and the endpoints below zero
set out $::env(FLOW_DIR)/reports/paths_$stage
report_checks -path_delay max -group_path_count 4000 -endpoint_path_count 1 -fields {fanout} -digits 1 > $out.txt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end > $out.ends.txt
report_worst_slack -max
report_tns
