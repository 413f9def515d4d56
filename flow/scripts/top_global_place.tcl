# After global placement: scan chains by location, the ADC port buffers
# taken out, and the anchored cells of the row arbiter and the corner turn
# released to the legalizer.
source [file join [file dirname [info script]] scan_stitch.tcl]

# Each ADC pin stands 20 um above the partition pin that it feeds, and a
# register sits beside that pin inside the partition. The flow's port
# buffers only drew these nets into the channels and across the narrow gap
# above the partitions, which overflowed there. They are taken out through
# odb, since remove_buffers stops here on the placer's parasitics (EST-0104).
set adc_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match adc* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        set buffer [$iterm getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
        set output [[$buffer findITerm X] getNet]
        set loads [lmap load [$output getITerms] {expr {[$load getInst] eq $buffer ? [continue] : $load}}]
        odb::dbInst_destroy $buffer
        foreach load $loads {
            $load disconnect
            $load connect $port_net
        }
        odb::dbNet_destroy $output
        incr adc_buffers
    }
}
utl::info FLW 959 "$adc_buffers ADC port buffers removed"

set released {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] ne "FIRM"} continue
    $inst setPlacementStatus PLACED
    dict incr released [lindex [split [$inst getName] /] 0]
}
foreach unit {u_row_arbiter u_corner_turn} {
    if {![dict exists $released $unit]} {
        utl::error FLW 952 "no anchored cell of $unit found"
    }
}
utl::info FLW 958 "anchored cells released: $released"
