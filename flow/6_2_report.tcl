# Final timing report of one mode

source flow/common.tcl
open_stage 6_final
set mode $::env(REPORT_MODE)
set sdc $::env([string toupper $mode]_SDC)
set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]

# Read the mode's constraints as sign-off reads them: tree built, scan inputs held by the mode.
# The markers around the read let the flow check find its warnings in the log.
set ::clock_tree_built 1
puts "sdc: reading $sdc"
read_sdc $sdc
puts "sdc: read $sdc"
source $::env(PLATFORM_DIR)/setRC.tcl
set_layers

# Time both corners on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -corner slow -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 1 > $reports/6_final_${mode}_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $reports/6_final_${mode}_hold.txt

# List the endpoints that no constraint reaches. The timer lists inputs that
# drive nothing among them, so those are counted apart.
set listing $reports/6_final_${mode}_unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $listing
set unconstrained {}
set unloaded {}
set in [open $listing]
foreach line [split [read $in] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [$block findBTerm $name]
    set loads -1
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
        set net [$port getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    }
    if {$loads == 0} {
        lappend unloaded $name
    } else {
        lappend unconstrained $name
    }
}
close $in

# Write the figures that the flow check reads
set out [open $reports/6_final_${mode}.txt w]
puts $out "Final design, mode $mode, extracted wires, propagated clocks"
foreach corner {slow fast} {
    puts $out [format "setup %s WNS %.1f ps, TNS %.1f ps" $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
    puts $out [format "hold %s WNS %.1f ps, TNS %.1f ps" $corner [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $out "unconstrained endpoints [llength $unconstrained]"
foreach name [lrange $unconstrained 0 19] {
    puts $out "  $name"
}
puts $out "unloaded inputs [llength $unloaded]"
close $out
