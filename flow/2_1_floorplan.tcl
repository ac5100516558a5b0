# Floorplan and scan flops

source flow/common.tcl
source flow/scan.tcl
open_stage netlist
read_constraints

# Make the die, core and rows from the derived outline
source $::env(FLOW_DIR)/floorplan/floorplan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Swap every flop but the synchronizer first stages for its scan twin
set synchronizers {}
set list [open $::env(FLOW_DIR)/synth/synchronizers.txt]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} {
        lappend synchronizers [string trim $line]
    }
}
close $list
swap_scan_flops $synchronizers
connect_gate_test_enables

save_stage 2_1_floorplan
