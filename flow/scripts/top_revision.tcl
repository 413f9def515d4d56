# Revision ties of BLOCK_ID, one tie-high and one tie-low cell a bit. They
# are dont_touch from the floorplan on, so that the tie repair does not
# replace them and no later step removes the unused one of each pair. Once
# the cells have places, each pair goes beside the gate that reads its bit,
# so that a metal-only change can move the bit to the other constant on
# the lower metals.
set block [ord::get_db_block]
set revision_cells {}
foreach inst [$block getInsts] {
    if {[string match {u_csr/g_revision*} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend revision_cells $inst
    }
}
if {[llength $revision_cells] != 16} {
    utl::error FLW 1110 "expected 16 revision tie cells, found [llength $revision_cells]"
}
foreach net [$block getNets] {
    if {[string match {u_csr/revision*} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

set moved 0
foreach bit {0 1 2 3 4 5 6 7} {
    set high [$block findInst "u_csr/g_revision\\\[$bit\\\].u_high"]
    set low [$block findInst "u_csr/g_revision\\\[$bit\\\].u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
        utl::error FLW 1111 "revision bit $bit has lost a tie cell"
    }

    # the bit's reader, on whichever tie drives it
    set reader ""
    foreach tie [list $high $low] {
        set net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set reader [$iterm getInst]
            }
        }
    }
    if {$reader eq ""} {
        utl::error FLW 1112 "revision bit $bit drives no gate"
    }
    if {[$reader getPlacementStatus] ni {PLACED FIRM}} continue

    lassign [$reader getLocation] x y
    foreach tie [list $high $low] {
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
    }
    incr moved
}
# global_connect skips dont_touch cells, so the pairs join the rails here
if {$moved > 0} {
    foreach inst $revision_cells {
        $inst setDoNotTouch 0
    }
    global_connect
    foreach inst $revision_cells {
        $inst setDoNotTouch 1
    }
}
utl::info FLW 1113 "revision ties dont_touch; $moved of 8 pairs placed beside their readers"
