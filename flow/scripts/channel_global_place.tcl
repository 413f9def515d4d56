# After global placement: scan chains, then strip buffers on nets that cross the SRAM column
set scripts [file dirname [info script]]
source [file join $scripts scan_stitch.tcl]
source [file join $scripts strip_buffers.tcl]
