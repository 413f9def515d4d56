# Setup repair after placement, hold left to the built tree
# The placement step's repair_timing repairs hold as well, against ideal
# clocks. In release 1.0 (run TR7) it put in 1,221 of the top's 3,108 hold
# cells before any clock latency was known, and the later repairs could only
# add to them. The step's own call is therefore made a setup repair here.
source [file join [file dirname [info script]] top_wire_rc.tcl]

rename ::repair_timing ::repair_timing_setup_and_hold
proc ::repair_timing {args} {
    utl::info FLW 981 "placement repair: setup only"
    ::repair_timing_setup_and_hold -setup {*}$args
}
