# Macro channels and SRAM pin access

source flow/common.tcl
open_stage $::env(CHECK_STAGE)
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

# Test two boxes {xmin ymin xmax ymax} for a shared area, or for a gap of at most a distance
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc near {a b distance} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy) <= $distance}]
}

# Convert a database box to microns
proc microns {box dbu} {
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Collect the macros and the full-stack obstructions, such as the keep-out
set obstacles {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        lappend obstacles [$inst getName] [microns [$inst getBBox] $dbu]
    }
}
set stacks {}
foreach obstruction [$block getObstructions] {
    set box [microns [$obstruction getBBox] $dbu]
    dict incr stacks $box
}
set routing_layers [[ord::get_db_tech] getRoutingLayerCount]
set index 0
dict for {box count} $stacks {
    if {$count >= $routing_layers} {
        lappend obstacles "obstruction [incr index]" $box
    }
}
puts "macro: [llength $macros] macros and $index full-stack obstructions"

# Find the channels: the free gap between two facing obstacles, at most the channel width across
set width $::env(MACRO_CHANNEL_WIDTH)
set channels {}
foreach {name_a a} $obstacles {
    foreach {name_b b} $obstacles {
        if {$name_a eq $name_b} continue
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set gap_x [expr {$bx0 - $ax1}]
        set gap_y [expr {$by0 - $ay1}]
        set span_y [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
        set span_x [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
        set box {}
        if {$gap_x > 0 && $gap_x <= $width && [lindex $span_y 0] < [lindex $span_y 1]} {
            set box [list $ax1 [lindex $span_y 0] $bx0 [lindex $span_y 1]]
        } elseif {$gap_y > 0 && $gap_y <= $width && [lindex $span_x 0] < [lindex $span_x 1]} {
            set box [list [lindex $span_x 0] $ay1 [lindex $span_x 1] $by0]
        }
        if {$box eq ""} continue
        set blocked 0
        foreach {name_c c} $obstacles {
            if {$name_c ne $name_a && $name_c ne $name_b && [overlap $box $c]} {
                set blocked 1
            }
        }
        if {!$blocked} {
            lappend channels "$name_a | $name_b" $box
        }
    }
}
puts "macro: [expr {[llength $channels] / 2}] channels up to $width um wide"

# Check every SRAM signal pin for a routed wire that touches it on the pin's layer.
# A read data bit that nothing reads has no other pin on its net and needs no wire.
set pins 0
set reached 0
set unused 0
set pin_boxes {}
foreach inst $macros {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            incr unused
            continue
        }
        incr pins
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rect
                lappend boxes [[$geometry getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                lappend pin_boxes [list [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
                    [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
            }
        }
        set wire [$net getWire]
        set touched 0
        if {$wire ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $shapes begin $wire
            while {!$touched && [$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set shape_layers [list [[$shape getTechLayer] getName]]
                }
                set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                foreach {layer box} $boxes {
                    if {$layer in $shape_layers && [near $shape_box $box 0]} {
                        set touched 1
                    }
                }
            }
        }
        if {$touched} {
            incr reached
        } else {
            puts "macro: FAIL [$inst getName]/[[$iterm getMTerm] getName] has no routed wire on its pin"
        }
    }
}

# Count the router's violation markers near an SRAM pin
set markers 0
set near_pins 0
set report [open $::env(CHECK_DRC_REPORT)]
while {[gets $report line] >= 0} {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
        incr markers
        foreach box $pin_boxes {
            if {[near [list $x0 $y0 $x1 $y1] $box $::env(PIN_MARKER_DISTANCE)]} {
                incr near_pins
                puts "macro: FAIL violation marker at ($x0, $y0) - ($x1, $y1) within $::env(PIN_MARKER_DISTANCE) um of an SRAM pin"
                break
            }
        }
    }
}
close $report
set pin_failures [expr {$pins - $reached + $near_pins}]
set verdict [expr {$pin_failures > $::env(PIN_ACCESS_MAX) ? "FAIL" : "pass"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
puts "macro: SRAM pins: $pins connected signal pins ($unused unused), $reached reached by a routed wire,\
    $near_pins of the router's $markers markers within $::env(PIN_MARKER_DISTANCE) um, $pin_failures failures\
    (bound $::env(PIN_ACCESS_MAX))  $verdict"

# Route this copy again from its placement alone, so that the router reports its congestion
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "macro: global routing $removed nets again, congestion in $::env(CHECK_CONGESTION_REPORT)"

# Drop the congestion markers that an earlier global route left in the database. The
# congestion report is written from the markers, so a route that stores none would
# report the old ones as its own. B0's routed repair leaves such markers.
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} {
    puts "macro: dropping [$old_markers getMarkerCount] congestion markers of an earlier global route"
    odb::dbMarkerCategory_destroy $old_markers
}
global_route -congestion_report_file $::env(CHECK_CONGESTION_REPORT) -allow_congestion -verbose

# Add up the overflow of the congested gcells, in each channel and in all
set total 0
set in_channels 0
set overflow {}
if {[file exists $::env(CHECK_CONGESTION_REPORT)]} {
    set report [open $::env(CHECK_CONGESTION_REPORT)]
    set congestion 0
    while {[gets $report line] >= 0} {
        regexp {congestion:(-?[0-9]+)} $line -> congestion
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
            incr total $congestion
            foreach {name box} $channels {
                if {[overlap [list $x0 $y0 $x1 $y1] $box]} {
                    dict incr overflow $name $congestion
                    incr in_channels $congestion
                    break
                }
            }
            set congestion 0
        }
    }
    close $report
} else {
    puts "macro: the router found no congested gcell and wrote no congestion report"
}
foreach {name box} $channels {
    set tracks [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]
    puts [format "macro: channel %-70s %6.1f um x %6.1f um  overflow %d" $name \
        [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}] $tracks]
}
set verdict [expr {$in_channels > $::env(CHANNEL_OVERFLOW_MAX) ? "FAIL" : "pass"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
puts "macro: global-route overflow: $in_channels in the macro channels (bound $::env(CHANNEL_OVERFLOW_MAX)), $total in all  $verdict"

if {$failed} {
    puts "macro: FAIL"
    exit 1
}
puts "macro: PASS"
