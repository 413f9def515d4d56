# Flow settings of the bad channel floorplan in bad_channel.def
export MAX_ROUTING_LAYER = TopMetal1
export WEST_STRIP_WIDTH = 115
export MACRO_KEEPOUT = 4
export UTILIZATION_TARGET = 52
export SCAN_CHAINS = adc_clk {0 1 2} clk_core {3 4 5}
export SCAN_PLANNED_LENGTH = 450
export SCAN_MAX_LENGTH = 500
