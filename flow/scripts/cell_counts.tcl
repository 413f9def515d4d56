# Cell counts of a synthesized level: all cells, and logic cells without
# buffers and ties, as the sign-off size check counts them
read_db $::env(SYNTH_DB)
set counts [dict create all 0 buffers 0 ties 0 macros 0 flops 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts all
    if {[$master getType] eq "BLOCK"} {
        dict incr counts macros
        continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch -glob $name {
        sg13g2_buf_* { dict incr counts buffers }
        sg13g2_tie* { dict incr counts ties }
        sg13g2_*df* { dict incr counts flops }
    }
}
set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $::env(SYNTH_REPORT) w]
foreach line [list \
        "synth_cells [dict get $counts all]" \
        "logic_cells $logic" \
        "buffers [dict get $counts buffers]" \
        "ties [dict get $counts ties]" \
        "flops [dict get $counts flops]" \
        "macros [dict get $counts macros]" \
        "cell_area_um2 [format %.0f $area]"] {
    puts $line
    puts $report $line
}
close $report
