# Pins by side

source flow/common.tcl
open_stage 2_2_macros
source $::env(FLOW_DIR)/floorplan/pins.tcl
set block [ord::get_db_block]

# Put the core clock in the north middle
place_pin -pin_name clk -layer $::env(PIN_LAYER_VERTICAL) -location $clock_pin -force_to_die_boundary

# Keep each interface together on its side
foreach group $pin_groups {
    lassign $group name edge low high patterns
    set ports {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
    }
    set_io_pin_constraint -pin_names $ports -region $edge:$low-$high
    puts "pins: $name, [llength $ports] ports on the $edge edge from $low to $high"
}

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2 -min_distance_in_tracks

# Draw the L2 arbiter to the L2 response pins. It decodes each response at the
# pins and forms the next read in the same cycle, inside what the port's input
# budget leaves, while its paths from and to the walk slots have a whole cycle.
set dbu [$block getDbUnitsPerMicron]
set pin_x {}
foreach bterm [$block getBTerms] {
    if {[string match $::env(L2_RESPONSE_PINS) [$bterm getName]]} {
        lappend pin_x [lindex [$bterm getFirstPinLocation] 1]
    }
}
set arbiter {}
foreach inst [$block getInsts] {
    if {[string match $::env(L2_ARBITER_CELLS) [$inst getName]]} {
        lappend arbiter $inst
    }
}
if {![llength $pin_x] || ![llength $arbiter]} {
    error "pins: no L2 response pin or arbiter cell matches"
}
set core [$block getCoreArea]
set middle [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
set half [expr {round($::env(L2_ARBITER_REGION_WIDTH) * $dbu / 2)}]
set x1 [expr {max([$core xMin], $middle - $half)}]
set y1 [$core yMin]
set x2 [expr {$x1 + 2 * $half}]
set y2 [expr {$y1 + round($::env(L2_ARBITER_REGION_HEIGHT) * $dbu)}]
set region [odb::dbRegion_create $block l2_arbiter]
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region l2_arbiter]
foreach inst $arbiter {
    $group addInst $inst
}
puts [format "pins: %d L2 arbiter cells in (%.2f, %.2f) to (%.2f, %.2f) um" [llength $arbiter] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]

save_stage 2_3_pins
