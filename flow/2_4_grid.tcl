# Taps and power grid

source flow/common.tcl
open_stage 2_3_pins

# Cut the rows around the macros and put taps in every row piece, also the short ones beside macros
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Supply nets of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, power-only straps on M8 and M9.
# M5 straps every 5.4 um, because at 10.8 um the rails of the 16 um staging pair
# channels were fed from one strap only, and the clock root beside a macro drooped.
# M6 joins M8 through narrow M7 straps, because pdngen drops M6 straps that it has to
# join to M8 by stacked vias alone.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 2.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the cuts between M6 and M7 and between M8 and M9 wider than the default arrays, which break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid: M5 straps across each macro's M4 supply pins, then M6 and M7 straps over
# the macro up to the core M8 straps. A macro that relied on the core M6 straps alone got
# one thin M6 strap across it, fed from an M7 strap up to 20 um away.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $::env(STAGING_MACRO) $::env(WALK_CACHE_MACRO)] \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.6 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.6 -pitch 3.04 -offset 0.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

# Keep the straps a wide-wire spacing away from the keep-out. pdngen stops a strap
# at an obstruction but can leave less than the 0.072 um that wide M5 wires need,
# so the straps are cut at copies of the obstructions grown by 0.1 um, which go
# after. The rails on M1 and M2 end with their rows and keep the plain obstructions.
set block [ord::get_db_block]
set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set grown {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getRoutingLevel] <= 2} continue
    lappend grown [odb::dbObstruction_create $block [$box getTechLayer] \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
pdngen
foreach obstruction $grown {
    odb::dbObstruction_destroy $obstruction
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan
