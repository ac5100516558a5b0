# Layout session setup

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Time the slow corner for setup and the fast one for hold; the macros have one view for both.
# A timing view is written in a session that holds its own corner alone, since
# the model of one corner otherwise takes delays from the other.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_VIEWS)] {
        read_liberty -corner $corner $lib
    }
}

# Open a saved stage, or the synthesized netlist
proc open_stage {name} {
    if {$name eq "netlist"} {
        read_verilog $::env(SYNTH_NETLIST)
        link_design $::env(TOP)
    } else {
        read_db $::env(FLOW_DIR)/$name.odb
    }
}

# Time the functional mode with the scan enable free, so that shift paths are repaired too.
# A session of the fast corner alone holds slews to what keeps the slow corner
# within its limits, which it cannot see.
proc read_constraints {} {
    set ::scan_enable_free 1
    read_sdc $::env(FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "fast"} {
        set_max_transition $::env(FAST_SLEW_MAX) [current_design]
    }
    tighten_b0_paths
}

# Read the constraints again once the wires are estimated or extracted. The port
# budgets count from the mean clock arrival that the constraints measure as they
# are read, and read before the wires they counted from arrivals without them.
proc reread_constraints {} {
    read_sdc $::env(FUNC_SDC)
    tighten_b0_paths
}

# Repair the paths from the fill-buffer entries into the banks, the staging
# state and the tracker with B0_MARGIN more slack than the rest. Revision B0
# adds its flags to the staging write-enable term on these paths with the clock
# tree frozen. The bound is the core period less that margin, timed with the
# clock latencies and uncertainty as the period is.
proc b0_paths {} {
    set from [get_pins -quiet -of_objects [get_cells -quiet $::env(FILL_BUFFER_ENTRIES)] -filter "is_register_clock"]
    set to {}
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        foreach pattern $::env(STAGING_WRITE_TARGETS) {
            if {[string match $pattern $name]} {
                lappend to $pin
                break
            }
        }
    }
    foreach pattern $::env(STAGING_WRITE_TARGETS) {
        lappend to {*}[get_pins -quiet $pattern/ENA]
    }
    return [list $from $to]
}

proc tighten_b0_paths {} {
    if {![info exists ::env(B0_MARGIN)] || $::env(B0_MARGIN) == 0} {
        return
    }
    lassign [b0_paths] from to
    if {![llength $from] || ![llength $to]} {
        error "b0 margin: no fill-buffer entry registers or staging write targets match"
    }
    if {[llength $to] < 1000} {
        error "b0 margin: only [llength $to] staging write targets match"
    }
    set period [get_property [get_clocks clk] period]
    set_max_delay [expr {$period - $::env(B0_MARGIN)}] -from $from -to $to
}

# Keep the cells that synthesis kept out, and the weak ones, away from repair
proc restrict_cells {} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Routing layers for signals and clocks
proc set_layers {} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Save a stage
proc save_stage {name} {
    write_db $::env(FLOW_DIR)/$name.odb
    puts "stage: saved $name"
}

# Load the settings of the router itself
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
