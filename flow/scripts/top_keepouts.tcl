# Top keep-outs and the row arbiter's fence
set block [ord::get_db_block]
set keepout $::env(MACRO_KEEPOUT)
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc box_um {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# ring around every partition and SRAM
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    lassign [box_um $inst] x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
    if {[$master getName] eq "sacc_channel"} {
        lappend partitions [list $x0 $y0 $x1 $y1]
    } else {
        lappend srams [list $x0 $y0 $x1 $y1]
    }
}
set partitions [lsort -real -index 0 $partitions]
set srams [lsort -real -index 0 $srams]
set strip_y1 [expr {[lindex $partitions 0 1] - $keepout}]

# Channels between partitions: the partitions block every routing layer, so
# logic placed in a channel only stretches nets from the top strip. Only the
# north end stays open, for the ADC port buffers, which sit between the die
# edge pins and the partitions' north pins.
set pocket $::env(CHANNEL_POCKET)
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    create_blockage -region [list [lindex $west 2] $strip_y1 [lindex $east 0] [expr {$core_y1 - $pocket}]]
}

# Row arbiter anchor: during global placement its output registers stand in
# a block right above the row_ pins, so that they and the port buffers stay
# at the pins and the long wires come before them, where the path from the
# channel select has the whole cycle. A fence round the whole arbiter would
# be simpler, but the global placer counts every partition into a region's
# fixed area and diverges.
set row_height 3.78

# instances in rows of a given count from the first row up, centred on x;
# FIRM until global placement is done
proc anchor {insts columns centre first_row} {
    set block [ord::get_db_block]
    set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
    set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
    set site 0.48
    set row_height 3.78
    set orients {}
    foreach row [$block getRows] {
        dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set width [ord::dbu_to_microns [[[lindex $insts 0] getMaster] getWidth]]
    set x0 [expr {$core_x0 + round(($centre - $columns * $width / 2 - $core_x0) / $site) * $site}]
    set index 0
    foreach inst $insts {
        set y [ord::microns_to_dbu [expr {$core_y0 + ($first_row + $index / $columns) * $row_height}]]
        if {![dict exists $orients $y]} {
            utl::error FLW 953 "no row at [ord::dbu_to_microns $y] um for [$inst getName]"
        }
        $inst setOrient [dict get $orients $y]
        $inst setLocation [ord::microns_to_dbu [expr {$x0 + ($index % $columns) * $width}]] $y
        $inst setPlacementStatus FIRM
        incr index
    }
    return [format "%.1f %.1f um" $x0 [expr {$core_y0 + $first_row * $row_height}]]
}

# output registers, ordered by their pins
set outputs {}
foreach bterm [$block getBTerms] {
    if {![string match row_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set box [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match u_row_arbiter/* [[$iterm getInst] getName]]} {
            lappend outputs [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [$iterm getInst]]
        }
    }
}
if {[llength $outputs] == 0} {
    utl::error FLW 950 "no row arbiter register drives a row_ port"
}
set outputs [lsort -real -index 0 $outputs]
set centre [expr {([lindex $outputs 0 0] + [lindex $outputs end 0]) / 2}]
set first_row [expr {int(ceil($::env(PORT_BAND) / $row_height))}]
set where [anchor [lmap pair $outputs {lindex $pair 1}] $::env(ANCHOR_COLUMNS) $centre $first_row]
utl::info FLW 951 "[llength $outputs] row arbiter output registers anchored from $where"
