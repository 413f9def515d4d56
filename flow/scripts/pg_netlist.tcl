# Netlist with supply pins for chip-level LVS
read_db $::env(PG_NETLIST_DB)
set block [ord::get_db_block]

# Fill and decap cells have no signal pin and no place in a netlist. Antenna
# diodes have one and stay, because LVS extracts them from the layout.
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
    puts "pg_netlist: [$block getName] has no fill or decap cell, so its database is not a routed one"
    exit 1
}

write_verilog -include_pwr_gnd -remove_cells $physical $::env(PG_NETLIST)
puts "pg_netlist: [$block getName], [dict size $masters] masters, [llength $physical] left out: [lsort $physical]"
