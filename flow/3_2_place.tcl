# Placement and timing repair

source flow/common.tcl
open_stage 3_1_scan
read_constraints
restrict_cells
set_layers

# Place again for timing, from the first placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_initial_place

# Buffer every port, so that the outside driver and load meet one known cell,
# and keep the port nets so. Setup repair with exact port budgets otherwise
# hung logic straight on an input port (rob_switch_valid).
buffer_ports -inputs -outputs
set_dont_touch [get_nets -quiet -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# Buffer long and heavy nets, the scan enable among them
estimate_parasitics -placement
repair_design

# Legalize, then repair setup with the clocks still ideal
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

report_worst_slack -max
report_tns
report_design_area

save_stage 3_place

# Write the placed DEF without the soft channel blockages, which other DEF readers refuse beside a density
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}
write_def $::env(FLOW_DIR)/3_place.def
