# Netlist of one level's database, for the sta checks, which read the
# parasitics of the level's sign-off run

set database $::env(VIEWS_ODB)
set out $::env(VIEWS_OUT)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {![file isfile $database]} {
    puts "timing_views: missing file $database"
    exit 1
}
file mkdir [file dirname $out]
file delete $out.v

# Liberty only sets the units that estimation and extraction need.
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $database
set block [ord::get_db_block]

# netlist without fill and decap
# It is written afresh rather than taken from the flow's 6_final.v, so that
# it always matches the database that was named.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out.v

puts "timing_views: [$block getName] from $database, netlist $out.v"
