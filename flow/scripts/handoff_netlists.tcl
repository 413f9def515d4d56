# Hand-off netlists of a level: for simulation and timing, and with supply
# pins for chip-level LVS
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Fill and decap cells have no signal pin and no place in a netlist. Antenna
# diodes have one and stay, because the SPEF names their pins and LVS
# extracts them from the layout. The flow's 6_final.v leaves them out.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
    set signals 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical $name
    }
}
if {![llength $physical]} {
    puts "handoff_netlists: [$block getName] has no fill cell, so its database is not a routed one"
    exit 1
}

write_verilog -remove_cells $physical $::env(NETLIST_DIR)/[$block getName].v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_DIR)/[$block getName].pg.v
puts "handoff_netlists: [$block getName], [dict size $masters] masters, [llength $physical] left out: [lsort $physical]"
