# Views of the placed channel for the top: Liberty at one corner per session,
# since a session with several corners gives every view the slow
# clock-to-output, and the LEF once
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Without a driver on the clock pins, which write_timing_model would add to every arc.
set ::timing_view 1
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name sacc_channel_$::env(CORNERS) $::env(ABSTRACT_DIR)/sacc_channel_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/sacc_channel.lef
}
