# Clock tree

source flow/common.tcl
open_stage 3_place
read_constraints
restrict_cells
set_layers
set block [ord::get_db_block]

# Price clock wires as M5, where the tree is routed, not at the platform's mean
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the tree builder gives them no tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
}

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)

# Hang each SRAM clock pin on the nearest leaf of the register tree of its own
# clock net, through buffers only, so that no clock gate comes between them
proc clock_leaves {block root} {
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                    incr registers
                } elseif {[string match BUF* [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            if {$registers} {
                lappend leaves $net
            }
        }
        set frontier $next
    }
    return $leaves
}

foreach {inst root} $macro_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach net [clock_leaves $block $root] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} continue
            lassign [$driver getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        set best $root
    }
    $pin connect $best
    puts [format "clock: %s on %s, %.1f um from its driver" [$inst getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

save_stage 4_1_cts
