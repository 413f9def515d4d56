# Rebuffer chains
# repair_timing can string rebuffer cells one behind the other on a single
# load and then fail on the path it made: after the top's tree of run TR16,
# 40 of them stood ahead of u_row_arbiter/row_chan[1] and took 6 ns of a
# path that had 3 ns to spare without them. Every rebuffer cell whose
# output drives one other rebuffer cell alone, and the last cell of each
# such chain, is removed.
set block [ord::get_db_block]
set chain {}
foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
        dict set chain [$inst getName] 1
        dict set chain [[lindex $loads 0] getName] 1
    }
}
set names [dict keys $chain]
utl::info FLW 1160 "[llength $names] rebuffer cells in chains"
if {[llength $names]} {
    remove_buffers {*}$names
    estimate_parasitics -placement
}
