# Top from the placed database through clock tree and global route, and
# detailed routing on request. Included after flow/flow.mk, whose top_*
# variables it uses. Each stage runs the top's stage checks in both modes
# and keeps their figures in reports/.../STAGE_MODE.rpt.
#
# TOP_ROUTE_WORK runs the stages in another folder.

TOP_ROUTE_WORK ?= $(top_WORK)
# Detailed routing is most of the top's build (74 minutes of the release 1.0
# build at 4 threads). A layout repeats exactly only at the same count.
TOP_ROUTE_CORES ?= 8
TOP_ROUTE_VIEWS = $(or $(CHANNEL_VIEWS),$(CHANNEL_ABSTRACT))
TOP_ROUTE_RESULTS = $(TOP_ROUTE_WORK)/results/ihp-sg13g2/sacc_top/base
TOP_ROUTE_LOGS = $(TOP_ROUTE_WORK)/logs/ihp-sg13g2/sacc_top/base
TOP_ROUTE_ORFS = $(ORFS) NUM_CORES=$(TOP_ROUTE_CORES) DESIGN_CONFIG=$(top_CONFIG) WORK_HOME=$(TOP_ROUTE_WORK) VERILOG_FILES="$(TOP_VERILOG)" \
    SKIP_REPORT_METRICS=1
TOP_ROUTE_HOOKS = $(FLOW_DIR)/scripts/top_clock_trunk.tcl $(FLOW_DIR)/scripts/top_cts.tcl $(FLOW_DIR)/scripts/rebuffer_chains.tcl \
    $(FLOW_DIR)/scripts/shift_hold.tcl $(FLOW_DIR)/scripts/top_stage_checks.tcl $(FLOW_DIR)/scripts/top_fastroute.tcl

# $(call top_checks,DB,PARASITICS,EXTRA): stage checks of both modes, the
# shell's status left in $$status
define top_checks
	status=0; \
	for mode in func shift; do \
	    $(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_stage_checks.tcl RUN_LOG_NAME_STEM=$(basename $(1))_checks_$$mode \
	        CHECK_MODE=$$mode CHECK_SDC=$(PROJECT_DIR)/constraints/sacc_top.$$mode.sdc \
	        CHECK_DB=$(1) CHECK_PARASITICS=$(2) $(3) $(call mode_views,$$mode) || status=1; \
	done
endef

$(TOP_ROUTE_WORK)/cts.digest: $(TOP_ROUTE_RESULTS)/3_place.odb flow-always
	$(call digest,$@,$< $(top_CONFIG) $(top_SDC) $(TOP_ROUTE_HOOKS),)

# In shift the cfg_clk registers are clk_core sinks and the paths between
# the domains are timed, so hold is repaired again with the shift
# constraints on the tree's database. The picture shows the clock cells alone.
$(TOP_ROUTE_WORK)/cts.done: $(TOP_ROUTE_WORK)/cts.digest
	$(TOP_ROUTE_ORFS) clean_cts
	$(TOP_ROUTE_ORFS) do-cts
	$(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	    SHIFT_SDC=$(PROJECT_DIR)/constraints/sacc_top.shift.sdc $(call mode_views,shift)
	@$(call top_checks,4_cts.odb,placement); \
	VIEW_DB=$(TOP_ROUTE_RESULTS)/4_cts.odb VIEW_DEF=$(TOP_ROUTE_RESULTS)/4_cts_clock.def \
	    openroad -no_init -threads 1 -exit $(FLOW_DIR)/scripts/top_clock_view.tcl > $(TOP_ROUTE_LOGS)/4_cts_clock.log 2>&1 || status=1; \
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/placed_image.py $(TOP_ROUTE_RESULTS)/4_cts_clock.def $(TOP_ROUTE_WORK)/cts.png \
	    --lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/*.lef $(TOP_ROUTE_VIEWS)/sacc_channel.lef || status=1; \
	exit $$status
	cp $< $@

# Global route stops on any overflow, or on setup slack that detailed
# routing and its repair on extracted wires can't be expected to recover.
# Here the slow corner's wires are scaled by 1.6: release 1.0's worst path
# read -0.174 ns at this stage and +0.533 ns at sign-off, so the floor is
# -0.5 ns. The layer adjustments are set again before routing, since the
# floorplan stored the ones it had, and the partitions' edge diodes go in
# (partition_diodes.tcl).
TOP_GRT_HOOKS = $(FLOW_DIR)/scripts/top_grt.tcl $(FLOW_DIR)/scripts/top_fastroute.tcl $(FLOW_DIR)/scripts/partition_diodes.tcl

$(TOP_ROUTE_WORK)/grt.digest: $(TOP_ROUTE_WORK)/cts.done flow-always
	$(call digest,$@,$< $(TOP_GRT_HOOKS),)

$(TOP_ROUTE_WORK)/grt.done: $(TOP_ROUTE_WORK)/grt.digest
	$(TOP_ROUTE_ORFS) clean_route
	$(TOP_ROUTE_ORFS) do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/scripts/top_grt.tcl
	@$(call top_checks,5_1_grt.odb,global_routing,CHECK_SETUP_FLOOR=-0.5); \
	grep -h "GRT-0096\|Total *[0-9]" $(TOP_ROUTE_LOGS)/5_1_grt.log | tail -n 4; \
	if ! grep -q "Total.*[0-9]" $(TOP_ROUTE_LOGS)/5_1_grt.log; then echo "no overflow table in 5_1_grt.log"; status=1; fi; \
	overflow=$$(awk '/^Total/ {value = $$NF} END {print value + 0}' $(TOP_ROUTE_LOGS)/5_1_grt.log); \
	if [ "$$overflow" != 0 ]; then echo "global route overflow $$overflow"; status=1; fi; \
	exit $$status
	cp $< $@

$(TOP_ROUTE_WORK)/route.digest: $(TOP_ROUTE_WORK)/grt.done flow-always
	$(call digest,$@,$< $(FLOW_DIR)/scripts/top_route_repair.tcl $(FLOW_DIR)/scripts/channel_extract.tcl,)

# Detailed route and the flow's diode repair, then func hold repair on
# extracted wires in the same session (top_route_repair.tcl). The stage
# stops on any violation that the router leaves.
$(TOP_ROUTE_WORK)/route.done: $(TOP_ROUTE_WORK)/route.digest
	rm -f $(TOP_ROUTE_RESULTS)/5_2_route.odb $(TOP_ROUTE_RESULTS)/5_3_fillcell.odb $(TOP_ROUTE_RESULTS)/5_route.*
	$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@violations=$$(awk '/DRT-0199/ {value = $$NF} END {print value}' $(TOP_ROUTE_LOGS)/5_2_route.log | tr -d .); \
	echo "router violations $$violations"; \
	grep -h "FLW-099" $(TOP_ROUTE_LOGS)/5_2_route.log; \
	if [ -z "$$violations" ]; then echo "no violation count in 5_2_route.log"; exit 1; fi; \
	if [ "$$violations" != 0 ]; then echo "detailed route left $$violations violations"; exit 1; fi
	cp $< $@

.PHONY: cts-top grt-top route-top
cts-top: $(TOP_ROUTE_WORK)/cts.done
grt-top: $(TOP_ROUTE_WORK)/grt.done
route-top: $(TOP_ROUTE_WORK)/route.done
