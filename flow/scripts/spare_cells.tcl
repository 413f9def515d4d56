# Spare-cell clusters for metal-only ECOs, fixed on free rows after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        utl::error FLW 1100 "the block already holds spare cells, such as [$inst getName]"
    }
}
set cluster_count $::env(SPARE_CLUSTERS)
set cluster_rows $::env(SPARE_CLUSTER_ROWS)
set max_fanout 8

# cluster contents: kind, master, count
set kinds {
    inv    sg13g2_inv_1          2
    nand2  sg13g2_nand2_1        2
    nor2   sg13g2_nor2_1         2
    aoi21  sg13g2_a21oi_1        1
    oai21  sg13g2_o21ai_1        1
    mux2   sg13g2_mux2_1         1
    xor2   sg13g2_xor2_1         1
    buf    sg13g2_buf_2          1
    dly    sg13g2_dlygate4sd3_1  1
    dff    sg13g2_sdfrbpq_1      2
    diode  sg13g2_antennanp      2
}

# Every input is tied, RESET_B high and the rest low, with at most eight
# pins on a tie net. Diodes stay unconnected.
set low_pins 0
set high_pins 0
foreach {kind name count} $kinds {
    if {[$db findMaster $name] eq "NULL"} {
        utl::error FLW 1101 "no master $name for the spare $kind cells"
    }
    if {$kind eq "diode"} continue
    foreach mterm [[$db findMaster $name] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getName] eq "RESET_B"} {
            incr high_pins $count
        } else {
            incr low_pins $count
        }
    }
}
lappend kinds tielo sg13g2_tielo [expr {($low_pins + $max_fanout - 1) / $max_fanout}]
lappend kinds tiehi sg13g2_tiehi [expr {($high_pins + $max_fanout - 1) / $max_fanout}]

# Footprint
# Cells are packed widest first into the cluster's rows, and the width grows
# a site at a time until they fit.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells {}
set total_width 0
set widest 0
set cluster_area 0.0
foreach {kind name count} $kinds {
    set master [$db findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list ${kind}_$index $master [$master getWidth]]
        incr total_width [$master getWidth]
        set widest [expr {max($widest, [$master getWidth])}]
        set cluster_area [expr {$cluster_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set cells [lsort -integer -decreasing -index 2 $cells]
set width [expr {max($widest, ($total_width / $cluster_rows + $site - 1) / $site * $site)}]
while 1 {
    set used [lrepeat $cluster_rows 0]
    set layout {}
    foreach cell $cells {
        lassign $cell suffix master cell_width
        set row [lsearch -exact [lmap taken $used {expr {$taken + $cell_width <= $width}}] 1]
        if {$row < 0} break
        lappend layout [list $suffix $master $row [lindex $used $row]]
        lset used $row [expr {[lindex $used $row] + $cell_width}]
    }
    if {[llength $layout] == [llength $cells]} break
    incr width $site
}
set width [tcl::mathfunc::max {*}$used]
set height [expr {$cluster_rows * $row_height}]

# Free rows
# Row pieces at each height, less the macros and their keep-outs and the
# hard blockages, give the rows that cells can use. Clusters keep out of
# soft blockages too, of fixed cells, and of a clearance round every pin,
# where the port buffers stand.
proc subtract {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval a b
        if {$high <= $a || $low >= $b} {
            lappend result $interval
            continue
        }
        if {$low > $a} { lappend result [list $a $low] }
        if {$high < $b} { lappend result [list $high $b] }
    }
    return $result
}

proc intersect {first second} {
    set result {}
    foreach one $first {
        foreach other $second {
            set a [expr {max([lindex $one 0], [lindex $other 0])}]
            set b [expr {min([lindex $one 1], [lindex $other 1])}]
            if {$a < $b} { lappend result [list $a $b] }
        }
    }
    return $result
}

set pieces {}
set orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
}
set levels [lsort -integer [dict keys $pieces]]

proc cut {areas_name levels row_height x0 y0 x1 y1} {
    upvar $areas_name areas
    foreach y $levels {
        if {$y < $y1 && $y + $row_height > $y0} {
            dict set areas $y [subtract [dict get $areas $y] $x0 $x1]
        }
    }
}

set free $pieces
set keepout [ord::microns_to_dbu $::env(MACRO_KEEPOUT)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    cut free $levels $row_height [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    cut free $levels $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set open $free
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    cut open $levels $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    cut open $levels $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set clearance [ord::microns_to_dbu $::env(SPARE_PIN_CLEARANCE)]
set targets $free
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} continue
    set box [$bterm getBBox]
    foreach areas {open targets} {
        cut $areas $levels $row_height [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
    }
}

# Spots: site-aligned origins at which the whole footprint lies on open
# rows, on every third row and about every 20 um
set core_x0 [[$block getCoreArea] xMin]
set pitch [expr {[ord::microns_to_dbu 20] / $site * $site}]
set spots {}
for {set first 0} {$first + $cluster_rows <= [llength $levels]} {incr first 3} {
    set y [lindex $levels $first]
    set span [dict get $open $y]
    for {set row 1} {$row < $cluster_rows} {incr row} {
        set level [lindex $levels [expr {$first + $row}]]
        if {$level != $y + $row * $row_height} {
            set span {}
            break
        }
        set span [intersect $span [dict get $open $level]]
    }
    foreach interval $span {
        lassign $interval a b
        set a [expr {$core_x0 + ($a - $core_x0 + $site - 1) / $site * $site}]
        set b [expr {$core_x0 + ($b - $width - $core_x0) / $site * $site}]
        for {set x $a} {$x < $b} {incr x $pitch} {
            lappend spots [list $x $y]
        }
        if {$a <= $b} { lappend spots [list $b $y] }
    }
}
if {[llength $spots] < $cluster_count} {
    utl::error FLW 1102 "free rows take [llength $spots] spare clusters of [ord::dbu_to_microns $width] by [ord::dbu_to_microns $height] um, not $cluster_count"
}

# Samples of the free rows that the clusters must cover, every third row
# and every 10 um
set samples {}
set step [ord::microns_to_dbu 10]
for {set index 0} {$index < [llength $levels]} {incr index 3} {
    set y [lindex $levels $index]
    foreach interval [dict get $targets $y] {
        lassign $interval a b
        for {set x [expr {$a + $step / 2}]} {$x < $b} {incr x $step} {
            lappend samples [list $x [expr {$y + $row_height / 2}]]
        }
    }
}

# Distances are Manhattan, from a sample to a cluster's centre.
proc centres {clusters width height} {
    return [lmap cluster $clusters {
        list [expr {[lindex $cluster 0] + $width / 2}] [expr {[lindex $cluster 1] + $height / 2}]
    }]
}

# each sample's nearest cluster and its distances to the nearest two
proc nearest_two {samples clusters width height} {
    set centres [centres $clusters $width $height]
    set result {}
    foreach sample $samples {
        lassign $sample x y
        set first ""
        set second ""
        set index 0
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$first eq "" || $distance < $first} {
                set second $first
                set first $distance
                set nearest $index
            } elseif {$second eq "" || $distance < $second} {
                set second $distance
            }
            incr index
        }
        lappend result [list $nearest $first [expr {$second eq "" ? $first : $second}]]
    }
    return $result
}

