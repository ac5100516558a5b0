# Revision B0 on the routed A0 database

source flow/common.tcl
source flow/scan.tcl
source flow/clock_room.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
restrict_cells
set_layers
source $::env(ECO_PATCH)
source $::env(ECO_FLOORPLAN)/macros.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set summary [open $reports/7_1_eco.txt w]

# Note a line in the log and in the summary
proc note {text} {
    puts "eco: $text"
    puts $::summary $text
}

# Name in the database: brackets inside hierarchical names are escaped there
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: the patch names cell $name, which the database lacks"
    }
    return $inst
}

# Find a net of the patch, or a tie cell's net for a constant
proc patch_net {name} {
    set block [ord::get_db_block]
    if {$name in {1'b0 1'b1}} {
        set master [expr {$name eq "1'b1" ? $::env(TIE_HIGH_CELL) : $::env(TIE_LOW_CELL)}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] b0_eco_tie_[incr ::ties]]
        set net [odb::dbNet_create $block b0_eco_tie_net_$::ties]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend ::new_cells $tie
        return $net
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [db_name $name]]
    }
    if {$net eq "NULL"} {
        error "eco: the patch names net $name, which the database lacks"
    }
    if {[$net isDoNotTouch] && [llength [$net getBTerms]]} {
        set net [port_buffer_net $net]
    }
    return $net
}

# Port nets are kept as they are. A new load takes the same value from the other
# side of the port's buffer: its output for an input, its input for an output.
proc port_buffer_net {net} {
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
        foreach other [$buffer getITerms] {
            if {[$other getNet] eq "NULL" || [$other getNet] eq $net} continue
            if {[$other isOutputSignal] || [$other isInputSignal]} {
                if {[[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    return [$other getNet]
                }
            }
        }
    }
    error "eco: port net [$net getName] has no buffer to take its value from"
}

# Mark a net whose wires must go
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::touched [$net getName] $net
    }
}

# Record every cell's place and master before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set start_cells [dict size $before]
set touched [dict create]
set new_cells {}
set ties 0

# Open an incremental session of the global router
global_route -start_incremental

# Remove the cells that the patch leaves without loads
foreach name $eco_removed {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}
note "cells removed [llength $eco_removed]"

# Create the new nets and cells; the new registers take their scan twins
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {$name in $eco_registers} {
        set master [scan_twin $master]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    foreach {pin net} $pins {
        if {$name in $eco_registers && $pin eq "CLK"} continue
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend new_cells $inst
}

set new_cells_names [lmap inst $new_cells {$inst getName}]

# Move the pins that the patch moves
foreach move $eco_moves {
    lassign $move name pin old new
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $new]
}
note "pins moved [llength $eco_moves]"

# Drop the nets that nothing uses any more
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# Place each new cell at the middle of the cells it connects to. Nets of more than
# 16 pins (clock, scan enable, wide broadcasts) are left out. A cell whose middle
# lies in the B0 room, or within the margin around it, is kept in the room and joins
# the fill buffer's group, whose region the legalizer keeps other cells out of. The
# other cells (register and response logic that the change reaches) stay beside
# the logic they serve.
lassign [lmap value $b0_region {expr {round($value * $dbu)}}] rx0 ry0 rx1 ry1
set margin [expr {round($::env(ECO_ROOM_MARGIN) * $dbu)}]
set placed [dict create]

