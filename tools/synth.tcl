# Synthesis of tlb_stage

# Settings from the make include
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)
file mkdir $out

# Read the cells, LVT first, and the macro views last
set_thread_count $threads
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Keep out flops without a scan twin, latches, scan flops and clock gates, so
# that every register maps to DFFHQN and the layout can swap it for SDFH
set_dont_use $::env(SYNTH_DONT_USE)

# Read the design
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)

# Keep the units apart for counting, with logic optimised across their borders
set_keep_hierarchy -all -across

# Keep registers by name so that the RTL checks and the equivalence check pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# List the synchronizers, whose first stages stay out of the scan chains, with
# the separator that the flat netlist gives their flops
set list [open $out/synchronizers.txt w]
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_SYNCHRONIZER)"] {
    puts $list [string map {/ .} [get_full_name $cell]]
}
close $list

# Keep every clock gate, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Gate the clock of each large register set that shares an enable, with the
# gate cell of the clock_gate wrapper
if {$::env(SYNTH_GATING_MIN_BITS) > 0} {
    unset_dont_use $::env(SYNTH_GATING_CELL)
    set_clock_gating -cells $::env(SYNTH_GATING_CELL) -min_bits $::env(SYNTH_GATING_MIN_BITS) -not_behind_gates
}

# Build the netlist
synthesize -stages $out/stages

# Write the results
write_netlist -flat -paths $::env(SYNTH_NETLIST)
write_register_record $out/registers.txt
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_cell_usage > $out/units.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
