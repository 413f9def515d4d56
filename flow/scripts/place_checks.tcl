# Placement checks of one level in one mode: constraints that match nothing,
# unconstrained endpoints, illegal cells or macros, unconnected supplies. Any
# finding fails the run, after all have been printed.

set mode $::env(CHECK_MODE)
set findings {}

read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints as written
utl::teeStringBegin
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    lappend findings "sdc: $message"
}
foreach line [split [utl::teeStringEnd] "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend findings "sdc: $line"
    }
}

# An input without a delay must be bounded by an exception or reach no
# timed endpoint, and an endpoint that check_setup lists must have no
# constrained path at all, not just none from a clock.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
proc object_named {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        return $pin
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] eq $name} {
            return $port
        }
    }
    error "check_setup names $name, which is no pin or port"
}
proc unbounded {port} {
    foreach path [find_timing_paths -from [object_named $port] -to $::endpoints -unconstrained -path_delay max -group_path_count 100] {
        if {[$path is_unconstrained]} {
            return 1
        }
    }
    return 0
}
proc untimed {endpoint} {
    return [expr {[llength [find_timing_paths -to [object_named $endpoint] -path_delay max]] == 0}]
}

# A spare flop takes no clock and sits on no chain, so its pins are
# unclocked and its endpoints untimed by design. Those two findings are set
# aside for spare cells alone; any other finding at a spare still counts.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne "" ? $::env(SPARE_PREFIX) : "spare_"}]
set spare_items 0
set spare_cells {}

utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
set kind ""
foreach line [split [utl::teeStringEnd] "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
        continue
    }
    set item [string trim $line]
    if {$item eq ""} {
        continue
    }
    if {[regexp {^(unclocked register|unconstrained endpoint)} $kind] && [string match "${spare_prefix}*/*" $item]} {
        incr spare_items
        dict set spare_cells [lindex [split $item /] 0] 1
        continue
    }
    if {[string match "input port*missing set_input_delay" $kind] && ![unbounded $item]} {
        continue
    }
    if {[string match "unconstrained endpoint*" $kind] && ![untimed $item]} {
        continue
    }
    lappend findings "$kind: $item"
}

if {$mode eq "func"} {
    set block [ord::get_db_block]

    # legal cells
    if {[catch {check_placement -verbose} message]} {
        lappend findings "placement: $message"
    }

    # legal macros: fixed, on the grid, inside the die, apart
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set macros [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set inst
    }]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend findings "macro: [$inst getName] is not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend findings "macro: [$inst getName] is off the manufacturing grid"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend findings "macro: [$inst getName] leaves the die"
        }
        foreach other $macros {
            set far [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
                lappend findings "macro: [$inst getName] overlaps [$other getName]"
            }
        }
    }

    # supplies: every supply pin on its net, each net one grid
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend findings "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            utl::teeStringBegin
            set failed [catch {check_power_grid -net [$net getName]} message]
            foreach line [split [utl::teeStringEnd] "\n"] {
                if {[regexp {WARNING|ERROR} $line]} {
                    lappend findings "supply: $line"
                }
            }
            if {$failed} {
                lappend findings "supply: [$net getName]: $message"
            }
        }
    }

    # figures
    estimate_parasitics -placement
    set report [open $::env(REPORTS_DIR)/place_figures.rpt w]
    set cells 0
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            incr cells
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts $report "cells $cells"
    puts $report "cell_area_um2 [format %.0f [expr {double($area) / $dbu / $dbu}]]"
    foreach corner $::env(CORNERS) {
        puts $report "wns_${corner}_ns [format %.3f [sta::worst_slack -corner $corner -max]]"
        puts $report "tns_${corner}_ns [format %.3f [sta::total_negative_slack -corner $corner -max]]"
    }
    close $report
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
    write_def $::env(RESULTS_DIR)/3_place.def
}

puts "place checks set aside $spare_items unclocked pins and untimed endpoints of [dict size $spare_cells] spare cells in $mode"
foreach finding $findings {
    puts "FAIL $mode $finding"
}
if {[llength $findings]} {
    exit 1
}
puts "place checks passed in $mode"
