# Clock tree report

source flow/common.tcl
open_stage $::env(CHECK_STAGE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the derates off, so that every arrival is the slow corner's nominal one
unset_timing_derate

# Read the final parasitics, or extract the routed wires and read them back
if {$::env(CHECK_SPEF) ne ""} {
    puts "clock: parasitics from $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
} else {
    set spef $::env(CHECK_DIR)/$::env(CHECK_STAGE).spef
    puts "clock: parasitics extracted from the routed wires of $::env(CHECK_STAGE) into $spef"
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Arrival range at a set of clock pins, in ps
proc arrival_range {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    return [list [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
}

# Report insertion and skew at the flops and SRAM clock pins of each clock
set failed 0
set bound $::env(CLOCK_SKEW_MAX)
foreach clock {clk pclk} {
    set sinks [all_registers -clock $clock -clock_pins]
    set srams {}
    set flops {}
    foreach pin $sinks {
        if {[get_property $pin name] eq "clk"} {
            lappend srams $pin
        } else {
            lappend flops $pin
        }
    }
    if {[llength $sinks] == 0} {
        puts "clock: FAIL $clock reaches no register"
        set failed 1
        continue
    }
    lassign [arrival_range $sinks] low mean high
    set skew [expr {$high - $low}]
    set verdict [expr {$skew > $bound ? "FAIL" : "pass"}]
    if {$skew > $bound} {
        set failed 1
    }
    puts [format "clock: %-4s %5d sinks  insertion %.1f to %.1f ps, mean %.1f  skew %.1f ps (bound %s)  %s" \
        $clock [llength $sinks] $low $high $mean $skew $bound $verdict]
    lassign [arrival_range $flops] low mean high
    puts [format "clock: %-4s %5d flops  insertion %.1f to %.1f ps, mean %.1f  skew %.1f ps" \
        $clock [llength $flops] $low $high $mean [expr {$high - $low}]]
    if {[llength $srams]} {
        lassign [arrival_range $srams] low mean high
        puts [format "clock: %-4s %5d SRAMs  insertion %.1f to %.1f ps, mean %.1f  skew %.1f ps" \
            $clock [llength $srams] $low $high $mean [expr {$high - $low}]]
    }
}

# Show the earliest and latest sink of each clock
report_clock_latency -corner slow

if {$failed} {
    puts "clock: FAIL"
    exit 1
}
puts "clock: PASS"
