# Views of the channel for the top: Liberty at one corner and one mode per
# session, since a session with several corners gives every view the slow
# clock-to-output, and the LEF once
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CHANNEL_VIEW_STAGE)
switch $stage {
    placed { read_db $::env(RESULTS_DIR)/3_place.odb }
    cts { read_db $::env(RESULTS_DIR)/4_cts.odb }
    routed { read_db $::env(RESULTS_DIR)/6_final.odb }
    default { utl::error FLW 961 "CHANNEL_VIEW_STAGE is $stage, not placed, cts or routed" }
}

# Without a driver on the clock pins, which write_timing_model would add to
# every arc, and with port delays against the built tree once there is one
set ::timing_view 1
set ::clock_tree_built [expr {$stage ne "placed"}]
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "routed"} {
    # the sign-off command's extraction of this corner
    source [file join [file dirname [info script]] annotated_spef.tcl]
    read_annotated_spef $::env(CHANNEL_VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# The shift view has the ADC-domain pins on clk_core, which the clock mux
# gives them in test mode. It has the same file name in a folder of its own,
# so that the top's shift checks and repair need only another CHANNEL_VIEWS.
set mode $::env(CHANNEL_VIEW_MODE)
switch $mode {
    func { set library sacc_channel_$::env(CORNERS) }
    shift { set library sacc_channel_shift_$::env(CORNERS) }
    default { utl::error FLW 962 "CHANNEL_VIEW_MODE is $mode, not func or shift" }
}
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $library $::env(ABSTRACT_DIR)/sacc_channel_$::env(CORNERS).lib

# The LEF blocks every layer of the partition over its whole outline. The
# blockage then does not depend on how far routing has got, so the top can
# be built against the views of an earlier stage and keep the same LEF.
if {$mode eq "func" && $::env(CORNERS) eq "slow"} {
    set lef_file $::env(ABSTRACT_DIR)/sacc_channel.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set die [[ord::get_db_block] getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set blockage "  OBS\n"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        append blockage "    LAYER $layer ;\n     RECT  $outline ;\n"
    }
    append blockage "  END\n"

    set channel [open $lef_file r]
    set text [read $channel]
    close $channel
    if {![regsub {  OBS\n.*?\n  END\n} $text $blockage text]} {
        utl::error FLW 960 "no OBS section in $lef_file"
    }
    set channel [open $lef_file w]
    puts -nonewline $channel $text
    close $channel
}
