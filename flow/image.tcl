# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Short names of the macros, from their instance names, whose brackets
# the database may keep escaped
set macro_names {
    {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_(\w+)\.u_macro$} {"bank \1" "\2"}
    {u_update_log\.u_(\w+)\.u_macro$} {"log" "\1"}
    {u_walk_cache\.g_macro\\?\[(\d+)\\?\]\.u_sram\.u_macro$} {"\1"}
}
set walk_cache_pattern {u_walk_cache\.}

# Microns a pixel, and the label size in points
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {double([$die dx]) / $microns / $::env(IMAGE_WIDTH)}]
set size [expr {max(8, round($::env(IMAGE_WIDTH) / 90.0))}]
set line [expr {1.3 * $size * $scale}]

# Center of a box in microns
proc center {box} {
    global microns
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}

# Write lines of text centered on a point
proc label {point lines color} {
    global size line
    lassign $point x y
    set top [expr {$y + ([llength $lines] - 1) * $line / 2.0}]
    foreach text $lines {
        add_label -position [list $x $top] -anchor center -color $color -size $size $text
        set top [expr {$top - $line}]
    }
}

# Label the macros, the fill-buffer fence and the keep-out
proc draw_labels {} {
    global block macro_names walk_cache_pattern microns line
    set walk_cache_top 0
    set walk_cache_x {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        foreach {pattern lines} $macro_names {
            if {[regexp $pattern $name]} {
                label [center [$inst getBBox]] [regsub "^.*$pattern" $name $lines] black
                break
            }
        }
        if {[regexp $walk_cache_pattern $name]} {
            set box [$inst getBBox]
            set walk_cache_top [expr {max($walk_cache_top, [$box yMax])}]
            lappend walk_cache_x [$box xMin] [$box xMax]
        }
    }
    if {$walk_cache_x ne {}} {
        set x [expr {([tcl::mathfunc::min {*}$walk_cache_x] + [tcl::mathfunc::max {*}$walk_cache_x]) / 2.0 / $microns}]
        label [list $x [expr {$walk_cache_top / double($microns) + $line}]] {"walk cache"} yellow
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            label [center $box] [list [string map {_ " "} [$region getName]]] white
        }
    }
    foreach blockage [$block getBlockages] {
        label [center [$blockage getBBox]] {"keep-out"} white
    }
}

# Draw the cells, macros, fence and keep-out without wires, supply straps,
# fill and taps, which would hide the placement
proc draw {} {
    draw_labels
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::fit
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}

# Labels need the viewer, so the picture is drawn in it without a display
gui::show draw false
