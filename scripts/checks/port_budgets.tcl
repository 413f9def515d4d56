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
    other  {*}
}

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
puts "$check: $top $mode $corner, [llength $rows] port groups"
