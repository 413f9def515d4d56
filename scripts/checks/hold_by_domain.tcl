# Worst hold slack and failing hold endpoints by capturing clock, for one level, mode and corner

set check hold_by_domain
source [file join [file dirname [info script]] timing_load.tcl]

set rows {}
set failures {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst ""
    foreach path [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set failing {}
    foreach path [find_timing_paths -path_delay min -to [get_clocks $clock] -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} {
            dict set failing [get_full_name [get_property $path endpoint]] 1
        }
    }
    set count [dict size $failing]
    set shown none
    if {$worst ne ""} {
        set shown [format %.3f $worst]
    }
    lappend rows [list [expr {[info exists ::env(TIMING_LEVEL_NAME)] ? $::env(TIMING_LEVEL_NAME) : $top}] $mode $corner $clock $shown $count]
    if {$count} {
        lappend failures "$mode $corner $clock hold $shown ns at $count endpoints"
    }
}
if {![llength $rows]} {
    stop "$mode has no clock"
}

set stream [open $::env(TIMING_CSV) a]
foreach row $rows {
    puts $stream [join $row ,]
}
close $stream

foreach failure $failures {
    puts "$check: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "$check: $top $mode $corner PASS"
