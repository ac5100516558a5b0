# Placement report

source flow/common.tcl
open_stage 3_place
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layers
set report $::env(FLOW_DIR)/reports/3_place.txt

# Time setup at the slow corner with ideal clocks, as the signoff constraints read
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $::env(FLOW_DIR)/reports/3_place_paths.txt
report_checks -corner slow -path_delay max -group_path_count 200 -format end > $::env(FLOW_DIR)/reports/3_place_ends.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Count the placed cells and their density over the free core
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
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
puts $out [format "cells %d (flops %d, SLVT %d = %.1f%%), standard-cell area %.1f um2" $cells $flops $slvt [expr {100.0 * $slvt / $cells}] $cell_area]
close $out
