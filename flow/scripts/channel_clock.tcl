# Band roots of clk_core
# No clock wire can cross the SRAM column, so every band's clk_core sinks
# hang on a root buffer in the west strip at the band's height, and the tree
# builder balances the roots against each other up the strip. The ADC clock
# mux's test input is left for its own branch after the tree.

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
set strip_x [expr {([[$block getCoreArea] xMin] + [tcl::mathfunc::min {*}$column_x0]) / 2}]

# An SRAM pin on a row's top edge belongs to the band above.
proc band_of {y rows} {
    set band 0
    foreach row $rows {
        if {$y >= [lindex $row 1] - [ord::microns_to_dbu 5]} { incr band }
    }
    return $band
}

# sinks by band
set clock_net [[$block findBTerm clk_core] getNet]
set mux_input [[$block findInst u_adc_clock_mux/u_cell] findITerm A1]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || $iterm eq $mux_input} continue
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend sinks [band_of $y $rows] [list $iterm $y]
}

# one root a band, at the mean height of its sinks
set master [[ord::get_db] findMaster sg13g2_buf_8]
dict for {band members} $sinks {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set root [odb::dbInst_create $block $master clk_core_band$band]
    set net [odb::dbNet_create $block clk_core_band${band}_net]
    $net setSigType CLOCK
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$root findITerm A] connect $clock_net
    [$root findITerm X] connect $net
    $root setLocation [expr {$strip_x - [$master getWidth] / 2}] $mean
    $root setPlacementStatus PLACED
    utl::info FLW 950 "clk_core band $band: [llength $members] sinks on clk_core_band$band"
}
global_connect
