# Channel global routing capacity
# Every net between bands climbs the west strip, whose vertical tracks ran
# out at the stock derating (Metal2 0.65, Metal4 0.15) with 1,000 gcells
# over the SRAMs still in overflow after 90 rounds. A derating of 0.3 on
# the lower layers and 0.05 on Metal4 and Metal5 gives the strip about 40%
# more vertical tracks.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Split strip nets
# A net driven from the strip with loads in two bands was still routed
# from one band straight over the SRAMs to the other, so each band's loads
# get a buffer of their own in the strip at that band's height.
set block [ord::get_db_block]
set rows {}
set column_x0 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        set box [$inst getBBox]
        lappend column_x0 [$box xMin]
        lappend rows [list [$box yMin] [$box yMax]]
    }
}
set column_x0 [tcl::mathfunc::min {*}$column_x0]
set rows [lsort -integer -index 0 $rows]
set column_y0 [lindex $rows 0 0]
set column_y1 [lindex $rows end 1]
set strip_x [expr {([[$block getCoreArea] xMin] + $column_x0) / 2}]
set margin [ord::microns_to_dbu 60]
set edge [ord::microns_to_dbu 5]

set count 0
set index 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver_x ""
    set groups {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver_x $x
            continue
        }
        if {$x < $column_x0 + $margin} continue
        set band 0
        foreach row $rows {
            if {$y >= [lindex $row 1] - $edge} { incr band }
        }
        dict lappend groups $band [list $iterm $y]
    }
    if {$driver_x eq "" || $driver_x >= $column_x0 || [dict size $groups] < 2} continue

    set master [[ord::get_db] findMaster [expr {[$net getSigType] eq "CLOCK" ? "sg13g2_buf_8" : "sg13g2_buf_2"}]]
    dict for {band members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        while {[$block findInst "strip_split_$index"] ne "NULL" || [$block findNet "strip_split_${index}_net"] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master strip_split_$index]
        set output [odb::dbNet_create $block strip_split_${index}_net]
        $output setSigType [$net getSigType]
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {$strip_x - [$master getWidth] / 2}] \
            [expr {min(max($mean, $column_y0 + $margin), $column_y1 - $margin)}]
        $buffer setPlacementStatus PLACED
        incr count
    }
}
global_connect
detailed_placement
utl::info FLW 960 "$count strip split buffers inserted"
