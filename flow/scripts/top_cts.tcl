# Leaf balance after the tree, then timing repair
# Behind each leaf of the H sit the partition's registers, at its clk_core
# pin plus the insertion delay of its timing view, and the top's registers
# under the local and gate taps. Every side is padded with delay cells to
# the latest of them at the slow corner, so that the leaves also agree with
# each other. The cfg_clk mux's test input is padded to the same latency,
# since in shift its registers are clk_core sinks.

source [file join [file dirname [info script]] top_wire_rc.tcl]
set block [ord::get_db_block]
set ::corner slow
set ::tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set ::pad_count 0
set_propagated_clock [all_clocks]

# insertion delay behind a partition's clk_core pin, from its slow view
proc view_insertion {} {
    foreach file $::env(SLOW_LIB_FILES) {
        if {![string match sacc_channel* [file tail $file]]} continue
        set stream [open $file]
        set text [read $stream]
        close $stream
        set start [string first {pin("clk_core")} $text]
        if {$start >= 0 && [regexp -start $start {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
            return $value
        }
        utl::error FLW 970 "$file gives no max_clock_tree_path for clk_core"
    }
    utl::error FLW 971 "no timing view of sacc_channel among SLOW_LIB_FILES"
}

# latest rising clock arrival at a pin, in ns
proc arrival {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set latest ""
    set paths [[lindex [[sta::find_pin $name] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner] && $corner eq $::corner} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
    }
    $paths finish
    if {$latest eq ""} {
        utl::error FLW 972 "no propagated clock reaches $name"
    }
    return $latest
}

# parasitics of new and moved nets, and arrivals brought up to date
proc refresh {} {
    estimate_parasitics -placement
    sta::worst_slack -max
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# register and macro clock pins below a net, through buffers, inverters,
# delay cells and clock gates
proc clock_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# clock gates below a net, through buffers, inverters and delay cells, and
# the register clock pins reached before any gate
proc clock_gates {net} {
    set gates {}
    set direct {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } elseif {[string match sg13g2_slgcp* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend gates $inst }
            } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
                lappend direct $iterm
            }
        }
    }
    return [list $gates $direct]
}

# one cell in front of a load pin, placed beside the pin and below the
# partitions, or above an SRAM's pin edge
proc pad {iterm master} {
    set block [ord::get_db_block]
    set name clock_pad_$::pad_count
    incr ::pad_count
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set driver [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $driver
    [$inst findITerm X] connect $net
    set box [$iterm getBBox]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set y [expr {[$box yMax] + [ord::microns_to_dbu 8]}]
    } else {
        set y [expr {max([[$block getCoreArea] yMin], min([$box yMin], [ord::microns_to_dbu $::strip_top]) - [ord::microns_to_dbu 8])}]
    }
    $inst setLocation [$box xMin] $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc unpad {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# Each side to be delayed: a label, the load pin that gets the pads and a
# script that measures it. Rounds add at most one cell to every side still
# short of the target, then time them all at once: first a buffer for the
# load, then delay cells, each the largest whose delay seen so far fits the
# gap. A cell that leaves the side further from the target than before is
# taken out again, and smaller ones follow.
proc balance_all {sides target} {
    set masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
    set guess {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_4 0.1}
    set state {}
    foreach side $sides {
        lassign $side label load measure
        dict set state $label [dict create load $load measure $measure head "" largest 0 added 0 done 0]
    }
    refresh
    dict for {label side} $state {
        dict set state $label before [eval [dict get $side measure]]
    }
    for {set round 0} {$round < 16} {incr round} {
        set trials {}
        dict for {label side} $state {
            if {[dict get $side done]} continue
            set now [eval [dict get $side measure]]
            set gap [expr {$target - $now}]
            if {$gap < $::tolerance} {
                dict set state $label done 1
                continue
            }
            if {[dict get $side head] eq ""} {
                dict set state $label head [pad [dict get $side load] [[ord::get_db] findMaster sg13g2_buf_8]]
                dict set state $label added [expr {[dict get $state $label added] + 1}]
                continue
            }
            set chosen ""
            foreach master [lrange $masters [dict get $side largest] end] {
                if {[dict get $guess $master] <= $gap + $::tolerance / 2} {
                    set chosen $master
                    break
                }
            }
            if {$chosen eq ""} {
                dict set state $label done 1
                continue
            }
            set cell [pad [[dict get $side head] findITerm A] [[ord::get_db] findMaster $chosen]]
            lappend trials [list $label $cell $chosen $now]
        }
        if {[llength $trials] == 0 && [llength [lmap {label side} $state {expr {[dict get $side done] ? [continue] : $label}}]] == 0} break
        refresh
        foreach trial $trials {
            lassign $trial label cell master before
            set after [eval [dict get $state $label measure]]
            dict set guess $master [expr {$after - $before}]
            utl::info FLW 976 [format "%s: %s adds %.3f ns" $label $master [expr {$after - $before}]]
            if {abs($target - $after) >= abs($target - $before)} {
                unpad $cell
                dict set state $label largest [expr {[lsearch $masters $master] + 1}]
                if {[dict get $state $label largest] >= [llength $masters]} {
                    dict set state $label done 1
                }
            } else {
                dict set state $label head $cell
                dict set state $label added [expr {[dict get $state $label added] + 1}]
            }
        }
    }
    refresh
    dict for {label side} $state {
        utl::info FLW 973 [format "%s: %.3f ns, target %.3f ns, %d cells added (%.3f ns before)" \
            $label [eval [dict get $side measure]] $target [dict get $side added] [dict get $side before]]
    }
}

# The tree builder gave the root of the small cfg_clk tree 16 loads in run
# TR2, against the kit's fanout limit of 8. A tree buffer over the limit
# gets twins on its input net, each taking up to eight of its loads in
# order of x, so that every load keeps the same depth.
set max_fanout 8
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
    }
    if {[llength $loads] <= $max_fanout} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set input [[$inst findITerm A] getNet]
    for {set group 1} {$group < $groups} {incr group} {
        set name [$inst getName]_split$group
        set twin [odb::dbInst_create $block [$inst getMaster] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$twin findITerm A] connect $input
        [$twin findITerm X] connect $net
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x 0
        set y 0
        foreach member $members {
            set iterm [lindex $member 1]
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            $iterm disconnect
            $iterm connect $net
        }
        $twin setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $twin setPlacementStatus PLACED
    }
    utl::info FLW 979 "[$inst getName] split into $groups buffers for [llength $loads] loads"
}
detailed_placement

