# Macros, keep-out and channels

source flow/common.tcl
open_stage 2_1_floorplan
source $::env(FLOW_DIR)/floorplan/floorplan.tcl
source $::env(FLOW_DIR)/floorplan/macros.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master, and the log pair by name
set found(staging) {}
set found(walk_cache) {}
set found(log) {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {$master eq $::env(WALK_CACHE_MACRO)} {
        lappend found(walk_cache) $inst
    } elseif {$master eq $::env(STAGING_MACRO) && [string match $::env(LOG_MACROS) [$inst getName]]} {
        lappend found(log) $inst
    } elseif {$master eq $::env(STAGING_MACRO)} {
        lappend found(staging) $inst
    } else {
        error "macros: [$inst getName] of $master has no place in the plan"
    }
}

# Place each role's macros, in name order, at its slots
foreach role {staging walk_cache log} {
    set names [lsort -dictionary [lmap inst $found($role) {$inst getName}]]
    set insts [lmap name $names {$block findInst $name}]
    if {[llength $insts] != [llength $macro_places($role)]} {
        error "macros: [llength $insts] $role macros for [llength $macro_places($role)] places"
    }
    foreach inst $insts slot $macro_places($role) {
        lassign $slot x y orient
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts "macros: $role [$inst getName] $orient at ($x, $y)"
    }
}

# Take the rows out of the keep-out and its halo
lassign [lmap v $keepout_halo {expr {round($v * $dbu)}}] kx1 ky1 kx2 ky2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ky1 || [$box yMin] >= $ky2 || [$box xMax] <= $kx1 || [$box xMin] >= $kx2} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west [expr {($kx1 - $x1) / $width}]
    if {$west > 0} {
        odb::dbRow_create $block ${name}_west $site $x1 $y $orient HORIZONTAL $west $width
    }
    set start [expr {$x1 + int(ceil(double($kx2 - $x1) / $width)) * $width}]
    set east [expr {($x2 - $start) / $width}]
    if {$east > 0} {
        odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $east $width
    }
}

# Block placement and every routing layer over the keep-out and its halo
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $kx1 $ky1 $kx2 $ky2
    }
}
puts "macros: keep-out $keepout, blocked with its halo $keepout_halo on every layer"

# Thin out placement in the macro channels and between the staging rows. The
# blockages are soft, since the taps placed later must stand inside them.
foreach box $channel_blockages {
    lassign $box x1 y1 x2 y2 density
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $density
    $blockage setSoft
}
puts "macros: [llength $channel_blockages] partial blockages in the channels"

# Draw the fill buffer into the room between the staging rows
set fill_buffer {}
foreach inst [$block getInsts] {
    if {[string match $::env(FILL_BUFFER_CELLS) [$inst getName]]} {
        lappend fill_buffer $inst
    }
}
if {[llength $fill_buffer]} {
    lassign [lmap v $b0_region {expr {round($v * $dbu)}}] bx1 by1 bx2 by2
    set region [odb::dbRegion_create $block fill_buffer]
    odb::dbBox_create $region $bx1 $by1 $bx2 $by2
    set group [odb::dbGroup_create $region fill_buffer]
    foreach inst $fill_buffer {
        $group addInst $inst
    }
    puts "macros: [llength $fill_buffer] fill buffer cells in $b0_region"
} else {
    puts "macros: no cell matches $::env(FILL_BUFFER_CELLS)"
}

save_stage 2_2_macros
