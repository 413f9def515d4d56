# Shared tie cells after global placement. The floorplan's repair_tie_fanout
# gives every tied pin a tie cell of its own, and most of them serve the
# SRAMs' unused BIST, mask and data pins. Here the loads of each kind are
# grouped by position, up to 8 a group (the Liberty fanout limit), and one
# tie cell serves each group. Nothing later in the flow repairs ties again.
#
# A group holds loads within 30 um (x plus y) of its first load, so its
# loads lie within 60 um of each other. The SRAMs' tie-low pins stand about
# 3 um apart along the pin edge, and 8 of them fit in 25 um.

set block [ord::get_db_block]
set radius [ord::microns_to_dbu 30]
set group_size 8

proc tie_summary {} {
    set counts {sg13g2_tielo 0 sg13g2_tiehi 0}
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[dict exists $counts [$master getName]]} {
            dict incr counts [$master getName]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return [format "%d tielo and %d tiehi, %.0f um2" [dict get $counts sg13g2_tielo] [dict get $counts sg13g2_tiehi] $area]
}

# Loads free to share
# Ties of spare cells, ties marked dont_touch, ties that drive a port and the
# revision ties of the register block stay as they are. Only a tie with one
# load takes part, so each group's tie cell is its own.
set loads {}
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {$kind ni {sg13g2_tielo sg13g2_tiehi}} continue
    set name [$inst getName]
    if {[$inst isDoNotTouch] || [string match spare_* $name] || [string match u_csr/*revision* $name]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set sinks [lmap iterm [$net getITerms] {if {$iterm eq $output} continue; set iterm}]
    if {[llength $sinks] != 1} continue
    set box [[lindex $sinks 0] getBBox]
    dict lappend loads $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [lindex $sinks 0] $inst]
}
set free [tcl::mathop::+ {*}[lmap {kind members} $loads {llength $members}]]
utl::info FLW 985 "tie cells before sharing: [tie_summary], $free free to share"

# Macro outlines, less a micron so that a pin on the edge lies outside
set ::macro_boxes {}
set margin [ord::microns_to_dbu 1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
}

proc crosses_macro {x0 y0 x1 y1} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
            return 1
        }
    }
    return 0
}

# Group from west to east: each group starts at the westmost free load and
# takes the nearest free loads within the radius, where the box from the
# first load to a candidate crosses no macro.
set removed 0
set longest 0
dict for {kind members} $loads {
    set pending [lsort -integer -index 0 $members]
    while {[llength $pending]} {
        lassign [lindex $pending 0] seed_x seed_y
        set candidates {}
        foreach load $pending {
            lassign $load x y
            if {$x - $seed_x > $radius} break
            set distance [expr {$x - $seed_x + abs($y - $seed_y)}]
            if {$distance > $radius || [crosses_macro $seed_x $seed_y $x $y]} continue
            lappend candidates [list $distance $load]
        }
        set group [lmap pair [lrange [lsort -integer -index 0 $candidates] 0 [expr {$group_size - 1}]] {lindex $pair 1}]
        set pending [lmap load $pending {if {$load in $group} continue; set load}]

        # The first load's tie serves the group from the loads' centre, a lone
        # load's tie too, since global placement can leave a tie far from a
        # crowded SRAM pin edge. At an SRAM the centre lies on the pin edge,
        # and the legalizer moves the tie out of the keep-out there.
        set kept [lindex $group 0 3]
        set master [$kept getMaster]
        set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        $kept setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]

        set shared [[$kept getFirstOutput] getNet]
        foreach load $group {
            lassign $load x y iterm inst
            set longest [expr {max($longest, abs($x - $centre_x) + abs($y - $centre_y))}]
            if {$inst eq $kept} continue
            set net [$iterm getNet]
            $iterm disconnect
            $iterm connect $shared
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}

utl::info FLW 986 [format "tie cells after sharing: %s, %d removed, farthest load %.1f um from its group's centre" \
    [tie_summary] $removed [ord::dbu_to_microns $longest]]
