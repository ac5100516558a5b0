# Hold repair at the fast corner behind the clock tree

source flow/common.tcl
open_stage 4_2_cts
set ::clock_tree_built 1
read_constraints
restrict_cells
set_layers
set_wire_rc -clock -layer M5

# Repair hold at the fast corner, the only one of this session, while the cells
# can still move. Left to the routed repair alone, 3,700 ends were short of the
# margin there, and the crowded wires left it 11 ps short.
estimate_parasitics -placement
reread_constraints
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
report_worst_slack -min

save_stage 4_cts
