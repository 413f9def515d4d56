# Rehearsal ECO of the top: BLOCK_ID revision 2, and SEQ_CONTROL bit 3 reads
# the sticky flag sweep_seen, built from spares

set block [ord::get_db_block]
set fanout_limit 8

# Put the cluster's delay cell between the flag's mux and its flop
set delay_flag_input 0

proc change_error {text} {
    utl::error FLW 1160 "rehearsal: $text"
}

proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        change_error "no cell $name"
    }
    return $inst
}

proc master {inst} {
    return [[$inst getMaster] getName]
}

proc expect_kind {inst pattern} {
    if {![string match $pattern [master $inst]]} {
        change_error "[$inst getName] is [master $inst], expected $pattern"
    }
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        change_error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc loads {net} {
    set pins [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr pins
        }
    }
    return $pins
}

proc is_buffer {inst} {
    return [string match {sg13g2_buf_*} [master $inst]]
}

# The gate behind a net, past any buffers that layout put in
proc source_gate {net} {
    set inst [driver $net]
    while {$inst ne "NULL" && [is_buffer $inst]} {
        set inst [driver [pin_net $inst A]]
    }
    return $inst
}

proc expect_source {inst pin gate} {
    set found [source_gate [pin_net $inst $pin]]
    if {$found eq "NULL" || [$found getName] ne [$gate getName]} {
        change_error "[$inst getName]/$pin is not driven by [$gate getName]"
    }
}

proc free_load {net what} {
    if {[loads $net] >= $::fanout_limit} {
        change_error "$what ([$net getName]) already drives [loads $net] pins"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {dbu} {
    return [format %.1f [ord::dbu_to_microns $dbu]]
}

proc connect {inst pin net} {
    eco_connect [$inst getName] $pin [$net getName]
}

# Revision field
# Bit 0 moves from its tie-high to its tie-low, bit 1 the other way. Each
# reader is the one input on its tie's net.
foreach {bit from to} {0 high low 1 low high} {
    set old_tie [cell "u_csr/g_revision\\\[$bit\\\].u_$from"]
    set new_tie [cell "u_csr/g_revision\\\[$bit\\\].u_$to"]
    expect_kind $old_tie [dict get {high sg13g2_tiehi low sg13g2_tielo} $from]
    expect_kind $new_tie [dict get {high sg13g2_tiehi low sg13g2_tielo} $to]
    set old_net [output_net $old_tie]
    set new_net [output_net $new_tie]
    if {$old_net eq "NULL" || [loads $old_net] != 1} {
        change_error "revision bit $bit: [$old_tie getName] does not drive exactly one pin"
    }
    if {$new_net eq "NULL" || [loads $new_net] != 0} {
        change_error "revision bit $bit: [$new_tie getName] has no free output net"
    }
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
            set reader $iterm
        }
    }
    connect [$reader getInst] [[$reader getMTerm] getName] $new_net
}

# Read path of bit 3 in the base layout
# access_rdata[3] loads from an o21ai, whose A2 is the a22oi that chooses
# channel or top data; its B2 is the top registers' bit 3 (a nand4 whose
# terms include BLOCK_ID's revision bit 3).
set read_flop [cell {u_csr/access_rdata\[3\]$_DFFE_PP_}]
set read_hold [cell {u_csr/_1442_}]
set read_select [cell {u_csr/_1440_}]
set top_value [cell {u_csr/_1439_}]
expect_kind $read_flop {sg13g2_*dfrbp*}
expect_kind $read_hold {sg13g2_o21ai_*}
expect_kind $read_select {sg13g2_a22oi_*}
expect_kind $top_value {sg13g2_nand4_*}
expect_source $read_flop D $read_hold
expect_source $read_hold A2 $read_select
expect_source $read_select B2 $top_value
set revision_3 [output_net [cell {u_csr/g_revision\[3\].u_low}]]
set terms {}
foreach pin {A B C D} {
    set term [source_gate [pin_net $top_value $pin]]
    foreach iterm [$term getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$revision_3 getName]} {
            lappend terms [$term getName]
        }
    }
}
if {[llength $terms] != 1} {
    change_error "[$top_value getName] does not read revision bit 3 through one term"
}
set top_bit [pin_net $read_select B2]

# SEQ_CONTROL's select, inverted, as bit 1's read gate takes it: a nor2 of
# the inverted seq_continuous and the select
set bit1_gate [cell {u_csr/_1457_}]
set continuous_inverter [cell {u_csr/_1456_}]
set select_gate [cell {u_csr/_1111_}]
expect_kind $bit1_gate {sg13g2_nor2_*}
expect_kind $continuous_inverter {sg13g2_inv_*}
expect_kind $select_gate {sg13g2_nand2_*}
expect_source $bit1_gate A $continuous_inverter
expect_source $continuous_inverter A [cell {u_csr/seq_continuous$_DFFE_PN0P_}]
expect_source $bit1_gate B $select_gate
set select_n [pin_net $bit1_gate B]

# sweep_active as u_csr reads it for SEQ_STATUS
set status_gate [cell {u_csr/_1383_}]
expect_kind $status_gate {sg13g2_a22oi_*}
set sweep_active [pin_net $status_gate B1]
free_load $sweep_active "sweep_active"
free_load $select_n "the SEQ_CONTROL select"

# Cluster
# The nearest to the read select whose flop, mux, inverters, o21ai and
# delay cell are all unused
proc unused {inst} {
    set net [output_net $inst]
    return [expr {$net eq "NULL" || [loads $net] == 0}]
}

