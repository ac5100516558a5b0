# Clock tree

source flow/common.tcl
open_stage 3_place
read_constraints
restrict_cells
set_layers
set block [ord::get_db_block]

# Price clock wires as M5, where the tree is routed, not at the platform's mean
set_wire_rc -clock -layer M5

# Build one tree over the registers and the SRAM clock pins. SRAM pins hung on
# register leaves after the tree made those leaves up to 65 ps late; as sinks of
# the tree they are balanced with the registers of their branch.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)

# Size up each clock gate whose branch starts far from it. The ICGx1 of the
# clock_gate wrapper drove 23 um of wire into the root buffer of bank 0's read
# registers, and that branch came about 30 ps after the mean.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set reach [expr {$::env(CTS_GATE_REACH) * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set far 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far > $reach} {
        $inst swapMaster $gate_master
        puts [format "clock: gate %s drives %.1f um, sized to %s" [$inst getName] [expr {$far / double([$block getDbUnitsPerMicron])}] $::env(CTS_GATE_CELL)]
    }
}

# Balance the tree again, also around the sized gates, whose branches otherwise
# come early: a fill-buffer gate sized so came 12 ps before the rest of the tree
if {[info commands clock_balance_hook] ne ""} {
    clock_balance_hook
}
detailed_placement

# Keep room on the clock leaves of the fill buffer's own flops for the flops that
# revision B0 adds, and size up a leaf that would break the slew or skew bound with them
source flow/clock_room.tcl
unset_timing_derate
set design_in [open $::env(FLOW_DIR)/reports/4_cts_design_in.txt w]
set arguments [list $::env(B0_FLOPS) $::env(B0_FLOP_CELL) $::env(CLOCK_SLEW_MAX) $::env(CLOCK_SKEW_MAX)]
foreach row [judge_leaves {*}$arguments] {
    lassign $row leaf master
    set larger [lindex $::env(CTS_BUFFERS) [expr {[lsearch $::env(CTS_BUFFERS) $master] + 1}]]
    if {[lindex $row end] eq "FAIL" && $larger ne ""} {
        [$block findInst $leaf] swapMaster [[ord::get_db] findMaster $larger]
        puts $design_in "sized $leaf from $master to $larger"
    }
}
foreach row [judge_leaves {*}$arguments] {
    puts $design_in [format "leaf %s %s sinks %d fill-buffer %d slew %.1f arrival %.1f with %d more %.1f %.1f spare %d %s" \
        {*}[lrange $row 0 5] $::env(B0_FLOPS) {*}[lrange $row 6 end]]
}
close $design_in
detailed_placement

# Report the net and leaf driver of each SRAM clock pin
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    puts "clock: [$inst getName] on [$net getName], driven by [expr {$driver eq "" ? "a port" : [$driver getName]}]"
}

save_stage 4_1_cts
