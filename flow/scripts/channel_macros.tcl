# Channel SRAM column: the four row-buffer banks on the east side, pins facing
# their lane's band, with the west strip kept for vertical routing

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set site 0.48
set row 3.78

# banks by master and instance path
set master_name RM_IHPSG13_2P_512x32_c2_bm_bist
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
        dict set banks [$inst getName] $inst
    }
}
set column {
    u_lane_odd/u_bank1/u_macro  MX
    u_lane_odd/u_bank0/u_macro  R0
    u_lane_even/u_bank1/u_macro MX
    u_lane_even/u_bank0/u_macro R0
}
if {[lsort [dict keys $banks]] ne [lsort [dict keys $column]]} {
    utl::error FLW 910 "expected the banks [dict keys $column], found [dict keys $banks]"
}
set master [[ord::get_db] findMaster $master_name]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# The column is flush with the east core edge. Each lane's two banks face
# each other across its band, and the two lanes stand back to back. Offsets
# are snapped to sites and rows.
set x [expr {$core_x0 + floor(($core_x1 - $width - $core_x0) / $site) * $site}]
set y [expr {$core_y0 + ceil($::env(SOUTH_BAND_HEIGHT) / $row) * $row}]
set gaps [list $::env(LANE_BAND_HEIGHT) $::env(SRAM_BACK_GAP) $::env(LANE_BAND_HEIGHT) 0]
foreach {name orientation} $column gap $gaps {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [dict get $banks $name] setPlacementStatus FIRM
    set y [expr {$core_y0 + ceil(($y + $height + $gap - $core_y0) / $row) * $row}]
}
