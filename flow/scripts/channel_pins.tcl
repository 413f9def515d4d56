# Channel pins: the ADC interface on the north edge, all else on the south edge
source [file join [file dirname [info script]] pins.tcl]

set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set centre [expr {$die_width / 2}]
set pitch 2.4

# north: ADC pins centred on the die, the clock in the middle of its bus
set adc [concat [ports_like adc_rst_n] [lreverse [ports_like {adc_data*}]] \
    [ports_like {adc_ovr\[1\]}] [ports_like adc_clk] [ports_like {adc_ovr\[0\]}]]
place_along $adc north [expr {$centre - [llength $adc] * 2.0}] 4.0

# south: test and control west of the clock, rows east of it
set west [concat [ports_like test_mode] [ports_like scan_en] [ports_like {scan_in*}] [ports_like {scan_out*}] \
    [ports_like {trig_*}] [ports_like chan_free] [ports_like chan_busy] \
    [ports_like csr_req] [ports_like csr_write] [ports_like csr_ack] [ports_like {csr_addr*}] \
    [ports_like {csr_wdata*}] [ports_like {csr_rdata*}]]
set east [concat [ports_like row_valid] [ports_like row_ready] [ports_like row_last] \
    [ports_like {row_step*}] [ports_like {row_pos*}] [ports_like {row_data*}]]
place_along $west south [expr {$centre - 6.0 - [llength $west] * $pitch}] $pitch
place_along [list clk_core core_rst_n] south [expr {$centre - 2.4}] 4.8
place_along $east south [expr {$centre + 6.0}] $pitch

check_all_pins_placed
