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

save_stage 4_cts
