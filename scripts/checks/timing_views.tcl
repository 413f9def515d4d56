# Netlist and parasitics of one level's database, for the sta checks

set database $::env(VIEWS_ODB)
set out $::env(VIEWS_OUT)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {![file isfile $database]} {
    puts "timing_views: missing file $database"
    exit 1
}
file mkdir [file dirname $out]
foreach suffix {v spef rc} {
    file delete $out.$suffix
}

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

# parasitics
# The kit's rcx_patterns.rules hold a single model, so the flow's final
# report writes one 6_final.spef and no file per corner, and the slow and
# fast sessions both read that nominal extraction.
set stem [file rootname $database]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file isfile $stem.spef] && [file mtime $stem.spef] >= [file mtime $database]} {
    file link -symbolic $out.spef [file normalize $stem.spef]
    set source "the flow's [file tail $stem.spef] (OpenRCX, rcx_patterns.rules)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out.spef
    set source "extracted here from [file tail $database] (OpenRCX, rcx_patterns.rules)"
} elseif {$::env(VIEWS_PARASITICS) eq "estimated"} {
    # Development only: an unrouted database gets the wire estimate of
    # placement or global routing.
    source $kit/setRC.tcl
    set step placement
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            set step global_routing
            break
        }
    }
    estimate_parasitics -$step -spef_file $out.spef
    set source "ESTIMATED from $step of [file tail $database], not extracted"
} else {
    puts "timing_views: [file tail $database] has no detailed routing and no SPEF beside it"
    exit 1
}

set stream [open $out.rc w]
puts $stream $source
close $stream
puts "timing_views: [$block getName] from $database, parasitics $source"
