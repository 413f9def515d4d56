# Worst setup and hold slack of the paths that start at a level's input
# ports and of those that end at its output ports, by port group, for one
# mode at one corner. The slack is what is left inside the block of the
# budget that the SDC's port delays leave it.

set check port_budgets
source [file join [file dirname [info script]] timing_load.tcl]

# port groups, first match wins
set groups {
    adc    {adc*_data* adc*_ovr*}
    row    {row_*}
    tile   {tile_*}
    spec   {spec_*}
    synth  {synth_*}
    reg    {reg_*}
    scan   {scan_in* scan_out*}
    test   {test_mode scan_en}
    resets {*_rst_n}
    clocks {*clk*}
    other  {*}
}
# Groups whose ports may have no timed path: static test controls held by
# case analysis, resets bounded by set_max_delay alone, and clock pins that
# are no clock in this mode (the ADC and cfg_clk pins in shift).
set untimed {test resets clocks}
# Ports that the sign-off configuration allows to be unread inputs or
# constant outputs have no path either.
set allowed [expr {[info exists ::env(TIMING_UNTIMED_PORTS)] ? $::env(TIMING_UNTIMED_PORTS) : ""}]

proc worst {side direction ports} {
    set found ""
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths -path_delay $side $option $ports -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack ne "" && ($found eq "" || $slack < $found)} {
            set found $slack
        }
    }
    return $found
}

set rows {}
set failures {}
# clock ports are no data ports
set seen {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend seen [get_name $source]
    }
}
foreach {group patterns} $groups {
    foreach direction {input output} {
        set ports {}
        foreach pattern $patterns {
            foreach port [get_ports -quiet $pattern] {
                if {[get_property $port direction] eq $direction && [get_name $port] ni $seen} {
                    lappend ports $port
                    lappend seen [get_name $port]
                }
            }
        }
        if {![llength $ports]} continue
        set figures {}
        foreach side {max min} {
            set slack [worst $side $direction $ports]
            lappend figures [if {$slack eq ""} {list unconstrained} {format %.3f $slack}]
        }
        lappend rows [list $top $mode $corner $group $direction [llength $ports] {*}$figures]
        if {$group ni $untimed} {
            set bare {}
            foreach port $ports {
                if {[get_name $port] ni $allowed && [worst max $direction $port] eq ""} {
                    lappend bare [get_name $port]
                }
            }
            if {[llength $bare]} {
                lappend failures "[llength $bare] of the $group ${direction}s have no timed path, such as [lindex $bare 0]"
            }
        }
    }
}
if {![llength $rows]} {
    stop "$top has no port in any group"
}
set stream [open $::env(TIMING_CSV) a]
foreach row $rows {
    puts $stream [join $row ,]
}
close $stream
foreach failure $failures {
    puts "$check: FAIL $mode $corner: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "$check: $top $mode $corner, [llength $rows] port groups"
