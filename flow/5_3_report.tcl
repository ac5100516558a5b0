# Route report

source flow/common.tcl
open_stage 5_route
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layers

# Time setup and hold on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -corner slow -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 1 > $::env(FLOW_DIR)/reports/5_route_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $::env(FLOW_DIR)/reports/5_route_hold.txt

set out [open $::env(FLOW_DIR)/reports/5_route.txt w]
puts $out "Routed design, the router's extraction with both corners in one session, propagated clocks"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "hold WNS %.1f ps, TNS %.1f ps (both corners)" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $out
