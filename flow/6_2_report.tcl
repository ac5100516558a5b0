# Final timing report of one mode at one corner

source flow/common.tcl
read_def $::env(FLOW_DIR)/6_final.def
set mode $::env(REPORT_MODE)
set corner $::env(VIEW_CORNER)
set sdc $::env([string toupper $mode]_SDC)
set reports $::env(FLOW_DIR)/reports

# Time another clock grade of the constraints when asked, into reports of its own
if {[info exists ::env(CORE_GRADE)] && $::env(CORE_GRADE) ne ""} {
    set ::core_grade $::env(CORE_GRADE)
    set corner $corner.$::env(CORE_GRADE)ghz
}
set block [ord::get_db_block]

# Read the parasitics that sign-off extracts before the constraints, since the
# port budgets count from the mean clock arrival that the constraints measure as
# they are read, and again after them, as sign-off does. Read the other way
# round, the budgets counted from arrivals without wires, and the slow corner's
# port paths read 9 ps better than sign-off's.
read_spef $::env(FINAL_SPEF)

# Read the mode's constraints as sign-off reads them: tree built, scan inputs held by the mode.
# The markers around the read let the flow check find its warnings in the log.
set ::clock_tree_built 1
puts "sdc: reading $sdc"
read_sdc $sdc
puts "sdc: read $sdc"
read_spef $::env(FINAL_SPEF)
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 1 > $reports/6_final_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/6_final_${mode}_${corner}_hold.txt

# List the endpoints that no constraint reaches. The timer lists inputs that
# drive nothing among them, so those are counted apart.
set listing $reports/6_final_${mode}_${corner}_unconstrained.txt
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
set out [open $reports/6_final_${mode}_${corner}.txt w]
puts $out [format "setup %s WNS %.1f ps, TNS %.1f ps" $corner [worst_slack -max] [total_negative_slack -max]]
puts $out [format "hold %s WNS %.1f ps, TNS %.1f ps" $corner [worst_slack -min] [total_negative_slack -min]]
puts $out "unconstrained endpoints [llength $unconstrained]"
foreach name [lrange $unconstrained 0 19] {
    puts $out "  $name"
}
puts $out "unloaded inputs [llength $unloaded]"

# Report the setup slack of the paths that revision B0 changes, against which
# the flow keeps B0_MARGIN in hand
if {$mode eq "func"} {
    lassign [b0_paths] from to
    set path [find_timing_paths -from $from -to $to -path_delay max]
    puts $out [format "b0 paths %s setup WNS %.1f ps, %d start and %d end pins" $corner [get_property $path slack] [llength $from] [llength $to]]
}
close $out
