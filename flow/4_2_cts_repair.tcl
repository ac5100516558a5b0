# Timing repair behind the clock tree

source flow/common.tcl
open_stage 4_1_cts
set ::clock_tree_built 1
read_constraints
restrict_cells
set_layers
set_wire_rc -clock -layer M5

# Measure the tree
estimate_parasitics -placement
set report $::env(FLOW_DIR)/reports/4_cts.txt
report_clock_skew -setup > $::env(FLOW_DIR)/reports/4_cts_skew.txt
report_clock_skew -hold >> $::env(FLOW_DIR)/reports/4_cts_skew.txt
report_clock_min_period >> $::env(FLOW_DIR)/reports/4_cts_skew.txt

# Repair setup at the slow corner, then hold at both
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Record the repaired timing with the tree propagated
report_checks -corner slow -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 1 > $::env(FLOW_DIR)/reports/4_cts_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $::env(FLOW_DIR)/reports/4_cts_hold.txt
set out [open $report w]
puts $out "Clock tree, propagated clocks"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "hold WNS %.1f ps, TNS %.1f ps (both corners)" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $out

save_stage 4_cts
