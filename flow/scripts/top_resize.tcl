# scan_en and test_mode are held by case analysis in the flow's constraints,
# which leaves their nets unrepaired: 4,600 loads on scan_en, and test_mode's
# wires to the partitions and the reset synchronizers at over 6 ns of slew.
# Released for this step, each gets a buffer tree within the limits like any
# other net.
unset_case_analysis [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] top_wire_rc.tcl]

# revision ties beside their readers
source [file join [file dirname [info script]] top_revision.tcl]
