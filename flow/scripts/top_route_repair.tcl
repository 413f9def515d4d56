# Hold repair on extracted wires, in the routing session
# Before routing, hold is repaired on estimated wires with a small margin
# (HOLD_SLACK_MARGIN). Here the routed nets are extracted at sign-off's
# scaling and func hold is repaired again where it is still short, with
# ROUTE_HOLD_MARGIN. Setup, slew and capacitance are repaired only if the
# extraction shows a miss. The router then routes only the nets of the cells
# that changed. This runs in the routing session, as the channel's repair
# does, and takes the channel's extraction script.
#
# Shift is not repaired here: its SDC cannot be read over func's, since
# OpenSTA can neither replace nor unset an input delay with a reference pin,
# and a new session on the routed database could not route the changed nets
# again (a trial on release 1.0 stayed at over 700 router violations). Shift
# hold keeps the repair after the tree, and the sign-off run judges it.

set ::extract_script [file join [file dirname [file normalize [info script]]] channel_extract.tcl]

# Extraction at sign-off's scaling, on a copy: extract_parasitics drops the
# router's patch wires from the database that it reads.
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
        utl::info FLW 990 [format "%s %s: setup %.3f ns (TNS %.3f), hold %.3f ns" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]]
    }
    utl::info FLW 994 "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

proc missed {} {
    return [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
        || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
}

# One round: repair, legalize the changed cells alone, and route again only
# the nets on them
proc repair_round {} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    }
    # Buffer removal merges nets, which the incremental global route cannot
    # follow (GRT-0013 in the channel's run R6).
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -skip_buffer_removal -verbose
    }
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        }
    }
    utl::info FLW 991 "[dict size $changed] cells added or resized"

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
    utl::info FLW 992 "[dict size $nets] nets routed again"
    global_route -end_incremental
    detailed_route {*}$::all_args
}

set ::clock_tree_built 1
read_extraction routed

# The first round sees estimates on the nets that it changes, so rounds go
# on with fresh extraction while anything is missed, three at most.
read_sdc $::env(PROJECT_SDC)
report_slack "func extracted"
for {set round 1} {$round <= 3} {incr round} {
    if {![missed]} break
    repair_round
    read_extraction func_round$round
    report_slack "func round $round"
}
if {[missed]} {
    utl::warn FLW 993 "func timing is still missed on extracted wires after three rounds"
}

# Diodes for the rerouted nets
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$::all_args
}
