# Before the top's global route
source [file join [file dirname [info script]] top_fastroute.tcl]
source [file join [file dirname [info script]] partition_diodes.tcl]
