# Strip buffers: a net whose pins lie in two bands must climb the west strip,
# but when none of its pins is near the strip, its box lies over the SRAMs
# and the global router routes it straight across them into overflow. Each
# such net gets a buffer in the strip level with its driver, which drives
# the loads in the other bands, so that both nets' boxes reach the strip. A
# net with a pin within 60 um of the column's edge finds the strip unaided.
# Signal buffers start at the smallest size, and repair sizes them.

set block [ord::get_db_block]
set column_x0 {}
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        set box [$inst getBBox]
        lappend column_x0 [$box xMin]
        lappend rows [list [$box yMin] [$box yMax]]
    }
}
set column_x0 [tcl::mathfunc::min {*}$column_x0]
set rows [lsort -integer -index 0 $rows]
set column_y0 [lindex $rows 0 0]
set column_y1 [lindex $rows end 1]
set core_x0 [[$block getCoreArea] xMin]
set strip_x [expr {($core_x0 + $column_x0) / 2}]
set margin [ord::microns_to_dbu 60]

# Band of a point east of the strip: the number of SRAM rows below it. An
# SRAM pin on a row's top edge belongs to the band above.
proc band_of {y} {
    set band 0
    foreach row $::strip_rows {
        if {$y >= [lindex $row 1] - [ord::microns_to_dbu 5]} { incr band }
    }
    return $band
}
set ::strip_rows $rows

proc pin_point {kind object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set count 0
set index 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set driver ""
    set loads {}
    set bands {}
    set near 0
    set objects [concat [lmap iterm [$net getITerms] {list iterm $iterm}] [lmap bterm [$net getBTerms] {list bterm $bterm}]]
    foreach pair $objects {
        lassign $pair kind object
        lassign [pin_point $kind $object] x y
        if {$x < $column_x0 + $margin} { set near 1; break }
        set band [band_of $y]
        dict set bands $band 1
        set output [expr {$kind eq "iterm" ? [$object getIoType] eq "OUTPUT" : [$object getIoType] eq "INPUT"}]
        if {$output} {
            set driver [list $kind $object $y $band]
        } else {
            lappend loads [list $kind $object $band]
        }
    }
    if {$near || [dict size $bands] < 2 || $driver eq ""} continue
    lassign $driver driver_kind driver_object driver_y driver_band
    if {$driver_kind ne "iterm"} continue

    # The buffer stands in the strip at the driver's height, kept inside the
    # column's span so that it lies in the strip and not in a band.
    set y [expr {min(max($driver_y, $column_y0 + $margin), $column_y1 - $margin)}]
    # A strip net carries 100 to 300 fF once routed. Repair left buf_1 on
    # such nets at 1.8 ns of slew in run R5a, so a signal starts at buf_4.
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set master [[ord::get_db] findMaster [expr {$clock ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
    while {[$block findInst "strip_buffer_$index"] ne "NULL" || [$block findNet "strip_buffer_${index}_net"] ne "NULL"} {
        incr index
    }
    set name "strip_buffer_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    if {$clock} { $output setSigType CLOCK }
    foreach load $loads {
        lassign $load kind object band
        if {$band != $driver_band && $kind eq "iterm"} {
            $object disconnect
            $object connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$strip_x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    incr count
}
global_connect
utl::info FLW 940 "$count strip buffers inserted"
