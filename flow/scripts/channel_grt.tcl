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

# Wire RC for repair at global route
# Sign-off's slow corner takes the extracted capacitance times 1.12. In run
# R5a extraction read 1.11 times this stage's estimate over all nets, but
# 1.30 times on nets over 80 fF and 1.46 times on the strip nets, which
# carry the readout's paths. The slow corner is therefore repaired on the
# kit's layer capacitance times 1.6, and the fast corner, where short nets
# set hold and read less once extracted, on 0.9 times.
proc scale_layer_rc {corner capacitance resistance} {
    rename ::set_layer_rc ::kit_set_layer_rc
    proc ::set_layer_rc {args} [string map [list CORNER $corner CAP $capacitance RES $resistance] {
        if {[dict exists $args -layer]} {
            dict set args -capacitance [expr {[dict get $args -capacitance] * CAP}]
            dict set args -resistance [expr {[dict get $args -resistance] * RES}]
            ::kit_set_layer_rc {*}$args -corner CORNER
        }
    }]
    source $::env(PLATFORM_DIR)/setRC.tcl
    rename ::set_layer_rc ""
    rename ::kit_set_layer_rc ::set_layer_rc
}
foreach {corner capacitance resistance} {slow 1.6 1.1 fast 0.9 1.0} {
    scale_layer_rc $corner $capacitance $resistance
}
report_layer_rc -corner slow
report_layer_rc -corner fast

# Setup is repaired with some margin here. Hold keeps the tree's margin of
# 0.05 ns, because the routing session repairs it again on the extracted
# wires (channel_route_repair.tcl). Up to release 1.1 it had 0.1 ns here,
# which added 45 of the channel's 250 hold cells in the first build with
# spares.
set ::env(SETUP_SLACK_MARGIN) 0.1
set ::env(HOLD_SLACK_MARGIN) 0.05

# Split strip nets
# A net driven from the strip with loads in two bands was still routed
# from one band straight over the SRAMs to the other, so each band's loads
# get a buffer of their own in the strip at that band's height. A net driven
# from a band keeps the loads of that band, and its loads in other bands get
# the strip buffers: one pin in the strip does not keep the router from
# crossing an SRAM row to reach the others, which timing repair's fanout
# buffers in the lane bands did in the first build of the frozen RTL.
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
    set driver_band ""
    set groups {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set band 0
        foreach row $rows {
            if {$y >= [lindex $row 1] - $edge} { incr band }
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver_x $x
            set driver_band $band
            continue
        }
        if {$x < $column_x0 + $margin} continue
        dict lappend groups $band [list $iterm $y]
    }
    if {$driver_x eq ""} continue
    if {$driver_x >= $column_x0} {
        if {$driver_x < $column_x0 + $margin} continue
        dict unset groups $driver_band
        if {[dict size $groups] < 1} continue
    } elseif {[dict size $groups] < 2} {
        continue
    }

    set master [[ord::get_db] findMaster [expr {[$net getSigType] eq "CLOCK" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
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
