# Antenna diodes at the partitions' edges
# The partitions' LEF carries no antenna figures, so neither the router's
# diode repair nor the sign-off command sees the gate behind a partition
# input, or the driver behind a partition output. A net that reaches such a
# gate on a long lower-metal wire, and its driver only through a higher
# layer, breaks the kit's antenna rule in the merged GDS. We place a diode
# beside each partition input pin and beside each top gate that a partition
# output drives, so that the router joins the diode on the lowest layers.
# The SRAMs' LEF has its own antenna figures. Clock nets are left out, since their tree is balanced by now and each is
# driven by a tree buffer beside its partition pin.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    utl::error FLW 1170 "no master sg13g2_antennanp for the partition diodes"
}
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]

proc partition_diode {block master net x y} {
    set name partition_diode_[incr ::partition_diode_count]
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

# Input pins: just outside the partition, on the pin's edge
set ::partition_diode_count 0
set input_diodes 0
set output_diodes 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "sacc_channel"} continue
    set outline [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set edges [list \
                [expr {$y - [$outline yMin]}] south \
                [expr {[$outline yMax] - $y}] north \
                [expr {$x - [$outline xMin]}] west \
                [expr {[$outline xMax] - $x}] east]
            set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
            switch $edge {
                south { set y [expr {[$outline yMin] - $diode_height}] }
                north { set y [expr {[$outline yMax]}] }
                west { set x [expr {[$outline xMin] - $diode_width}] }
                east { set x [expr {[$outline xMax]}] }
            }
            partition_diode $block $diode_master $net $x $y
            incr input_diodes
        } elseif {[$iterm isOutputSignal]} {
            # Top gates driven by the partition
            foreach load [$net getITerms] {
                set inst [$load getInst]
                set type [[$inst getMaster] getType]
                if {$type eq "BLOCK" || $type eq "CORE_ANTENNACELL" || ![$load isInputSignal]} continue
                set location [$inst getLocation]
                partition_diode $block $diode_master $net [lindex $location 0] [lindex $location 1]
                incr output_diodes
            }
        }
    }
}

global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
utl::info FLW 1171 "partition diodes: $input_diodes beside partition inputs, $output_diodes beside gates that partition outputs drive"
