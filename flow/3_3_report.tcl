# Placement report

source flow/common.tcl
open_stage 3_place
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layers
set report $::env(FLOW_DIR)/reports/3_place.txt

# Time setup at the slow corner with ideal clocks, as the signoff constraints read
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 1 > $::env(FLOW_DIR)/reports/3_place_paths.txt
report_checks -corner slow -path_delay max -group_path_count 200 -format end > $::env(FLOW_DIR)/reports/3_place_ends.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Count the placed cells and their density over the core less macros, halos and keep-out
source $::env(FLOW_DIR)/floorplan/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lassign $keepout_halo kx1 ky1 kx2 ky2
set free [expr {$free - ($kx2 - $kx1) * ($ky2 - $ky1)}]
set halo $::env(MACRO_HALO)
set cell_area 0.0
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set free [expr {$free - ($width + 2 * $halo) * ($height + 2 * $halo)}]
        continue
    }
    set cell_area [expr {$cell_area + $width * $height}]
    incr cells
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        incr flops
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

# Estimate congestion from a global route
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_DIR)/reports/3_place_congestion.rpt

set out [open $report w]
puts $out "Placed design, slow corner, ideal clocks"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
puts $out [format "cells %d (flops %d, SLVT %d = %.1f%%), standard-cell area with taps %.1f um2" $cells $flops $slvt [expr {100.0 * $slvt / $cells}] $cell_area]
puts $out [format "utilization %.1f%% of %.1f um2 free core (core less macros, their halos and the keep-out with its halo)" [expr {100.0 * $cell_area / $free}] $free]
close $out
