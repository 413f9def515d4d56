# Timing and antenna ECO on the routed database
# Global-route parasitics read about 25% less wire capacitance than the
# extraction of the routed wires, so setup that met at global route misses
# after routing. Timing is repaired here against the extracted parasitics,
# and each pin that the router's antenna check named gets an
# sg13g2_antennanp beside its cell (the flow's own diode repair stopped
# with GRT-0229). Only the cells that change move.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# Extraction reaches timing only through a SPEF that is read back. The
# kit's rules are nominal, and sign-off times the slow corner with their
# capacitance times 1.12, so repair sees the same.
define_process_corner -ext_model_index 0 X
proc extract {factor} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    set spef $::env(RESULTS_DIR)/5_4_route_eco.spef
    write_spef $spef
    read_spef $spef
}

proc report_slack {label} {
    foreach corner $::env(CORNERS) {
        utl::info FLW 980 [format "%s %s setup %.3f ns (TNS %.3f), hold %.3f ns" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]]
    }
}

proc find_by_name {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ ""} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    utl::error FLW 972 "no [string tolower $kind] named $name"
}

# pins named by an antenna report
proc antenna_pins {report} {
    set pins {}
    set net ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst_name pin_name]} {
            if {$net eq ""} {
                utl::error FLW 970 "pin $inst_name/$pin_name comes before any net in $report"
            }
            dict set pins "$inst_name/$pin_name" [list $net $inst_name]
        }
    }
    close $channel
    return $pins
}

# cells as they stand, to find the ones that repair adds or resizes
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [[$inst getMaster] getName]
    }
    return $state
}

# Legalize the given cells with every other cell held in place
proc place_changed {changed} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            lappend held $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# signal nets of the given cells, less clocks and supplies
proc nets_of {changed} {
    set nets {}
    dict for {name inst} $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# The router does not take the routed wires back cleanly: with only the
# touched nets cleared it read about 175,000 shorts and min-area faults in
# the untouched ones (DRT-1010 first, on paths that start on an off-grid
# pin). So every signal wire is cleared and the whole channel is routed
# again on the updated guides, which costs one detailed route.
proc route_again {drc_report} {
    global_route -end_incremental
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

proc add_diodes {pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set added {}
    set index 0
    dict for {key entry} $pins {
        lassign $entry net_name inst_name
        set net [find_by_name Net $net_name]
        set inst [find_by_name Inst $inst_name]
        while {[$block findInst antenna_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master antenna_diode_$index]
        [$diode findITerm A] connect $net
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        dict set added [$diode getName] $diode
    }
    return $added
}

# timing against the routed wires
extract 1.12
report_slack before
set before [cell_state]
global_route -start_incremental
remove_fillers

# scan_en is held by case analysis in both modes' constraints, which left
# its loads without a buffer tree, so it is released for the slew repair.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        dict set changed $name $inst
    }
}
utl::info FLW 981 "[dict size $changed] cells added or resized by repair"

# diodes on the pins that the router's check named
set pins [antenna_pins $::env(ECO_ANTENNA_REPORT)]
set diodes [add_diodes $pins]
utl::info FLW 982 "[dict size $diodes] diodes for the pins in $::env(ECO_ANTENNA_REPORT)"
set changed [dict merge $changed $diodes]

place_changed $changed
set nets [nets_of $changed]
utl::info FLW 983 "[dict size $nets] nets on changed cells"
route_again $::env(REPORTS_DIR)/5_4_eco_drc.rpt

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
extract 1.0
report_slack after
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
