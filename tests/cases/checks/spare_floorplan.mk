# Flow settings of the placed case in spare_floorplan.def
export MAX_ROUTING_LAYER = Metal5
export WEST_STRIP_WIDTH = 115
export MACRO_KEEPOUT = 4
export UTILIZATION_TARGET = 52
export SCAN_CHAINS = clk_core {0}
export SPARE_PREFIX = spare_
