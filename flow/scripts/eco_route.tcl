# Metal-only ECO on a routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Layers and capacity of the level's own global route
source $::env(ECO_GRT_TCL)

# Edits for the change list. Each records the nets that it touches.
set ::eco_nets {}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_nets [$net getName] $net
    }
}

proc eco_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 1130 "change list: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 1131 "change list: $inst_name has no pin $pin_name"
    }
    # Spares are dont_touch, which odb holds against any change of their
    # pins (ODB-0370). The ECO only rewires them, so the mark is lifted here
    # and put back once the edits are in.
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set ::eco_held [$inst getName] $inst
    }
    return $iterm
}

proc eco_net {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 1132 "change list: no net $net_name"
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::eco_held_nets $net_name $net
    }
    return $net
}

proc eco_disconnect {inst_name pin_name} {
    set iterm [eco_pin $inst_name $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 1133 "change list: $inst_name/$pin_name is not connected"
    }
    eco_touch $net
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::eco_held_nets [$net getName] $net
    }
    $iterm disconnect
    utl::info FLW 1134 "$inst_name/$pin_name taken off [$net getName]"
}

proc eco_connect {inst_name pin_name net_name} {
    set iterm [eco_pin $inst_name $pin_name]
    set net [eco_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            dict set ::eco_held_nets [$old getName] $old
        }
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
    utl::info FLW 1135 "$inst_name/$pin_name on $net_name[expr {$old eq "NULL" ? "" : ", was [$old getName]"}]"
}

# A new net for a spare's output
proc eco_create_net {net_name} {
    if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
        utl::error FLW 1136 "change list: net $net_name exists already"
    }
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    eco_touch $net
    return $net
}

# Change list, then new guides for the touched nets alone
set ::eco_held {}
set ::eco_held_nets {}
global_route -start_incremental
source $::env(ECO_CHANGES)
dict for {name inst} $::eco_held {
    $inst setDoNotTouch 1
}
dict for {name net} $::eco_held_nets {
    $net setDoNotTouch 1
}
if {[dict size $::eco_nets] == 0} {
    utl::error FLW 1137 "the change list touches no net"
}
dict for {name net} $::eco_nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        utl::error FLW 1138 "the change list touches supply net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 1139 "[dict size $::eco_nets] nets routed again: [join [dict keys $::eco_nets] {, }]"
global_route -end_incremental

# The router reads a non-default-rule net's wires back without their taper,
# so it takes the clock nets' pin-access wires at the rule's spacing (0.36 um
# on Metal1 in place of 0.18), reports them as violations and mends them by
# moving clock wires. The rules' spacing is therefore the layer's own for
# this route and is set back afterwards. The router also writes every such
# net again without its taper, so the wires of the rule nets that the change
# list leaves alone are kept and put back where the router did not move them.

# A wire's path without its rules and taper. In odb's encoding opcode 3 is
# a rule, and 1, 2 and 13 point at an earlier entry by its index.
proc wire_key {wire} {
    set index {}
    set count 0
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) != 3} {
            dict set index $i $count
            incr count
        }
    }
    set key {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        set opcode [expr {[$wire getOpcode $i] & 0x1f}]
        set data [$wire getData $i]
        if {$opcode == 3} continue
        if {$opcode in {1 2 13} && [dict exists $index $data]} {
            set data [dict get $index $data]
        }
        lappend key $opcode $data
    }
    return $key
}

# Wires of the rule nets that the change list leaves alone
set kept_wires {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [dict exists $::eco_nets [$net getName]] || [$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set kept_wires [$net getName] $copy
}

# Rule spacing at the layer's own for this route
set ndr_spacing {}
foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} continue
        lappend ndr_spacing $layer_rule [$layer_rule getSpacing]
        $layer_rule setSpacing [$layer getSpacing]
    }
}

# The route stage's own router settings. REPAIR_PDN_VIA_LAYER stays out,
# since it would change the grid's vias.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
log_cmd detailed_route {*}$route_args

# Rule spacing and the kept wires back
foreach {layer_rule spacing} $ndr_spacing {
    $layer_rule setSpacing $spacing
}
set moved {}
dict for {name copy} $kept_wires {
    set net [$block findNet $name]
    if {[wire_key [$net getWire]] eq [wire_key $copy]} {
        $copy attach $net
    } else {
        lappend moved $name
        odb::dbWire_destroy $copy
    }
}
utl::info FLW 1141 "[dict size $kept_wires] non-default-rule nets kept, [llength $moved] of them moved by the router[expr {[llength $moved] ? ": [join $moved {, }]" : ""}]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