set ::insertion [view_insertion]
set ::strip_top [ord::dbu_to_microns [[[$block findInst u_chan0] getBBox] yMin]]
utl::info FLW 974 "partition insertion delay from its view: $::insertion ns"

# sides of each leaf
set sides {}
set target 0.0
refresh
foreach index {0 1 2 3} {
    set tap [$block findInst clock_local_tap$index]
    if {$tap eq "NULL"} {
        utl::error FLW 975 "clock_local_tap$index is missing"
    }
    set ::top_sinks($index) [clock_sinks [[$tap findITerm X] getNet]]
    set ::partition_pin($index) [[$block findInst u_chan$index] findITerm clk_core]
    set top_side "mean_arrival \$::top_sinks($index)"
    set partition_side "expr {\[arrival \$::partition_pin($index)\] + \$::insertion}"
    lappend sides [list "leaf $index top registers" [$tap findITerm A] $top_side]
    # Each clock gate under the gate tap is a side of its own, padded at
    # its clock pin. In run TR5 the gate tap was one side, balanced by the
    # mean of all its registers: the corner turn's queue entries, 81 flops
    # of each queue spread over 1.4 mm, sat behind eight tree levels and
    # 0.6 ns later than the reorder slots that made up most of the mean,
    # which put the block-wide skew at 1.09 ns at sign-off.
    set gate_tap [$block findInst clock_gate_tap$index]
    if {$gate_tap ne "NULL"} {
        lassign [clock_gates [[$gate_tap findITerm X] getNet]] gates direct
        if {[llength $direct]} {
            utl::error FLW 969 "clock_gate_tap$index drives [llength $direct] registers outside a clock gate, such as [[[lindex $direct 0] getInst] getName]"
        }
        foreach gate $gates {
            set gate_name [$gate getName]
            set key [llength [array names ::gated_sinks]]
            set ::gated_sinks($key) [clock_sinks [[$gate findITerm GCLK] getNet]]
            if {![llength $::gated_sinks($key)]} {
                utl::error FLW 968 "clock gate $gate_name drives no register"
            }
            set gated_side "mean_arrival \$::gated_sinks($key)"
            lappend sides [list "leaf $index gate $gate_name" [$gate findITerm CLK] $gated_side]
            set target [expr {max($target, [eval $gated_side])}]
        }
    }
    lappend sides [list "leaf $index partition" [[$block findInst clock_partition_tap$index] findITerm A] $partition_side]
    set target [expr {max($target, [eval $top_side], [eval $partition_side])}]
}
# The cfg_clk mux's test input is measured as clk_core at the mux plus the
# cfg_clk tree behind it.
set mux [$block findInst u_cfg_clock_mux/u_cell]
set ::test_pin [$mux findITerm A1]
set ::cfg_tree [expr {[mean_arrival [clock_sinks [[$mux findITerm X] getNet]]] - [arrival [$mux findITerm A0]]}]
lappend sides [list "cfg_clk mux test input" $::test_pin {expr {[arrival $::test_pin] + $::cfg_tree}}]

# The tree builder hangs each tap's SRAMs on a short tree of their own,
# which left their clock pins 0.6 ns ahead of the registers beside them and
# the skew over its limit. They are padded to the same latency, and their
# inputs then get the hold padding planned for them.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || [$master getName] eq "sacc_channel"} continue
    set ::sram_clock([$inst getName]) [$inst findITerm A_CLK]
    lappend sides [list "[$inst getName] clock" $::sram_clock([$inst getName]) \
        "arrival \$::sram_clock([$inst getName])"]
}
balance_all $sides $target

# Repair against port budgets from the built tree. The trunk script moved
# every clock gate to its registers, up to 800 um from the logic that drives
# its enable (4.4 ns of slew on a nor3_1), so the nets are repaired before
# the timing.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
source [file join [file dirname [info script]] rebuffer_chains.tcl]
detailed_placement
check_placement -verbose