proc overlaps {spot clusters width height} {
    lassign $spot x y
    foreach cluster $clusters {
        if {abs([lindex $cluster 0] - $x) < $width && abs([lindex $cluster 1] - $y) < $height} {
            return 1
        }
    }
    return 0
}

# The spot that gives the least farthest distance when it replaces cluster
# index, if that is below limit. Samples are walked from the one farthest
# from the other clusters, so each spot is dropped once it can't win.
proc best_move {spots samples nearest clusters index width height limit} {
    set ranked {}
    foreach sample $samples distances $nearest {
        lassign $distances owner first second
        lappend ranked {*}$sample [expr {$owner == $index ? $second : $first}]
    }
    set ranked [lsort -integer -decreasing -stride 3 -index 2 $ranked]
    set others [lreplace $clusters $index $index]
    set best [list $limit ""]
    foreach spot $spots {
        set x [expr {[lindex $spot 0] + $width / 2}]
        set y [expr {[lindex $spot 1] + $height / 2}]
        set worst 0
        foreach {sample_x sample_y without} $ranked {
            if {$without <= $worst} break
            set distance [expr {min(abs($sample_x - $x) + abs($sample_y - $y), $without)}]
            if {$distance > $worst} {
                set worst $distance
                if {$worst >= [lindex $best 0]} break
            }
        }
        if {$worst < [lindex $best 0] && ![overlaps $spot $others $width $height]} {
            set best [list $worst $spot]
        }
    }
    return $best
}

# Positions
# Seeds: the first cluster at the spot nearest the mean of the samples,
# each further one at the spot nearest the sample then farthest from any.
# Rounds of k-means then move each cluster to the spot nearest the mean of
# the samples that it serves, which spreads them by area, and passes of a
# k-centre search last move one cluster at a time to whichever spot most
# lowers the farthest distance, until none does.
proc nearest_free_spot {spots x y clusters width height} {
    set best ""
    foreach spot $spots {
        set distance [expr {abs([lindex $spot 0] + $width / 2 - $x) + abs([lindex $spot 1] + $height / 2 - $y)}]
        if {($best eq "" || $distance < [lindex $best 0]) && ![overlaps $spot $clusters $width $height]} {
            set best [list $distance $spot]
        }
    }
    if {$best eq ""} {
        utl::error FLW 1103 "no room for spare cluster [expr {[llength $clusters] + 1}]"
    }
    return [lindex $best 1]
}

