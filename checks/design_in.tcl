# Design-in room for revision B0

source flow/common.tcl
source flow/clock_room.tcl
open_stage $::env(CHECK_STAGE)
source $::env(FLOW_DIR)/floorplan/macros.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

# Convert microns to database units and back
proc units {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Add a value to a key of a dictionary
proc add {name key value} {
    upvar $name table
    if {[dict exists $table $key]} {
        set value [expr {[dict get $table $key] + $value}]
    }
    dict set table $key $value
}

# Area shared by a box and the region, in um2
proc shared {x0 y0 x1 y1} {
    lassign $::region rx0 ry0 rx1 ry1
    set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    return [expr {[microns $dx] * [microns $dy]}]
}

# Add up the cells in the region: logic and taps, fill apart
set region [lmap value $b0_region {units $value}]
lassign $b0_region rx0 ry0 rx1 ry1
set region_area [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
set cell_area 0.0
set fill_area 0.0
set own_area 0.0
set own_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set area [shared [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$area == 0.0} continue
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match $::env(FILL_BUFFER_CELLS) [$inst getName]]} {
        set own_area [expr {$own_area + $area}]
        incr own_cells
    }
}
set density $::env(B0_DENSITY)
set room [expr {$region_area * $density / 100.0 - $cell_area}]
set verdict [expr {$room < $::env(B0_ROOM_AREA) ? "FAIL" : "pass"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
puts [format "design-in: region %s, %.1f um2; cells %.1f um2 (%.1f%%), of them %d fill-buffer cells %.1f um2; free %.1f um2" \
    $b0_region $region_area $cell_area [expr {100.0 * $cell_area / $region_area}] $own_cells $own_area [expr {$region_area - $cell_area}]]
puts [format "design-in: room under the %s%% density limit %.1f um2 (bound %s um2 for the design-in cells)  %s" \
    $density $room $::env(B0_ROOM_AREA) $verdict]

# Add up the routed signal wire and the supply straps in the region on each layer, and compare
# them with the layer's tracks there. A strap takes the tracks that its width covers.
set length [dict create]
set blocked [dict create]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$supply} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set area [shared [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {$area > 0} {
                    add blocked [[$shape getTechLayer] getName] $area
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set area [shared [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$area == 0} continue
        set width [microns [expr {min([$shape getDX], [$shape getDY])}]]
        add length [[$shape getTechLayer] getName] [expr {$area / $width}]
    }
}
set worst 0.0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {![dict exists $length $name]} continue
    set pitch [microns [$layer getPitch]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [expr {($ry1 - $ry0) / $pitch * ($rx1 - $rx0)}]
    } else {
        set tracks [expr {($rx1 - $rx0) / $pitch * ($ry1 - $ry0)}]
    }
    set strapped [expr {[dict exists $blocked $name] ? [dict get $blocked $name] / $pitch : 0.0}]
    set use [expr {100.0 * [dict get $length $name] / ($tracks - $strapped)}]
    set worst [expr {max($worst, $use)}]
    puts [format "design-in: %-3s %7.1f um of signal wire on %7.1f um of free track, %4.1f%% used (%4.1f%% of the tracks under straps)" \
        $name [dict get $length $name] [expr {$tracks - $strapped}] $use [expr {100.0 * $strapped / $tracks}]]
}
set verdict [expr {$worst > $::env(B0_TRACK_USE_MAX) ? "FAIL" : "pass"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
puts [format "design-in: routed track use in the region at most %.1f%% (bound %s%%)  %s" $worst $::env(B0_TRACK_USE_MAX) $verdict]

# Follow each scan chain from its input, through buffers and inverters, and
# find the chain that holds the fill buffer's flops
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_flop [$output getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}
set chain_of [dict create]
set lengths [dict create]
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
    set net [$port getNet]
    set count 0
    while {$net ne "NULL" && [set flop [next_flop $net]] ne "" && $count < 100000} {
        dict set chain_of [$flop getName] $index
        incr count
        set net [[$flop findITerm QN] getNet]
    }
    dict set lengths $index $count
}
set held [dict create]
dict for {leaf flops} [fill_buffer_leaves] {
    foreach flop $flops {
        if {[dict exists $chain_of $flop]} {
            dict incr held [dict get $chain_of $flop]
        }
    }
}
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
puts "design-in: chain lengths [lmap index [lsort -integer [dict keys $lengths]] {format %d:%d $index [dict get $lengths $index]}]"
set chains [lsort -integer [dict keys $held]]
if {![llength $chains]} {
    puts "design-in: FAIL the fill buffer's flops lie on no scan chain"
    set failed 1
}
foreach index $chains {
    puts [format "design-in: chain %d holds %d of the fill buffer's flops on the leaves above, %d flops, %d with %d more (longest chain %d)" \
        $index [dict get $held $index] [dict get $lengths $index] [expr {[dict get $lengths $index] + $::env(B0_FLOPS)}] $::env(B0_FLOPS) $longest]
}

# Judge the clock leaves of the fill buffer's flops at the slow corner, nominal, on the final parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
unset_timing_derate
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
lassign [clock_span clk] low high
puts [format "design-in: clk arrives at %.1f to %.1f ps, skew %.1f ps (bound %s)" $low $high [expr {$high - $low}] $::env(CLOCK_SKEW_MAX)]
foreach row [judge_leaves $::env(B0_FLOPS) $::env(B0_FLOP_CELL) $::env(CLOCK_SLEW_MAX) $::env(CLOCK_SKEW_MAX)] {
    lassign $row leaf master sinks flops slew arrival grown_slew grown_arrival spare verdict
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "design-in: leaf %s (%s) drives %d clock pins, %d of the fill buffer; slew %.1f ps, latest arrival %.1f ps; with %d more %.1f ps and %.1f ps; spare %d (slew bound %s ps)  %s" \
        $leaf $master $sinks $flops $slew $arrival $::env(B0_FLOPS) $grown_slew $grown_arrival $spare $::env(CLOCK_SLEW_MAX) $verdict]
}

if {$failed} {
    puts "design-in: FAIL"
    exit 1
}
puts "design-in: PASS"
