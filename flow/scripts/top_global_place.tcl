# After global placement: scan chains by location, then the row arbiter's
# anchored output registers are released to the legalizer.
source [file join [file dirname [info script]] scan_stitch.tcl]

set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_row_arbiter/* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
if {$released == 0} {
    utl::error FLW 952 "no anchored row arbiter register found"
}
