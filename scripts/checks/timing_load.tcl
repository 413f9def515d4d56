# One level in sta at one corner, flat through the partitions that it holds

proc stop {words} {
    puts "$::check: $words"
    exit 1
}

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set top $::env(TIMING_TOP)
set partition sacc_channel
set partition_spef [expr {[info exists ::env(TIMING_PARTITION_SPEF)] ? $::env(TIMING_PARTITION_SPEF) : ""}]
# A partition timed by its Liberty view (the top as a level) instead of its
# netlist and SPEF (the top flat)
set partition_view [expr {[info exists ::env(TIMING_PARTITION_VIEW)] ? $::env(TIMING_PARTITION_VIEW) : ""}]

# Liberty of the corner
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set liberty [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C.lib}
} $corner]
set libraries [list $kit/lib/[lindex $liberty 0]]
foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    lappend libraries $sram/${memory}_[lindex $liberty 1]
}

lappend libraries {*}$partition_view
foreach file [list {*}$libraries {*}$::env(TIMING_NETLISTS) $::env(TIMING_SPEF) {*}$partition_spef $::env(TIMING_SDC)] {
    if {![file isfile $file]} {
        stop "missing file $file"
    }
}
foreach file $libraries {
    read_liberty $file
}

# netlists, with every partition instance linked to the partition's netlist
foreach file $::env(TIMING_NETLISTS) {
    read_verilog $file
}
link_design -no_black_boxes $top
set partitions {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $partition"] {
    lappend partitions [get_full_name $cell]
}
if {$partition_spef ne "" && ![llength $partitions]} {
    stop "$top holds no instance of $partition to take its SPEF"
}
if {$partition_spef eq "" && $partition_view eq "" && [llength $partitions]} {
    stop "$top holds $partition, but neither its SPEF nor its view was given"
}
if {$partition_spef ne "" && $partition_view ne ""} {
    stop "both a SPEF and a view were given for $partition"
}
set flat [expr {$partition_spef ne ""}]

# parasitics, the partition's once per instance
read_spef $::env(TIMING_SPEF)
if {$flat} {
    foreach instance $partitions {
        read_spef -path $instance $partition_spef
    }
}

# Only floating outputs (dummy clock loads, unread SRAM ports) may stay
# without parasitics. Any other driver means that a SPEF missed its net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || $line eq ""} continue
    set name [string trim $line]
    if {[set pin [get_pins -quiet $name]] ne ""} {
        set nets [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        # a port's net carries the port's name
        set nets [get_nets -quiet $name]
    } else {
        stop "unparsed line from report_parasitic_annotation: $line"
    }
    if {$nets ni {"" NULL} && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    stop "[llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# constraints of the mode, with the built tree
# The SDC is read after the SPEF, as sign-off reads it, because
# at_mean_arrival picks its reference register from the arrivals that it
# sees then. Read before, the channel's shift mode took a core register as
# reference instead of an ADC-domain one, and output hold moved by 0.5 ns.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Crossings inside the partitions
# The top's SDC was written for the partition's timing view, which hides
# the channel's own crossings between its ADC clock and clk_core. Flat, they
# get the channel SDC's exception, a bound of one core cycle without clock
# latency and no hold check.
set core [get_clocks -quiet clk_core]
if {$flat && $core ne ""} {
    set cycle [get_property $core period]
    foreach clock [get_clocks -quiet adc_clk*] {
        set_max_delay $cycle -ignore_clock_latency -from $clock -to $core
        set_max_delay $cycle -ignore_clock_latency -from $core -to $clock
        set_false_path -hold -from $clock -to $core
        set_false_path -hold -from $core -to $clock
    }
}

# Two-cycle path from the readout's row settings inside the partitions, as
# the channel's func SDC gives it
if {$mode eq "func" && $flat} {
    foreach partition $partitions {
        set row_settings [get_cells -quiet "$partition/u_readout/shift* $partition/u_readout/empty_row*"]
        set scaled_registers [get_cells -quiet "$partition/u_readout/even_scaled* $partition/u_readout/odd_scaled*"]
        # Without them the paths keep one cycle, which only adds misses.
        if {[llength $row_settings] == 0 || [llength $scaled_registers] == 0} {
            puts "$::check: $partition has no readout row settings, so no two-cycle path"
            continue
        }
        set_multicycle_path 2 -setup -from $row_settings -to $scaled_registers
        set_multicycle_path 1 -hold -from $row_settings -to $scaled_registers
    }
}

puts "$::check: $top $mode $corner, [llength $partitions] partitions [join $partitions { }][expr {$partition_view ne "" ? " by their view [file tail $partition_view]" : ""}]"
foreach spef [list $::env(TIMING_SPEF) {*}$partition_spef] {
    set note [file rootname $spef].rc
    if {[file isfile $note]} {
        set stream [open $note]
        puts "$::check: [file tail $spef] [string trim [read $stream]]"
        close $stream
    } else {
        puts "$::check: parasitics from $spef"
    }
}
