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

save_stage 2_3_pins
