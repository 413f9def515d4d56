# Top keep-outs: a ring around every partition and SRAM
set keepout $::env(MACRO_KEEPOUT)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        create_blockage -region [list \
            [expr {[ord::dbu_to_microns [$box xMin]] - $keepout}] [expr {[ord::dbu_to_microns [$box yMin]] - $keepout}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $keepout}] [expr {[ord::dbu_to_microns [$box yMax]] + $keepout}]]
    }
}
