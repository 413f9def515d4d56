# Clock cells and macros alone, written as a DEF for the tree's picture
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# odb removes no dont_touch cell and no pin from a dont_touch net, such as
# the spare cells' ties, and this copy is only drawn.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {!$clock} {
        odb::dbInst_destroy $inst
    }
}
write_def $::env(VIEW_DEF)
