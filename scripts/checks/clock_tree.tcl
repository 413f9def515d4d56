# Clock arrival at every sink and slew at every clock pin, for one corner and one mode

# A clock-path slew limit in the SDC is kept here as well as applied.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                set value $word
            }
        }
        foreach clock [lindex $args end] {
            dict set ::clock_slew_limits [get_name $clock] $value
        }
    }
    sdc_set_max_transition {*}$args
}

foreach liberty $::env(CLOCK_TREE_LIBERTY) {
    read_liberty $liberty
}

# A hardened block's clock pin stands for the registers behind it, from
# the pin's min and max clock tree paths in its timing view.
set inside {}
foreach liberty $::env(CLOCK_TREE_LIBERTY) {
    set stream [open $liberty]
    set cell ""
    set pin ""
    set kind ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set kind ""
        } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
        } elseif {$kind ne "" && [regexp {values\s*\(\s*"([-0-9.eE]+)"} $line -> value]} {
            dict set inside $cell/$pin $kind $value
            set kind ""
        }
    }
    close $stream
}
dict for {key paths} $inside {
    if {![dict exists $paths min] || ![dict exists $paths max]} {
        puts "CLOCK_TREE error $key has only one of its min and max clock tree paths"
        exit 1
    }
    puts "CLOCK_TREE inside $key [dict get $paths min] [dict get $paths max]"
}

if {[info exists ::env(CLOCK_TREE_ODB)]} {
    read_db $::env(CLOCK_TREE_ODB)
} else {
    foreach netlist $::env(CLOCK_TREE_VERILOG) {
        read_verilog $netlist
    }
    link_design $::env(CLOCK_TREE_TOP)
}

read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# parasitics: the SPEF files given, else, for a database without detailed
# routing, the placement estimate
# A routed database needs its SPEF. An extraction in this session reached
# the timer with no net annotated (report_parasitic_annotation counted
# 11,453 drivers without parasitics on the routed channel), so the clock
# figures of runs up to TR5 had no wire delay in them.
set parasitics none
if {[info exists ::env(CLOCK_TREE_SPEF)] && [llength $::env(CLOCK_TREE_SPEF)]} {
    foreach entry $::env(CLOCK_TREE_SPEF) {
        lassign $entry spef instance
        if {$instance eq ""} {
            read_spef $spef
        } else {
            read_spef -path $instance $spef
        }
    }
    set parasitics extracted
} elseif {[info exists ::env(CLOCK_TREE_ODB)]} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        puts "CLOCK_TREE error the database is routed, and no SPEF was given for it"
        exit 1
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics placement
}

# Every driver of a clock net with loads must have its parasitics.
if {$parasitics eq "extracted"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} continue
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            puts "CLOCK_TREE error unparsed line from report_parasitic_annotation: $line"
            exit 1
        }
        # a port's net carries the port's name
        set nets [expr {[get_pins -quiet $name] eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$nets in {"" NULL}} continue
        foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            if {[llength [get_property $load clocks]]} {
                lappend missing $name
                break
            }
        }
    }
    if {[llength $missing]} {
        puts "CLOCK_TREE error [llength $missing] clock drivers have no parasitics, such as [lrange $missing 0 2]"
        exit 1
    }
}
puts "CLOCK_TREE parasitics $parasitics"

# sinks: register and macro clock pins, by clock
set sinks {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] $pin
    }
}

# Arrivals are late ones, with the SDC's derates, from the clock's source.
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} {
        puts "CLOCK_TREE sinks $name all 0"
        continue
    }
    set groups [dict create all {}]
    foreach pin [dict get $sinks $name] {
        set arrival [get_property $pin arrival_max_rise]
        set pin_name [get_full_name $pin]
        set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
        if {[dict exists $inside $key]} {
            set entries [list [list [expr {$arrival + [dict get $inside $key min]}] $pin_name:earliest_inside] \
                [list [expr {$arrival + [dict get $inside $key max]}] $pin_name:latest_inside]]
        } else {
            set entries [list [list $arrival $pin_name]]
        }
        foreach entry $entries {
            dict lappend groups all $entry
            if {[regexp {^(u_chan\d+)/} $pin_name -> partition]} {
                dict lappend groups $partition $entry
            }
        }
    }
    dict for {group arrivals} $groups {
        set sorted [lsort -real -index 0 $arrivals]
        lassign [lindex $sorted 0] earliest earliest_pin
        lassign [lindex $sorted end] latest latest_pin
        puts "CLOCK_TREE sinks $name $group [llength $sorted] $earliest $latest $earliest_pin $latest_pin"
    }
}

# slew at every pin of the tree, from each source through the cells to the sinks
set visited [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue $source
    }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
    set pin [lindex $queue $next]
    set pin_name [get_full_name $pin]
    if {[dict exists $visited $pin_name]} {
        continue
    }
    dict set visited $pin_name 1
    # A partition's pin in a hierarchical netlist is no cell pin: the walk
    # goes on into the partition's net of that name.
    if {[get_property $pin is_hierarchical]} {
        if {[get_property $pin direction] eq "input"} {
            set nets [get_nets -quiet [get_full_name $pin]]
        } else {
            set nets [get_nets -quiet -of_objects $pin]
        }
        foreach net $nets {
            lappend queue {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    set slew [get_property $pin slew_max]
    foreach clock $clocks {
        set name [get_name $clock]
        set limit [expr {[dict exists $clock_slew_limits $name] ? [dict get $clock_slew_limits $name] : "none"}]
        puts "CLOCK_TREE slew $name $pin_name $slew $limit"
    }
    if {[get_property $pin is_register_clock]} {
        continue
    }
    if {[get_property $pin is_port]} {
        # a port's net carries the port's name
        foreach net [get_nets -quiet [get_name $pin]] {
            lappend queue {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
        }
    } elseif {[get_property $pin direction] eq "output"} {
        foreach net [get_nets -quiet -of_objects $pin] {
            lappend queue {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
        }
    } else {
        lappend queue {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    }
}

# every sink must have been reached by the walk
set unreached 0
dict for {name pins} $sinks {
    foreach pin $pins {
        incr unreached [expr {![dict exists $visited [get_full_name $pin]]}]
    }
}
puts "CLOCK_TREE unreached $unreached"
puts "CLOCK_TREE done"
