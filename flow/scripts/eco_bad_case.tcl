# Bad case for eco_check.tcl, made from a routed database
read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Four buffers to spoil
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1" && [llength $buffers] < 4} {
        lappend buffers $inst
    }
}
lassign $buffers moved resized unrouted stub
if {$stub eq ""} {
    utl::error FLW 1150 "fewer than four sg13g2_buf_1 cells in $::env(ECO_START)"
}

# Cells moved, resized, removed and added
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
$resized swapMaster [[ord::get_db] findMaster sg13g2_buf_2]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
        break
    }
}

set added [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] eco_bad_added]
lassign [$moved getLocation] x y
$added setLocation $x $y
$added setPlacementStatus PLACED

# A net without wires
odb::dbWire_destroy [[[$unrouted findITerm X] getNet] getWire]

# A gate input on a 400 um Metal2 stub, towards the die's middle
set pin [$stub findITerm A]
$pin disconnect
set net [odb::dbNet_create $block eco_bad_stub]
$pin connect $net
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set die [$block getDieArea]
set end [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? $y + 400000 : $y - 400000}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal1] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia Via1_YY]
$encoder addPoint $x $end
$encoder end

# The database and a route log that ends on 3 violations
write_db $::env(ECO_FINAL)
set log [open $::env(ECO_ROUTE_LOG) w]
puts $log "\[INFO DRT-0199\]   Number of violations = 3."
close $log
