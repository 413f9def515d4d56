# sacc_channel partition, hardened once and placed four times at the top

ifndef PROJECT_DIR
  PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = sacc_channel
export PLATFORM = ihp-sg13g2

# sources
DESIGN_JSON = $(PROJECT_DIR)/designs/sacc_channel.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
else
  export VERILOG_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*.sv)
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/sacc_channel.func.sdc
export PROJECT_SDC = $(SDC_FILE)

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# floorplan
export DIE_AREA = 0 0 820 1254
export CORE_AREA = 4.8 3.78 815.04 1250.22
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/channel_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/channel_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/channel_keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/channel_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Band heights from south to north, in um; the SRAM column fills the rest.
export WEST_STRIP_WIDTH = 115
export SOUTH_BAND_HEIGHT = 120
export LANE_BAND_HEIGHT = 65
export SRAM_BACK_GAP = 10
export MACRO_KEEPOUT = 4
# Cells over the core outside the SRAMs, as the floorplan check counts them
export UTILIZATION_TARGET = 52
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)

# placement
# Sizing may change a cell's width; the kit's default allows only same-footprint swaps.
override export MATCH_CELL_FOOTPRINT = 0
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/channel_global_place.tcl
# Spare cells for metal-only ECOs, in clusters four rows high placed after
# global placement (spare_cells.tcl). Eight clusters leave no free row
# farther than about 370 um from one, and take 2,322 um2.
export SPARE_PREFIX = spare_
export SPARE_CLUSTERS = 8
export SPARE_CLUSTER_ROWS = 4
export SPARE_PIN_CLEARANCE = 20
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/channel_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/global_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/global_connect.tcl
# Repair keeps the strip buffers, without which a net runs over the SRAMs.
export SKIP_BUFFER_REMOVAL = 1
# Slew and capacitance are repaired 20% inside their limits, which sign-off
# reads on the extracted wires. At 10% two strip nets of run R3 were still
# 0.1% over.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# scan chains: clock root and its scan port numbers
export SCAN_CHAINS = adc_clk {0 1 2} clk_core {3 4 5}
# Chains are planned at 450 flops against the specification's 500.
export SCAN_PLANNED_LENGTH = 450
export SCAN_MAX_LENGTH = 500

# clock tree
# IHP's Liberty fanout limit of 8 holds on the tree as well, so clusters stay
# at 8 sinks and the trunk from each pin is rebuffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# buf_16 took a sixth of the north band's free area in the first tree
export CTS_BUF_LIST = sg13g2_buf_8
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/channel_clock.tcl
# repeater heights of the ADC clock mux's test branch up the west strip, in um
export ADC_TEST_CLOCK_TAPS = 100 400 700 1000 1170
# Port budgets count from the built tree, so timing is repaired in the hook
# once the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/channel_cts.tcl
# Setup is repaired 0.1 ns past zero after the tree, since routing costs
# some of it, but not at placement, where the area is still judged.
export CTS_SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05
# report_checks from test_mode, which selects the ADC clock ahead of its
# reference pin, does not end once the tree is built.
export SKIP_REPORT_METRICS = 1

# routing
# Repair on extracted wires and fill go in once the router's own diode
# repair has found its sites.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/channel_route_repair.tcl
# Decap cells break M1.b next to some cells, so gaps get plain fill.
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