# A gate that joins a routed net with a new flag stands at that net's driver, since
# the net's path is the late one
set anchored [dict create]
foreach anchor $eco_anchors {
    lassign $anchor name driver
    dict set anchored [db_name $name] [[find_inst $driver] getLocation]
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $anchored [$inst getName]]} {
            dict set placed [$inst getName] [dict get $anchored [$inst getName]]
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            set pins [$net getITerms]
            if {[llength $pins] > 16} continue
            foreach other $pins {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[$peer getName] in $new_cells_names} {
                    if {![dict exists $placed [$peer getName]]} continue
                    lassign [dict get $placed [$peer getName]] x y
                } else {
                    lassign [$peer getLocation] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        dict set placed [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
}
set group [$block findGroup fill_buffer]
set in_room {}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        dict set placed [$inst getName] [list [expr {($rx0 + $rx1) / 2}] [expr {($ry0 + $ry1) / 2}]]
    }
    lassign [dict get $placed [$inst getName]] x y
    if {$x >= $rx0 - $margin && $x <= $rx1 + $margin && $y >= $ry0 - $margin && $y <= $ry1 + $margin} {
        set x [expr {min(max($x, $rx0), $rx1 - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, $ry0), $ry1 - [[$inst getMaster] getHeight])}]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        lappend in_room $inst
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Hang each new register on the nearest leaf buffer that clocks the fill buffer's flops
# from the clock port through buffers alone
set leaves [fill_buffer_leaves]
set registers [lmap name $eco_registers {find_inst $name}]
foreach inst $registers {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [dict keys $leaves] {
        lassign [[$block findInst $leaf] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $leaf $distance]
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf of the fill buffer for $name"
    }
    set leaf [$block findInst [lindex $best 0]]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set clock [$iterm getNet]
        }
    }
    set sinks [llength [$clock getITerms]]
    [$inst findITerm CLK] connect $clock
    touch $clock
    note [format "clock: %s on %s (%s), %d sinks before, %.1f um away" $name [$clock getName] [lindex $best 0] [expr {$sinks - 1}] [expr {[lindex $best 1] / double($dbu)}]]
}

# Put each new register into the nearest core scan chain, ahead of the flop found
set domain [clock_domains $block {clk pclk}]
foreach inst $registers {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set best ""
    foreach flop [$block getInsts] {
        if {$flop in $registers || ![string match SDFH* [[$flop getMaster] getName]]} continue
        set clock [[$flop findITerm CLK] getNet]
        if {$clock eq "NULL" || ![dict exists $domain [$clock getName]] || [dict get $domain [$clock getName]] ne "clk"} continue
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $flop $distance]
        }
    }
    set next [lindex $best 0]
    set scan_in [[$next findITerm SI] getNet]
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    foreach net [list $scan_in [[$inst findITerm QN] getNet] [[$next findITerm SE] getNet]] {
        touch $net
    }
    note [format "scan: %s ahead of %s, %.1f um away" $name [$next getName] [expr {[lindex $best 1] / double($dbu)}]]
}

# Join the supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Legalize the new cells alone: every other cell is locked in place meanwhile
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# Size and buffer the new logic on estimated wires. The patch takes the cells that
# synthesis chose for its own placement, whose weakest sizes cannot drive the wires
# between the units that the change joins. A0's cells, and every net that no new
# cell touches, are held meanwhile, so only the new cells change and buffers come
# only on the nets of the change.
set known [lmap inst $new_cells {$inst getName}]
set own_nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set own_nets [[$iterm getNet] getName] 1
        }
    }
}
set held {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $own_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    lappend new_cells $inst
    if {[$inst getName] ni $known} {
        if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
            lassign [$inst getLocation] x y
            if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} {
                $group addInst $inst
            }
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Count the cells that moved or changed size
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] x y master
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
set inside 0
set farthest 0.0
foreach inst $new_cells {
    set box [$inst getBBox]
    if {[$box xMin] >= $rx0 && [$box xMax] <= $rx1 && [$box yMin] >= $ry0 && [$box yMax] <= $ry1} {
        incr inside
    }
    if {![dict exists $placed [$inst getName]]} continue
    lassign [dict get $placed [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    set farthest [expr {max($farthest, (abs($nx - $x) + abs($ny - $y)) / double($dbu))}]
}
note "cells added [llength $new_cells], [llength $eco_registers] of them registers, $inside inside the B0 room"
note [format "new cells legalized at most %.1f um from their aim" $farthest]

# List the new cells and the room for the picture of the changed region
set listing [open $reports/7_1_eco_cells.txt w]
puts $listing "room $b0_region"
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $listing [format "cell %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $listing
note "cells moved $moved, resized $resized, of $start_cells"

# Route what changed: the touched nets lose their wires, the global router
# routes them anew, and the detailed router goes on around the wires that stay
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "nets touched [dict size $touched]"
global_route -end_incremental -congestion_report_file $reports/7_1_congestion.rpt
detailed_route -output_drc $reports/7_1_route_drc.rpt -droute_end_iter 64 -verbose 1
check_placement

# Count the router's markers
set category [$block findMarkerCategory DRC]
note "router violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]"
close $summary

save_stage 7_1_eco
