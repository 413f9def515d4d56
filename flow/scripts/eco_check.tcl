# Metal-only ECO against its start database
read_db $::env(ECO_FINAL)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start [[$start_db getChip] getBlock]
set failures 0

proc finding {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

proc examples {names} {
    if {[llength $names] == 0} {
        return ""
    }
    return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

# Cells by name, master, place and orientation
set removed {}
set resized {}
set moved {}
foreach inst [$start getInsts] {
    set name [$inst getName]
    set other [$block findInst $name]
    if {$other eq "NULL"} {
        lappend removed $name
        continue
    }
    if {[[$inst getMaster] getName] ne [[$other getMaster] getName]} {
        lappend resized $name
    }
    if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
        lappend moved $name
    }
}
set added {}
foreach inst [$block getInsts] {
    if {[$start findInst [$inst getName]] eq "NULL"} {
        lappend added [$inst getName]
    }
}
puts "cells: [llength [$start getInsts]] at the start, [llength [$block getInsts]] after the ECO"
finding [expr {[llength $added] == 0}] "[llength $added] cells added[examples $added]"
finding [expr {[llength $removed] == 0}] "[llength $removed] cells removed[examples $removed]"
finding [expr {[llength $resized] == 0}] "[llength $resized] cells resized[examples $resized]"
finding [expr {[llength $moved] == 0}] "[llength $moved] cells moved[examples $moved]"

# The router's last count
set violations ""
if {[file readable $::env(ECO_ROUTE_LOG)]} {
    set stream [open $::env(ECO_ROUTE_LOG)]
    foreach line [split [read $stream] "\n"] {
        regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> violations
    }
    close $stream
}
if {$violations eq ""} {
    finding 0 "no violation count of the router in $::env(ECO_ROUTE_LOG)"
} else {
    finding [expr {$violations == 0}] "$violations router violations"
}

# Open nets and antennas on the final wires
set routed [design_is_routed -verbose]
finding $routed [expr {$routed ? "every net routed" : "nets left unrouted"}]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
finding [expr {$antenna_nets == 0}] "$antenna_nets antenna nets"

if {$failures > 0} {
    utl::error FLW 1140 "$failures checks of the ECO failed"
}