set cluster ""
foreach mux [$block getInsts] {
    if {![regexp {^(spare_c\d+)_mux2_0$} [$mux getName] -> name]} continue
    set members {}
    foreach suffix {dff_0 mux2_0 inv_0 inv_1 oai21_0 dly_0} {
        lappend members [$block findInst ${name}_$suffix]
    }
    if {"NULL" in $members} continue
    if {[lsearch -exact [lmap member $members {unused $member}] 0] >= 0} continue
    set reach [distance $mux $read_select]
    if {$cluster eq "" || $reach < [lindex $cluster 1]} {
        set cluster [list $name $reach]
    }
}
if {$cluster eq ""} {
    change_error "no cluster has the spares that the change needs"
}
set name [lindex $cluster 0]
set flop [cell ${name}_dff_0]
set mux [cell ${name}_mux2_0]
set q_inverter [cell ${name}_inv_0]
set top_inverter [cell ${name}_inv_1]
set merge [cell ${name}_oai21_0]
set delay [cell ${name}_dly_0]
expect_kind $flop {sg13g2_sdfrbpq_*}
expect_kind $mux {sg13g2_mux2_*}
expect_kind $q_inverter {sg13g2_inv_*}
expect_kind $top_inverter {sg13g2_inv_*}
expect_kind $merge {sg13g2_o21ai_*}
expect_kind $delay {sg13g2_dlygate4sd3_*}
set tie_high [pin_net $flop RESET_B]
if {![string match ${name}_high_* [$tie_high getName]]} {
    change_error "[$flop getName]/RESET_B is on [$tie_high getName], not on its cluster's tie-high"
}
utl::info FLW 1161 "rehearsal: cluster $name, [um [lindex $cluster 1]] um from [$read_select getName]"

# Clock and reset taps
# clk_core leaf buffers are buffers that drive register clock pins and are
# reached from the port through buffers and delay cells alone, so never
# behind a clock gate or an inverter. The tree builder's balancing pads are
# delay cells, so a walk through buffers alone stops in the trunk. Core-reset
# buffers are the buffers below the gates of u_core_rst_sync whose outputs
# leave it. A tap must drive fewer pins than the fanout limit, and the
# nearest to the flop is taken.
proc tree_buffers {roots} {
    set found {}
    set seen {}
    set todo $roots
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || !([is_buffer $inst] || [string match {sg13g2_dlygate*} [master $inst]])} continue
            set out [output_net $inst]
            if {$out eq "NULL"} continue
            if {[is_buffer $inst]} {
                lappend found $inst
            }
            lappend todo $out
        }
    }
    return $found
}

proc nearest_tap {candidates target what} {
    set best ""
    foreach inst $candidates {
        if {[loads [output_net $inst]] >= $::fanout_limit} continue
        set reach [distance $inst $target]
        if {$best eq "" || $reach < [lindex $best 1]} {
            set best [list $inst $reach]
        }
    }
    if {$best eq ""} {
        change_error "no $what drives fewer than $::fanout_limit pins"
    }
    lassign $best inst reach
    utl::info FLW 1162 "rehearsal: $what [$inst getName], [loads [output_net $inst]] pins, [um $reach] um from [$target getName]"
    return [output_net $inst]
}

set leaves {}
foreach inst [tree_buffers [list [[$block findBTerm clk_core] getNet]]] {
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [string match {sg13g2_*df*} [master [$iterm getInst]]]} {
            lappend leaves $inst
            break
        }
    }
}
set clock_net [nearest_tap $leaves $flop "clk_core leaf buffer"]

set reset_roots {}
foreach inst [$block getInsts] {
    if {![string match u_core_rst_sync/* [$inst getName]] || [string match {sg13g2_*df*} [master $inst]]
            || [string match {sg13g2_tie*} [master $inst]]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match u_core_rst_sync/* [[$iterm getInst] getName]]} {
            lappend reset_roots $net
            break
        }
    }
}
if {[llength $reset_roots] == 0} {
    change_error "no output of u_core_rst_sync leaves it"
}
set reset_net [nearest_tap [tree_buffers $reset_roots] $flop "core-reset buffer"]

# Edits
# sweep_seen: the flop loads 1 once sweep_active is high and holds it until
# the core reset. SCD and SCE stay on their tie.
set seen [eco_create_net u_csr/sweep_seen]
set seen_next [eco_create_net u_csr/sweep_seen_next]
connect $flop CLK $clock_net
connect $flop RESET_B $reset_net
connect $flop Q $seen
connect $mux A0 $seen
connect $mux A1 $tie_high
connect $mux S $sweep_active
if {$delay_flag_input} {
    set delayed [eco_create_net u_csr/sweep_seen_delayed]
    connect $mux X $seen_next
    connect $delay A $seen_next
    connect $delay X $delayed
    connect $flop D $delayed
} else {
    connect $mux X $seen_next
    connect $flop D $seen_next
}

# Bit 3 becomes top_bit | (select & sweep_seen), which the o21ai gives from
# the inverted select and the inverses of sweep_seen and top_bit
set seen_n [eco_create_net u_csr/sweep_seen_n]
set top_bit_n [eco_create_net u_csr/top_read_value_3_n]
set merged [eco_create_net u_csr/top_read_value_3]
connect $q_inverter A $seen
connect $q_inverter Y $seen_n
connect $top_inverter A $top_bit
connect $top_inverter Y $top_bit_n
connect $merge A1 $select_n
connect $merge A2 $seen_n
connect $merge B1 $top_bit_n
connect $merge Y $merged
connect $read_select B2 $merged
