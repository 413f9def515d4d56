# Channel keep-outs: a ring around each bank, the gap between the lanes'
# backs, and the west routing strip

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set keepout $::env(MACRO_KEEPOUT)
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        dict set banks [$inst getName] $inst
    }
}

# keep-outs around every bank
dict for {name inst} $banks {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[ord::dbu_to_microns [$box xMin]] - $keepout}] [expr {[ord::dbu_to_microns [$box yMin]] - $keepout}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $keepout}] [expr {[ord::dbu_to_microns [$box yMax]] + $keepout}]]
}

# no cells between the two lanes' backs
set upper [[dict get $banks u_lane_even/u_bank1/u_macro] getBBox]
set lower [[dict get $banks u_lane_odd/u_bank0/u_macro] getBBox]
create_blockage -region [list [ord::dbu_to_microns [$lower xMin]] [ord::dbu_to_microns [$lower yMax]] \
    [ord::dbu_to_microns [$upper xMax]] [ord::dbu_to_microns [$upper yMin]]]

# The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so every signal
# between the north and south bands climbs the west strip. The global placer
# keeps out of it, and repair buffers may still land there.
set column_y0 [expr {[ord::dbu_to_microns [[[dict get $banks u_lane_odd/u_bank1/u_macro] getBBox] yMin]] - $keepout}]
set column_y1 [expr {[ord::dbu_to_microns [[[dict get $banks u_lane_even/u_bank0/u_macro] getBBox] yMax]] + $keepout}]
set column_x0 [ord::dbu_to_microns [[[dict get $banks u_lane_odd/u_bank1/u_macro] getBBox] xMin]]
create_blockage -soft -region [list $core_x0 $column_y0 [expr {$column_x0 - $keepout}] $column_y1]
