# After global placement: scan chains by location, shared ties, a buffer on every port
# that still lacks one, the anchored cells of the row arbiter and the corner
# turn released to the legalizer, then spare cells.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] share_ties.tcl]

# Port buffers where buffer_ports left none: the clock inputs other than
# clk_core, which gets the trunk, inputs held by case analysis, and the scan
# ports that the stitch has just connected. Each goes to the row spot nearest
# its pin, and the legalizer takes it from there.
set block [ord::get_db_block]
set ::rows [lmap row [$block getRows] {list [$row getBBox] [$row getOrient]}]

proc nearest_row_spot {x y width} {
    set best ""
    foreach row $::rows {
        lassign $row box orient
        set spot_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($spot_x - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $spot_x [$box yMin] $orient]
        }
    }
    return [lrange $best 1 end]
}

proc single_buffer {net} {
    set iterms [$net getITerms]
    return [expr {[llength $iterms] == 1 && [regexp {^sg13g2_(buf|inv)_\d+$} [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
}

set data_master [[ord::get_db] findMaster sg13g2_buf_2]
set clock_master [[ord::get_db] findMaster sg13g2_buf_4]
set clock_ports [concat {*}[lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]]
set added {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name eq "clk_core"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 || [single_buffer $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue

    set clock [expr {$name in $clock_ports}]
    set master [expr {$clock ? $clock_master : $data_master}]
    set buffer [odb::dbInst_create $block $master port_buffer_[llength $added]]
    set inner [odb::dbNet_create $block port_buffer_[llength $added]_net]
    if {$clock} {
        $inner setSigType CLOCK
    }
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    lassign [nearest_row_spot [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] [$master getWidth]] x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $name
}
utl::info FLW 959 "[llength $added] ports buffered after the stitch: [join $added { }]"

set released {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] ne "FIRM"} continue
    $inst setPlacementStatus PLACED
    dict incr released [lindex [split [$inst getName] /] 0]
}
foreach unit {u_row_arbiter u_corner_turn} {
    if {![dict exists $released $unit]} {
        utl::error FLW 952 "no anchored cell of $unit found"
    }
}
utl::info FLW 958 "anchored cells released: $released"

source [file join [file dirname [info script]] spare_cells.tcl]
