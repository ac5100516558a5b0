# Timing repair behind the clock tree

source flow/common.tcl
open_stage 4_1_cts
set ::clock_tree_built 1
read_constraints
restrict_cells
set_layers
set_wire_rc -clock -layer M5

# Measure the tree
estimate_parasitics -placement
reread_constraints
set report $::env(FLOW_DIR)/reports/4_cts.txt
report_clock_skew -setup > $::env(FLOW_DIR)/reports/4_cts_skew.txt
report_clock_skew -hold >> $::env(FLOW_DIR)/reports/4_cts_skew.txt
report_clock_min_period >> $::env(FLOW_DIR)/reports/4_cts_skew.txt

# Measure the arrival at each clock's register and SRAM clock pins, and how far
# the registers on port paths lie from that mean, from which port budgets count
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin arrival_max_rise]
    }
    return $values
}
set inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|pclk|rst_n|presetn|scan_en|scan_in.*)$} [get_full_name $port]]} {
        lappend inputs $port
    }
}
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    lappend port_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
        lappend port_pins $pin
    }
}
set port_pins [lsort -unique $port_pins]
set tree [open $::env(FLOW_DIR)/reports/4_cts_tree.txt w]
foreach clock {clk pclk} {
    set values [arrivals [all_registers -clock $clock -edge_triggered -clock_pins]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $tree [format "clock %s: %d register and SRAM clock pins, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock [llength $values] $low $high $mean [expr {$high - $low}]]
    set ports {}
    foreach pin $port_pins {
        if {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
            lappend ports $pin
        }
    }
    set far 0.0
    foreach value [arrivals $ports] {
        set far [expr {max($far, abs($value - $mean))}]
    }
    puts $tree [format "clock %s: %d registers on port paths, at most %.1f ps from the mean" $clock [llength $ports] $far]
}
close $tree

# Repair setup, then hold, at the slow corner of this session
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Record the repaired timing with the tree propagated
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 1 > $::env(FLOW_DIR)/reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(FLOW_DIR)/reports/4_cts_hold.txt
set out [open $report w]
puts $out "Clock tree, propagated clocks"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "hold WNS %.1f ps, TNS %.1f ps (slow corner)" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $out

save_stage 4_2_cts
