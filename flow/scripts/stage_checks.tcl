# Timing of one stage's database in one mode: slack at each corner, clock
# arrivals of the ADC-domain and core registers, hold buffers and cell area,
# written to REPORTS_DIR/STAGE_MODE.rpt. With CHECK_SETUP_FLOOR set, a setup
# slack below it at any corner fails the run after the figures are written.

set mode $::env(CHECK_MODE)
set stage [file rootname $::env(CHECK_DB)]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the stage
switch $::env(CHECK_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing {
        global_route -start_incremental
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    spef { read_spef $::env(RESULTS_DIR)/6_final.spef }
    default { error "unknown parasitics $::env(CHECK_PARASITICS)" }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures {}

# slack by corner
foreach corner $::env(CORNERS) {
    foreach {kind side} {setup max hold min} {
        dict set figures ${kind}_wns_${corner}_ns [format %.3f [sta::worst_slack -corner $corner -$side]]
        dict set figures ${kind}_tns_${corner}_ns [format %.3f [sta::total_negative_slack -corner $corner -$side]]
    }
}

# registers behind the ADC clock mux, through buffers and clock gates
set adc_registers {}
set pending [list [[[$block findInst u_adc_clock_mux/u_cell] findITerm X] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set adc_registers [$inst getName] 1
        }
    }
}

# latest rising clock arrival at each register clock pin, by corner
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set inst [[[sta::sta_to_db_pin $pin] getInst] getName]
    set group [expr {[dict exists $adc_registers $inst] ? "adc" : "core"}]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set latest {}
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} {
            set time [sta::time_sta_ui [$path arrival]]
            if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} { dict set latest $corner $time }
        }
    }
    $paths finish
    dict for {corner time} $latest { dict lappend arrivals $corner,$group $time }
}
foreach corner $::env(CORNERS) {
    foreach group {adc core} {
        if {![dict exists $arrivals $corner,$group]} continue
        set times [dict get $arrivals $corner,$group]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set figures clock_${group}_${corner}_registers [llength $times]
        dict set figures clock_${group}_${corner}_min_ns [format %.3f [tcl::mathfunc::min {*}$times]]
        dict set figures clock_${group}_${corner}_max_ns [format %.3f [tcl::mathfunc::max {*}$times]]
        dict set figures clock_${group}_${corner}_mean_ns [format %.3f $mean]
    }
}

# cells, area and hold buffers
set cells 0
set area 0
set hold_cells 0
set hold_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match hold* [lindex [split [$inst getName] /] end]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $size}]
    }
}
dict set figures cells $cells
dict set figures cell_area_um2 [format %.0f $area]
dict set figures hold_buffers $hold_cells
dict set figures hold_buffer_area_um2 [format %.0f $hold_area]

set report [open $::env(REPORTS_DIR)/${stage}_$mode.rpt w]
dict for {name value} $figures {
    puts "$stage $mode $name $value"
    puts $report "$name $value"
}
close $report
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew}

if {[info exists ::env(CHECK_SETUP_FLOOR)]} {
    foreach corner $::env(CORNERS) {
        if {[dict get $figures setup_wns_${corner}_ns] < $::env(CHECK_SETUP_FLOOR)} {
            puts "FAIL $stage $mode setup slack [dict get $figures setup_wns_${corner}_ns] ns at $corner, under $::env(CHECK_SETUP_FLOOR)"
            exit 1
        }
    }
}
