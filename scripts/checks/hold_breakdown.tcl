# Timing endpoints behind each hold cell, with their hold slack, for one level, mode and corner

set check hold_breakdown
source [file join [file dirname [info script]] timing_load.tcl]

# hold cells of the final database
set cells_file $::env(HOLD_CELLS)
if {![file isfile $cells_file]} {
    stop "missing file $cells_file"
}
set stream [open $cells_file]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if {[lindex [split [lindex $lines 0] ,] 0] ne "cell"} {
    stop "$cells_file does not start with a cell column"
}
set instances {}
foreach cell [get_cells *] {
    dict set instances [get_full_name $cell] $cell
}
set hold_cells {}
foreach line [lrange $lines 1 end] {
    set name [lindex [split $line ,] 0]
    if {![dict exists $instances $name]} {
        stop "hold cell $name is not in the netlist"
    }
    dict set hold_cells $name [dict get $instances $name]
}

# First pins past the hold cells
# A chain of hold cells is followed to the pins of other cells and to the
# output ports that it reaches.
proc first_pins {name} {
    global hold_cells first
    if {[dict exists $first $name]} {
        return [dict get $first $name]
    }
    dict set first $name {}
    set pins {}
    foreach output [get_pins -of_objects [dict get $hold_cells $name] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set owner [get_full_name [get_cells -of_objects $load]]
            if {[dict exists $hold_cells $owner]} {
                lappend pins {*}[first_pins $owner]
            } else {
                lappend pins $load
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend pins [sta::get_port_pin $port]
        }
    }
    dict set first $name [lsort -unique $pins]
    return [dict get $first $name]
}

# Endpoints of each hold cell
# A first pin that has no check of its own stands for the endpoints in its
# fanout.
set endpoints {}
foreach pin [sta::endpoints] {
    dict set endpoints $pin 1
}
set first {}
set protected {}
set cell_endpoints {}
foreach name [dict keys $hold_cells] {
    set reached {}
    foreach pin [first_pins $name] {
        if {[dict exists $endpoints $pin]} {
            dict set reached $pin 1
            continue
        }
        foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
            dict set reached $endpoint 1
        }
    }
    dict set cell_endpoints $name [dict keys $reached]
    foreach pin [dict keys $reached] {
        dict set protected $pin 1
    }
}

# Worst hold path at each endpoint over its capturing clocks
set worst {}
if {[dict size $protected]} {
    foreach path_end [find_timing_paths -path_delay min -to [dict keys $protected] \
            -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        if {[dict exists $worst $pin] && [lindex [dict get $worst $pin] 0] <= $slack} continue
        set clock [get_property $path_end endpoint_clock]
        set clock_name [expr {$clock eq "" ? "" : [get_name $clock]}]
        # nearest clock gate on the capture clock, the endpoint's own cell aside
        set gate ""
        set clock_path [$path_end target_clk_path]
        if {$clock_path ne "NULL" && ![$pin is_top_level_port]} {
            set own [get_full_name [get_cells -of_objects $pin]]
            foreach clock_pin [$clock_path pins] {
                if {[$clock_pin is_top_level_port]} continue
                set instance [get_cells -of_objects $clock_pin]
                if {[get_full_name $instance] ne $own && [get_property $instance is_clock_gate]} {
                    set gate [get_full_name $instance]
                    break
                }
            }
        }
        dict set worst $pin [list $slack $clock_name $gate]
    }
}

# One row for each hold cell and endpoint. A cell that reaches no endpoint
# keeps one row with the endpoint left empty.
set stream [open $::env(HOLD_ENDPOINTS) w]
puts $stream "cell,endpoint,instance,ref_name,pin,role,clock,slack_ns,gate"
foreach name [dict keys $hold_cells] {
    set pins [dict get $cell_endpoints $name]
    if {![llength $pins]} {
        puts $stream "$name,,,,,,,,"
        continue
    }
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            set row [list [get_full_name $pin] "" "" [get_full_name $pin] port]
        } else {
            set instance [get_cells -of_objects $pin]
            set role cell
            if {[get_property $instance is_clock_gate]} {
                set role clock_gate
            } elseif {[llength [get_pins -quiet -of_objects $instance -filter is_register_clock]]} {
                set role register
            }
            set row [list [get_full_name $pin] [get_full_name $instance] [get_property $instance ref_name] \
                [get_property $pin lib_pin_name] $role]
        }
        if {[dict exists $worst $pin]} {
            lassign [dict get $worst $pin] slack clock gate
            lappend row $clock [format %.4f $slack] $gate
        } else {
            lappend row "" "" ""
        }
        set row [list $name {*}$row]
        if {[string first , [join $row ""]] >= 0} {
            stop "a name holds a comma, which the table cannot carry: $row"
        }
        puts $stream [join $row ,]
    }
}
close $stream
puts "$check: $top $mode $corner, [dict size $hold_cells] hold cells, [dict size $protected] endpoints, [dict size $worst] with a hold check"
