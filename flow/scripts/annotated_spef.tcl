# read_annotated_spef FILE: reads a SPEF and stops unless every driver with
# a load has its parasitics. Only floating outputs (dummy clock loads, unread
# SRAM ports) may stay without.
proc read_annotated_spef {spef} {
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $name] || $name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" && [get_ports -quiet $name] eq ""} {
            utl::error FLW 965 "unparsed line from report_parasitic_annotation: $line"
        }
        # a port's net carries the port's name
        set nets [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$nets ni {"" NULL} && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        utl::error FLW 963 "[file tail $spef] leaves [llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 2]"
    }
    utl::info FLW 964 "parasitics from $spef"
}
