# Repair on extracted wires, then fill
# Global route's estimate reads up to twice the wire capacitance that
# extraction finds on nets that climb the west strip, so paths that met
# setup there missed it by up to 1.8 ns once routed. Setup and hold are
# therefore repaired once more here, on the extracted wires at sign-off's
# scaling, and the router then routes only the nets of the cells that
# changed. This runs in the routing session, because a new session cannot
# read the routed wires back (DRT-1010 on the jogs at off-grid SRAM pins).

# Extraction at sign-off's scaling: capacitance times 1.12 slow, 0.89 fast.
# extract_parasitics drops the router's patch wires from the database that it
# reads (Min_Area faults in the GDS of run R3), so it runs in a second
# OpenROAD on a copy, and only the SPEF comes back.
set ::extract_script [file join [file dirname [file normalize [info script]]] channel_extract.tcl]
proc read_extraction {label} {
    set copy $::env(RESULTS_DIR)/5_2_route_$label.odb
    write_db $copy
    set ::env(EXTRACT_DB) $copy
    set ::env(EXTRACT_PREFIX) $::env(RESULTS_DIR)/5_2_route_$label
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::extract_script \
        >& $::env(LOG_DIR)/5_2_route_extract_$label.log
    file delete $copy
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(EXTRACT_PREFIX)_$corner.spef
    }
}

proc report_slack {label} {
    foreach corner {slow fast} {
        utl::info FLW 970 [format "%s %s: setup %.3f ns (TNS %.3f), hold %.3f ns" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]]
    }
}

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
read_extraction routed
report_slack extracted

# One round: repair on the extracted wires, then legalize and route only
# the changed cells' nets again
proc repair_round {} {
    # cells before repair, to find the ones that it adds or resizes
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    # Slew and capacitance first: a 485 um north-band net of run R6 read
    # 2.62 ns of slew at sign-off, past the limit of 2.507 ns.
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    # Buffer removal merges nets, which the incremental global route cannot
    # follow (GRT-0013 in run R6), and it would take out the strip buffers.
    repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin 0.05 -verbose

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        }
    }
    utl::info FLW 971 "[dict size $changed] cells added or resized"

    # Only the changed cells move in legalization.
    set held {}
    foreach inst [$block getInsts] {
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

    # The nets on changed cells lose their wires and are routed again.
    set nets {}
    dict for {name inst} $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 972 "[dict size $nets] nets routed again"
    global_route -end_incremental
    detailed_route {*}$::all_args
}

# The repair sees estimates on the nets that it changes, so the first round
# of run R6 came out at -0.179 ns against its own +0.080 ns. Rounds go on
# on fresh extraction while setup, hold, slew or capacitance is missed,
# three at most.
proc missed {} {
    return [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
        || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
}
for {set round 1} {$round <= 3} {incr round} {
    if {![missed]} break
    repair_round
    read_extraction round$round
    report_slack "round $round"
    utl::info FLW 977 "round $round: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Diodes for the rerouted nets. The stage fails on any net still over the
# antenna rules, since this is the last route.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$::all_args
}
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    utl::error FLW 973 "$antenna_nets nets break the antenna rules after the last route"
}

# Fill after routing and diodes
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
