# Threshold-voltage recovery

# Count the standard cells and the SLVT cells among them
proc slvt_count {block} {
    set slvt 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [[$inst getMaster] isFiller] || [string match TAPCELL* $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}

# Swap SLVT cells with the most setup slack to their LVT twins, which have the
# same footprint and pins, so the routed wires stay. Swaps go in batches in
# order of slack, and a batch that takes the worst slack below the margin is
# taken back. Swapping stops at the share that the flow aims for.
proc recover_threshold_voltage {aim floor margin batch_size} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    lassign [slvt_count $block] slvt cells

    # Rank the SLVT cells by the worst setup slack at their outputs
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [$inst isFixed]} continue
        set twin [$db findMaster "[string range $master 0 end-2]L"]
        if {$twin eq "NULL"} continue
        set worst ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF"} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne "" && $worst >= $floor} {
            lappend candidates [list $inst $worst [$inst getMaster] $twin]
        }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    set wanted [expr {$slvt - int(floor($aim / 100.0 * $cells))}]
    puts [format "vt: %d of %d cells are SLVT (%.1f%%), %d of them with %.0f ps of setup slack or more, aim %.1f%%" \
        $slvt $cells [expr {100.0 * $slvt / $cells}] [llength $candidates] $floor $aim]

    # Swap in batches, and take back a batch that breaks the margin
    set swapped 0
    for {set first 0} {$first < [llength $candidates] && $swapped < $wanted} {incr first $batch_size} {
        set last [expr {min($first + $batch_size, $first + $wanted - $swapped) - 1}]
        set batch [lrange $candidates $first $last]
        foreach candidate $batch {
            [lindex $candidate 0] swapMaster [lindex $candidate 3]
        }
        set worst [sta::worst_slack -max]
        if {$worst < $margin} {
            foreach candidate $batch {
                [lindex $candidate 0] swapMaster [lindex $candidate 2]
            }
            puts [format "vt: took back %d swaps, which left %.1f ps of setup slack" [llength $batch] $worst]
            break
        }
        incr swapped [llength $batch]
    }
    lassign [slvt_count $block] slvt cells
    puts [format "vt: swapped %d cells to LVT, %d of %d are SLVT (%.1f%%), setup slack %.1f ps, hold %.1f ps" \
        $swapped $slvt $cells [expr {100.0 * $slvt / $cells}] [sta::worst_slack -max] [sta::worst_slack -min]]
}
