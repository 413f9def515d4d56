# After the tree

set block [ord::get_db_block]
set column_x0 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend column_x0 [[$inst getBBox] xMin]
    }
}
set strip_x [expr {([[$block getCoreArea] xMin] + [tcl::mathfunc::min {*}$column_x0]) / 2}]

# Test clock branch of the ADC clock mux
# In shift the ADC-domain flops are clk_core sinks behind the mux and the
# ADC tree, so the mux's test input takes a fast branch straight from the
# pin up the west strip, which brings those flops level with the core flops
# (the figure is in the stage's shift report). Its repeaters stand at the
# heights below, in um.
set mux_input [[$block findInst u_adc_clock_mux/u_cell] findITerm A1]
set previous [[$block findBTerm clk_core] getNet]
$mux_input disconnect
set master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach height $::env(ADC_TEST_CLOCK_TAPS) {
    set repeater [odb::dbInst_create $block $master adc_test_clock$index]
    set net [odb::dbNet_create $block adc_test_clock${index}_net]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $previous
    [$repeater findITerm X] connect $net
    $repeater setLocation [expr {$strip_x - [$master getWidth] / 2}] [ord::microns_to_dbu $height]
    $repeater setPlacementStatus PLACED
    set previous $net
    incr index
}
$mux_input connect $previous
global_connect

# Nets that repair left across the SRAM column
source [file join [file dirname [info script]] strip_buffers.tcl]

# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
