# Views of the channel for the top: Liberty at one corner per session,
# since a session with several corners gives every view the slow
# clock-to-output, and the LEF once
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$::env(CHANNEL_VIEW_STAGE) eq "placed"} {
    read_db $::env(RESULTS_DIR)/3_place.odb
} else {
    read_db $::env(RESULTS_DIR)/6_final.odb
}

# Without a driver on the clock pins, which write_timing_model would add to
# every arc, and with port delays against the built tree once there is one
set ::timing_view 1
set ::clock_tree_built [expr {$::env(CHANNEL_VIEW_STAGE) ne "placed"}]
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CHANNEL_VIEW_STAGE) eq "placed"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(RESULTS_DIR)/6_final.spef
}

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name sacc_channel_$::env(CORNERS) $::env(ABSTRACT_DIR)/sacc_channel_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/sacc_channel.lef
}
