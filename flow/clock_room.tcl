# Clock room for the design-in flops

# Find the clock source of a clock pin: the first clock gate up the tree, or the port
proc clock_source {iterm} {
    for {set level 0} {$level < 64} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set iterm ""
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal]} {
                set iterm $candidate
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# List the leaf buffers of the fill buffer's flops that the clock port drives
# through buffers alone, with those flops. Flops added there later must see
# every edge, so only these leaves can take them.
proc fill_buffer_leaves {} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match $::env(FILL_BUFFER_CELLS) [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[clock_source $clock] ne "clk"} continue
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves [[$iterm getInst] getName] [$inst getName]
            }
        }
    }
    return $leaves
}

# Worst slew and latest arrival over the clock pins of a net, in ps
proc leaf_figures {net} {
    set slew 0.0
    set arrival 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [$iterm getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
        incr sinks
    }
    return [list $sinks $slew $arrival]
}

# Earliest and latest arrival over every clock pin of a clock, in ps
proc clock_span {clock} {
    set low ""
    set high ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$low eq "" || $arrival < $low} {
            set low $arrival
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
        }
    }
    return [list $low $high]
}

# Measure what a number of new flops beside a leaf's fill-buffer flops would add
# to its slew and arrival. The flops are placed on estimated wires in this
# session only and removed again; the result is the change of the estimate.
proc leaf_growth {leaf flop count master} {
    set block [ord::get_db_block]
    set net [[[$block findInst $leaf] findITerm Y] getNet]
    lassign [[$block findInst $flop] getLocation] x y
    estimate_parasitics -placement
    lassign [leaf_figures $net] sinks slew arrival
    set added {}
    for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] design_in_room_$i]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm CLK] connect $net
        lappend added $inst
    }
    estimate_parasitics -placement
    lassign [leaf_figures $net] grown_sinks grown_slew grown_arrival
    foreach inst $added {
        odb::dbInst_destroy $inst
    }
    estimate_parasitics -placement
    return [list [expr {$grown_slew - $slew}] [expr {$grown_arrival - $arrival}]]
}

# Judge each leaf for a number of new flops against the slew and skew bounds,
# with its figures on the parasitics in force when called. Returns one row per
# leaf: name, master, sinks, fill-buffer flops, slew, arrival, slew and arrival
# with the new flops, the spare sinks by both bounds, and pass or FAIL.
proc judge_leaves {count master slew_bound skew_bound} {
    set block [ord::get_db_block]
    lassign [clock_span clk] low high
    set rows {}
    set figures {}
    dict for {leaf flops} [fill_buffer_leaves] {
        set net [[[$block findInst $leaf] findITerm Y] getNet]
        dict set figures $leaf [list $flops {*}[leaf_figures $net]]
    }
    dict for {leaf entry} $figures {
        lassign $entry flops sinks slew arrival
        lassign [leaf_growth $leaf [lindex $flops 0] $count $master] slew_step arrival_step
        set grown_slew [expr {$slew + $slew_step}]
        set grown_arrival [expr {$arrival + $arrival_step}]
        set by_slew [expr {$slew_step > 0 ? int(floor($count * ($slew_bound - $slew) / $slew_step)) : 999}]
        set by_skew [expr {$arrival_step > 0 ? int(floor($count * ($low + $skew_bound - $arrival) / $arrival_step)) : 999}]
        set spare [expr {max(0, min($by_slew, $by_skew))}]
        set verdict [expr {$spare >= $count ? "pass" : "FAIL"}]
        lappend rows [list $leaf [[[$block findInst $leaf] getMaster] getName] $sinks [llength $flops] \
            $slew $arrival $grown_slew $grown_arrival $spare $verdict]
    }
    return $rows
}
