# Fill and final checks

source flow/common.tcl
open_stage 5_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set checks [open $::env(FLOW_DIR)/reports/6_final_checks.txt w]

# Fill every gap in the rows, around the taps
filler_placement $::env(FILL_CELLS)

# Join the supply pins of the fill and of every other cell
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Check the placement and count the row sites that no cell covers
if {[catch {check_placement -verbose -report_file_name $::env(FLOW_DIR)/reports/6_final_placement.rpt} result]} {
    puts $checks "placement faulty: $result"
} else {
    puts $checks "placement legal"
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $checks [format "rows area %.3f um2, cells area %.3f um2, unfilled %.3f um2" $row_area $cell_area [expr {$row_area - $cell_area}]]

# Hold each macro to the manufacturing grid, the core and the keep-out, and against the other macros
source $::env(FLOW_DIR)/floorplan/floorplan.tcl
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
lassign [lmap v $keepout_halo {expr {round($v * $dbu)}}] kx1 ky1 kx2 ky2
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        puts $checks "macro $name off the manufacturing grid at ($x, $y)"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts $checks "macro $name outside the core"
        incr illegal
    }
    if {[$box xMax] > $kx1 && [$box xMin] < $kx2 && [$box yMax] > $ky1 && [$box yMin] < $ky2} {
        puts $checks "macro $name in the keep-out"
        incr illegal
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts $checks "macro $name is [$inst getPlacementStatus], not fixed"
        incr illegal
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set obox [$other getBBox]
        if {[$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] && [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
            puts $checks "macro $name overlaps [$other getName]"
            incr illegal
        }
    }
}
puts $checks "macros [llength $macros], illegal $illegal"

# Count supply pins left on no net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$loose < 20} {
                puts $checks "supply pin [$inst getName]/[[$iterm getMTerm] getName] on no net"
            }
            incr loose
        }
    }
}
puts $checks "supply pins unconnected $loose"

# Check that each supply net is one connected grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(FLOW_DIR)/reports/6_final_grid_$net.rpt} result]} {
        puts $checks "power grid $net faulty: $result"
    } else {
        puts $checks "power grid $net connected"
    }
}

# Count signal nets without wires, and wiring faults on the routed metal
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        if {$unrouted < 20} {
            puts $checks "net [$net getName] has $pins pins and no wire"
        }
        incr unrouted
    }
}
puts $checks "unrouted nets $unrouted"
puts $checks "wiring faults [check_wiring]"

# Check the routed layout against the design rules again, after the fill
drt::check_drc -output_file $::env(FLOW_DIR)/reports/6_final_drc.rpt
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    set violations 0
} else {
    set violations [$category getMarkerCount]
}
puts $checks "router violations $violations"
close $checks

# Drop the soft channel blockages, which other DEF readers refuse beside a density
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

save_stage 6_final
write_def $::env(FLOW_DIR)/6_final.def

# Write the netlist without the cells that hold no logic
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(FLOW_DIR)/6_final.v
