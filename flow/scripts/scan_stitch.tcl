# Scan chains stitched by location after global placement. Each chain holds
# one clock domain and runs up the west half of its column and down the east
# half, so that both ends sit by the south pins. A synchronizer's second
# stage always follows its first, so no chain ends on a first stage.

set block [ord::get_db_block]

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# The port behind a clock pin, through buffers, clock gates and the
# functional side of clock muxes.
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_* { set pin CLK }
            sg13g2_mux2_* { set pin A0 }
            sg13g2_buf_* - sg13g2_inv_* { set pin A }
            default { return "" }
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# The net inside an input port's buffer, if buffer_ports put one there.
proc inner_input {bterm} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

proc centre {inst axis} {
    set box [$inst getBBox]
    return [expr {$axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
}

proc by {axis direction flops} {
    set keyed [lmap inst $flops {list [centre $inst $axis] $inst}]
    return [lmap pair [lsort -integer -index 0 {*}$direction $keyed] {lindex $pair 1}]
}

# flops by clock root
set domains {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [string match sg13g2_slgcp_* [$master getName]]} {
        continue
    }
    if {![string match sg13g2_sdf* [$master getName]]} {
        utl::error FLW 920 "[$inst getName] ([$master getName]) is no scan flop"
    }
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set chains {}
dict for {root ports} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $root]} {
        utl::error FLW 921 "no flop is clocked from $root"
    }
    set flops [dict get $domains $root]
    dict unset domains $root

    # second stages travel with their first
    set followers {}
    foreach inst $flops {
        if {[string match *stage1* [$inst getName]]} {
            foreach load [[[$inst findITerm Q] getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D"} {
                    dict lappend followers $inst [$load getInst]
                }
            }
        }
    }
    set held [concat {*}[dict values $followers]]
    set flops [by x {} [lmap inst $flops {if {$inst in $held} continue; set inst}]]

    set count [llength $ports]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set column [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $column] / 2}]
        set order [concat [by y {} [lrange $column 0 [expr {$half - 1}]]] [by y -decreasing [lrange $column $half end]]]
        set stitched {}
        foreach inst $order {
            lappend stitched $inst
            if {[dict exists $followers $inst]} {
                lappend stitched {*}[dict get $followers $inst]
            }
        }
        dict set chains [lindex $ports $chain] $stitched
    }
}
if {[dict size $domains]} {
    utl::error FLW 922 "flops clocked from [dict keys $domains] belong to no scan chain"
}

# A port buffer beside the pin, between the nets given
proc port_buffer {bterm name input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# stitch
set scan_enable [inner_input [$block findBTerm scan_en]]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {port flops} $chains {
    if {[llength $flops] > $::env(SCAN_MAX_LENGTH)} {
        utl::error FLW 923 "chain $port holds [llength $flops] flops, over $::env(SCAN_MAX_LENGTH)"
    } elseif {[llength $flops] > $::env(SCAN_PLANNED_LENGTH)} {
        utl::warn FLW 924 "chain $port holds [llength $flops] flops, over the planned $::env(SCAN_PLANNED_LENGTH)"
    }
    set input_port [$block findBTerm "scan_in\[$port\]"]
    set previous [inner_input $input_port]
    if {$previous eq [$input_port getNet]} {
        # An input that the RTL leaves unread got no port buffer either.
        set inner [odb::dbNet_create $block "scan_in_buffer_${port}_net"]
        port_buffer $input_port "scan_in_buffer_$port" $previous $inner
        set previous $inner
    }
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [net_of [$inst findITerm Q]]
    }

    # The last Q takes the port over from the tie cell that the RTL left there.
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set sink [[$driver getInst] findITerm A]
        set constant [$sink getNet]
        $sink disconnect
        $sink connect $previous
    } else {
        # Port buffering skipped this port while a tie drove it, and sign-off
        # wants a buffer at every port that switches, so one goes in here.
        set constant [$bterm getNet]
        set output [odb::dbNet_create $block "scan_out_buffer_${port}_net"]
        $bterm connect $output
        port_buffer $bterm "scan_out_buffer_$port" $previous $output
    }
    if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
        set tie [[lindex [$constant getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $constant
    }
    puts $report "scan_in\[$port\] [llength $flops] flops [[lindex $flops 0] getName] ... [[lindex $flops end] getName]"
}
close $report
