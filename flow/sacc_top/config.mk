# sacc_top: four placed channel partitions, the corner turn and the top logic

ifndef PROJECT_DIR
  PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = sacc_top
export PLATFORM = ihp-sg13g2

# sources
DESIGN_JSON = $(PROJECT_DIR)/designs/sacc_top.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
else
  export VERILOG_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*.sv)
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/sacc_top.func.sdc
export PROJECT_SDC = $(SDC_FILE)

# macros: the channel's placed views and the corner turn's SRAMs; a copy
# of the views may be named on the command line
CHANNEL_VIEWS ?= $(PROJECT_DIR)/build/flow/sacc_channel/abstract
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(CHANNEL_VIEWS)/sacc_channel.lef $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(CHANNEL_VIEWS)/sacc_channel_slow.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(CHANNEL_SRAM_LIB)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
    $(CHANNEL_VIEWS)/sacc_channel_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
    $(CHANNEL_VIEWS)/sacc_channel_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
    $(CHANNEL_VIEWS)/sacc_channel_typ.lib
# The channel's RTL is read with the top's and stays a black box, but its
# SRAM wrappers still name the two-port macro, so synthesis gets its view too.
CHANNEL_SRAM_LIB = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES = $(SLOW_LIB_FILES) $(CHANNEL_SRAM_LIB)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# floorplan
export DIE_AREA = 0 0 3600 1800
# The core starts at the partitions' west edge and ends 15.36 um from the
# east edge, both on the 0.48 um site grid. In y it runs to the last whole
# row under the north pins, so that the 20 um above the partitions has rows
# for the ADC port buffers, right between each pin and the partition pin it
# feeds.
export CORE_AREA = 15.36 11.34 3584.64 1795.50
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/top_fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
# The revision field's tie cells are kept from the floorplan's dead-logic
# removal and tie repair, and placed beside their readers after global
# placement (top_revision.tcl, also sourced by top_resize.tcl).
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_revision.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/top_rows.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/top_keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Partitions in a row along the north edge: the west one's origin, the
# least channel between two of them and the distance from the north edge.
# The floorplan takes the partition's size from its LEF and rounds the pitch
# up to whole 0.48 um tracks (849.6 um for 820 um wide partitions).
export PARTITION_X = 15.36
export PARTITION_CHANNEL = 29.6
export PARTITION_NORTH_GAP = 20
# The corner turn's SRAM row is flush with the south and east core edges,
# with gaps wide enough for the scan ports of the partitions above.
export SRAM_GAP = 30
export MACRO_KEEPOUT = 4
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
# During global placement the row arbiter's output registers stand in eight
# columns above the row_ pins, over a band left for the port buffers.
export PORT_BAND = 30
export ANCHOR_COLUMNS = 8

# placement
# Sizing may change a cell's width; the kit's default allows only same-footprint swaps.
override export MATCH_CELL_FOOTPRINT = 0
# The strip's cells fill about 40% of it outside the SRAMs. At a target of
# 0.60 the placer packed the corner turn at 60 to 68% over SRAMs 0 and 1,
# where global routing took all its iterations to clear the overflow, and
# left the band over SRAMs 2 and 3 empty.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_global_place.tcl
# Spare cells for metal-only ECOs (spare_cells.tcl), on the free rows of the
# top strip. The channels between the partitions and the rows above them are
# blocked, so no cluster stands there. The pin clearance is wider than the
# port band.
export SPARE_PREFIX = spare_
export SPARE_CLUSTERS = 16
export SPARE_CLUSTER_ROWS = 4
export SPARE_PIN_CLEARANCE = 40
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/global_connect.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/global_connect.tcl
# Every repair and the stage checks see the slow corner's wires scaled up
# (top_wire_rc.tcl). Extraction read about 1.33 times global route's wire
# capacitance in the channel and sign-off's slow corner takes 1.12 times
# that, which is 1.49, and 1.6 leaves some margin.
export WIRE_CAP_SCALE = 1.6
export WIRE_RES_SCALE = 1.2
# Repair keeps 20% below Liberty's slew and capacitance limits, for the
# wires that detailed routing lengthens beyond the scaled estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# scan chains: clock root and its scan port numbers
export SCAN_CHAINS = clk_core {24 25 26 27 28 29 30 31 32} cfg_clk {33}
# Chains are planned at 450 flops against the specification's 500.
export SCAN_PLANNED_LENGTH = 450
export SCAN_MAX_LENGTH = 500

# clock tree
# A scripted trunk and H carry clk_core to the partitions and to taps for
# the top's own registers and clock gates under each partition. The tree
# builder works only below the taps, the clock gates and the cfg_clk mux.
# IHP's Liberty fanout limit of 8 holds on the tree as well.
export TRUNK_BUFFER = sg13g2_buf_16
export TAP_BUFFER = sg13g2_buf_16
# The trunk and H route on Metal4 to TopMetal1 with double width and spacing
# on Metal4 and Metal5, about a quarter of the resistance of the default
# Metal3 wire, so a buf_16 drives 700 um of it in about 0.18 ns at the slow
# corner. At a spacing of 250 um a partition pin sat behind 17 buffers, at
# 700 um behind 8.
export CLOCK_ROUTING_LAYERS = Metal4-TopMetal1
export TRUNK_NDR_LAYERS = Metal4 Metal5
export TRUNK_SPACING = 700
export TRUNK_BELOW_PARTITIONS = 40
export TRUNK_EDGE_OFFSET = 10
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_8
# Leaves are balanced to 50 ps at the slow corner after the tree. Port
# budgets count from the built tree, so timing is repaired in the hook once
# the constraints have been read again.
export CLOCK_BALANCE_TOLERANCE = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export SETUP_SLACK_MARGIN = 0.1
# Hold is repaired after the tree (both modes) and at global route (func)
# with a small margin, and once routed on extracted wires in both modes
# (top_route_repair.tcl). In run TR2 hold read 0.061 ns at global route and
# -0.041 ns at sign-off, behind the corner turn's gated clocks, whose leaf
# wires the estimate takes at Metal5's figures, and up to release 1.0 a
# margin of 0.15 ns covered that. At 0.15 ns the tree's repair of run TR8
# put in 1,573 hold cells, at 0.05 ns 123.
export HOLD_SLACK_MARGIN = 0.05
export ROUTE_HOLD_MARGIN = 0.04
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_repair.tcl
