# Pin placement procedures for both levels

# Port names that match a pattern, buses in ascending bit order.
proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Pins along one die edge from a start coordinate at a pitch, in um: north
# and south pins on Metal2 from west to east, west pins on Metal3 from south
# to north, each centred on a track.
proc place_along {names edge start pitch} {
    set die [[ord::get_db_block] getDieArea]
    set position $start
    foreach name $names {
        switch $edge {
            north { set location [list [expr {round($position / 0.48) * 0.48}] [ord::dbu_to_microns [$die yMax]]] }
            south { set location [list [expr {round($position / 0.48) * 0.48}] [ord::dbu_to_microns [$die yMin]]] }
            west { set location [list [ord::dbu_to_microns [$die xMin]] [expr {round($position / 0.42) * 0.42}]] }
        }
        set layer [expr {$edge eq "west" ? "Metal3" : "Metal2"}]
        set size [expr {$edge eq "west" ? {0.8 0.2} : {0.2 0.8}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc check_all_pins_placed {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
            utl::error FLW 901 "port [$bterm getName] has no place on the die edge"
        }
    }
}
