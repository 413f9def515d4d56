# Setup and hold of sacc_top flat across its partitions, for one mode at one corner

set check flat_timing
source [file join [file dirname [info script]] timing_load.tcl]

set out $::env(TIMING_OUT)
file mkdir $out
set report $out/${mode}_$corner.rpt
file delete $report
set failures {}

foreach {kind side} {setup max hold min} {
    set wns [sta::worst_slack -$side]
    set tns [sta::total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    puts [format "%s: %s %s %-5s WNS %8.3f ns  TNS %10.3f ns  %d failing endpoints" \
        $check $mode $corner $kind $wns $tns $failing]

    # worst paths, one endpoint each
    # Paths are taken after the slack figures, since those calls free them.
    set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        stop "$mode $corner has no $kind check"
    }
    set ranked {}
    foreach path $paths {
        lappend ranked [list [get_property $path slack] $path]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 4] {
        lassign $entry slack path
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        puts [format "    %8.3f ns  to   %s (%s)" $slack [get_full_name $end] [expr {$capture eq "" ? "-" : [get_name $capture]}]]
        puts [format "                 from %s (%s)" [get_full_name $start] [expr {$launch eq "" ? "-" : [get_name $launch]}]]
    }
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report

    if {$wns < 0} {
        lappend failures "$mode $corner $kind WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns at $failing endpoints"
    }
}

# unconstrained endpoints, counted but not judged
set unconstrained 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    incr unconstrained [expr {[llength $finding] - 1}]
}
puts "$check: $mode $corner $unconstrained unconstrained endpoints"
puts "$check: worst paths in full in $report"

foreach failure $failures {
    puts "$check: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "$check: $mode $corner PASS"