proc mean_of {samples} {
    set count [llength $samples]
    return [list [expr {[tcl::mathop::+ {*}[lmap sample $samples {lindex $sample 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap sample $samples {lindex $sample 1}]] / $count}]]
}

set clusters [list [nearest_free_spot $spots {*}[mean_of $samples] {} $width $height]]
while {[llength $clusters] < $cluster_count} {
    set farthest {-1 {}}
    foreach sample $samples distances [nearest_two $samples $clusters $width $height] {
        if {[lindex $distances 1] > [lindex $farthest 0]} {
            set farthest [list [lindex $distances 1] $sample]
        }
    }
    lappend clusters [nearest_free_spot $spots {*}[lindex $farthest 1] $clusters $width $height]
}

for {set round 0} {$round < 30} {incr round} {
    set groups {}
    foreach sample $samples distances [nearest_two $samples $clusters $width $height] {
        dict lappend groups [lindex $distances 0] $sample
    }
    set moved $clusters
    dict for {index group} $groups {
        lset moved $index [nearest_free_spot $spots {*}[mean_of $group] [lreplace $moved $index $index] $width $height]
    }
    if {$moved eq $clusters} break
    set clusters $moved
}

set nearest [nearest_two $samples $clusters $width $height]
set farthest [tcl::mathfunc::max {*}[lmap distances $nearest {lindex $distances 1}]]
for {set pass 0} {$pass < 10} {incr pass} {
    set moves 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [best_move $spots $samples $nearest $clusters $index $width $height $farthest] distance spot
        if {$spot eq ""} continue
        lset clusters $index $spot
        set nearest [nearest_two $samples $clusters $width $height]
        set farthest $distance
        incr moves
    }
    if {$moves == 0} break
}
set clusters [lsort -integer -index 1 [lsort -integer -index 0 $clusters]]

# Cells, ties and tie nets
set layout [lsort -integer -index 3 $layout]
set layout [lsort -integer -index 2 $layout]
set protected_cells {}
set tie_nets {}
set index 0
foreach cluster $clusters {
    lassign $cluster origin_x origin_y
    set name [format "%sc%02d" $prefix $index]
    set first [lsearch -exact -integer $levels $origin_y]
    set insts {}
    set loads {low {} high {}}
    foreach cell $layout {
        lassign $cell suffix master row offset
        set kind [regsub {_\d+$} $suffix ""]
        set y [lindex $levels [expr {$first + $row}]]
        set inst [odb::dbInst_create $block $master ${name}_$suffix]
        $inst setOrient [dict get $orients $y]
        $inst setLocation [expr {$origin_x + $offset}] $y
        $inst setPlacementStatus FIRM
        dict set insts $suffix $inst
        if {$kind ne "dff"} {
            lappend protected_cells [$inst getName]
        }
        if {$kind in {diode tielo tiehi}} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            dict lappend loads [expr {[$mterm getName] eq "RESET_B" ? "high" : "low"}] $iterm
        }
    }
    foreach {level tie pin} {low tielo L_LO high tiehi L_HI} {
        set pins [dict get $loads $level]
        for {set tie_index 0} {$tie_index * $max_fanout < [llength $pins]} {incr tie_index} {
            set net [odb::dbNet_create $block ${name}_${level}_$tie_index]
            [[dict get $insts ${tie}_$tie_index] findITerm $pin] connect $net
            foreach iterm [lrange $pins [expr {$tie_index * $max_fanout}] [expr {($tie_index + 1) * $max_fanout - 1}]] {
                $iterm connect $net
            }
            lappend tie_nets [$net getName]
        }
    }
    utl::info FLW 1104 [format "%s at %.2f %.2f um: %d cells, %.1f um2" $name \
        [ord::dbu_to_microns $origin_x] [ord::dbu_to_microns $origin_y] [llength $layout] $cluster_area]
    incr index
}
# Supplies go on first, since global_connect skips dont_touch cells.
global_connect

# Gates, ties and tie nets are kept from repair. The flops are not: the
# tree builder stops on a dont_touch flop (ODB-0370), and with their clock
# tied they are no sink of it anyway.
set_dont_touch [get_cells $protected_cells]
set_dont_touch [get_nets $tie_nets]

# Figures
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && ![string match $prefix* [$inst getName]]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set spare_area [expr {[llength $clusters] * $cluster_area}]
utl::info FLW 1105 [format "%d spare clusters of %.2f by %.2f um: %d cells, %.1f um2, %.2f%% of the %.0f um2 of other standard cells; no free row more than %.0f um from a cluster" \
    [llength $clusters] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [expr {[llength $clusters] * [llength $layout]}] \
    $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area [ord::dbu_to_microns $farthest]]
