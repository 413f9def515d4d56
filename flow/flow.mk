# Physical flow of both levels on OpenROAD-flow-scripts: through placement for
# the top, to GDS and timing views for the channel.
# Each stage reruns when the digest of its inputs changes, not their dates.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(PROJECT_DIR)/build/flow
NUM_CORES ?= 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# RTL of a level: the files of designs/NAME.json, else every rtl/*.sv
design_files = $(addprefix $(PROJECT_DIR)/,$(if $(wildcard $(PROJECT_DIR)/designs/$(1).json),$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1).json),$(patsubst $(PROJECT_DIR)/%,%,$(wildcard $(PROJECT_DIR)/rtl/*.sv))))

# $(call digest,FILE,INPUTS,TEXT): rewrite FILE only when the inputs' content
# changes; a missing input stops the build
define digest
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).inputs
	@{ echo '$(3)'; cat $(1).inputs; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: flow-always
flow-always:

CHANNEL_VERILOG ?= $(call design_files,sacc_channel)
TOP_VERILOG ?= $(call design_files,sacc_top)
CHANNEL_ABSTRACT = $(FLOW_BUILD)/sacc_channel/abstract

# $(call mode_views,MODE): the channel's views for a top session in MODE,
# as a shell word. The shift views time the partitions' ADC-domain pins on
# clk_core, as their clock muxes do in test mode. The channel's own
# sessions read no CHANNEL_VIEWS.
mode_views = CHANNEL_VIEWS=$(or $(CHANNEL_VIEWS),$(CHANNEL_ABSTRACT))$$([ $(1) = shift ] && echo /shift)

# $(call level,LEVEL,SHORT,RTL,UPSTREAM): synth-SHORT and place-SHORT for one level,
# with SHORT_PLACE_HOOKS as the placement's own scripts.
# Synthesis prints its cell counts. Placement runs through timing repair, then
# the timing checks of both modes and the floorplan check, and draws
# build/flow/LEVEL/placed.png; it fails after all of them have run.
define level
$(2)_WORK = $(FLOW_BUILD)/$(1)
$(2)_RESULTS = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
$(2)_CONFIG = $(FLOW_DIR)/$(1)/config.mk
$(2)_SDC = $(PROJECT_DIR)/constraints/$(1).func.sdc $(PROJECT_DIR)/constraints/$(1).shift.sdc
$(2)_HOOKS = $$(addprefix $$(FLOW_DIR)/scripts/,$$($(2)_PLACE_HOOKS)) $$(PROJECT_DIR)/scripts/check_floorplan.py
$(2)_ORFS = $$(ORFS) DESIGN_CONFIG=$$($(2)_CONFIG) WORK_HOME=$$($(2)_WORK) VERILOG_FILES="$(3)"

$$($(2)_WORK)/synth.digest: $(4) flow-always
	$$(call digest,$$@,$(4) $(3) $$($(2)_CONFIG) $$($(2)_SDC),$(3))

$$($(2)_WORK)/synth.done: $$($(2)_WORK)/synth.digest
	$$($(2)_ORFS) clean_synth
	$$($(2)_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	SYNTH_DB=$$($(2)_RESULTS)/1_synth.odb SYNTH_REPORT=$$($(2)_WORK)/synth_cells.rpt \
	    $$(OPENROAD) $$(FLOW_DIR)/scripts/cell_counts.tcl
	cp $$< $$@

$$($(2)_WORK)/place.digest: $$($(2)_WORK)/synth.done flow-always
	$$(call digest,$$@,$$< $$($(2)_CONFIG) $$($(2)_SDC) $$($(2)_HOOKS),)

$$($(2)_WORK)/place.done: $$($(2)_WORK)/place.digest
	$$($(2)_ORFS) clean_floorplan clean_place
	$$($(2)_ORFS) do-floorplan do-place do-3_6_place_repair_timing
	cp $$($(2)_RESULTS)/3_6_place_repair_timing.odb $$($(2)_RESULTS)/3_place.odb
	@status=0; \
	for mode in func shift; do \
	    $$($(2)_ORFS) run RUN_SCRIPT=$$(FLOW_DIR)/scripts/place_checks.tcl RUN_LOG_NAME_STEM=place_checks_$$$$mode \
	        CHECK_MODE=$$$$mode CHECK_SDC=$$(PROJECT_DIR)/constraints/$(1).$$$$mode.sdc \
	        $$(call mode_views,$$$$mode) || status=1; \
	done; \
	openroad -python -no_splash $$(PROJECT_DIR)/scripts/check_floorplan.py $(1) $$($(2)_CONFIG) \
	    --odb $$($(2)_RESULTS)/3_place.odb || status=1; \
	$$(PYTHON_EXE) $$(FLOW_DIR)/scripts/placed_image.py $$($(2)_RESULTS)/3_place.def $$($(2)_WORK)/placed.png \
	    --lef $$(KIT)/lef/sg13g2_stdcell.lef $$(SRAM_DIR)/lef/*.lef $$(wildcard $$(CHANNEL_ABSTRACT)/*.lef) || status=1; \
	cat $$($(2)_WORK)/reports/ihp-sg13g2/$(1)/base/place_figures.rpt; \
	exit $$$$status
	cp $$< $$@

.PHONY: synth-$(2) place-$(2)
synth-$(2): $$($(2)_WORK)/synth.done
place-$(2): $$($(2)_WORK)/place.done
endef

# Placement hooks of each level, listed so that a new script of a later
# stage or of the other level does not send a level back to placement
channel_PLACE_HOOKS = cell_counts.tcl channel_global_place.tcl channel_keepouts.tcl channel_macros.tcl \
    channel_pdn.tcl channel_pins.tcl channel_resize.tcl fastroute.tcl global_connect.tcl make_tracks.tcl pins.tcl place_checks.tcl \
    scan_replace.tcl scan_stitch.tcl share_ties.tcl spare_cells.tcl strip_buffers.tcl placed_image.py
top_PLACE_HOOKS = cell_counts.tcl fastroute.tcl global_connect.tcl make_tracks.tcl pins.tcl place_checks.tcl \
    scan_replace.tcl scan_stitch.tcl share_ties.tcl spare_cells.tcl top_floorplan.tcl top_global_place.tcl top_keepouts.tcl top_pdn.tcl \
    top_place_repair.tcl top_resize.tcl top_revision.tcl top_rows.tcl top_wire_rc.tcl placed_image.py

$(eval $(call level,sacc_channel,channel,$(CHANNEL_VERILOG),))
$(eval $(call level,sacc_top,top,$(TOP_VERILOG),$(FLOW_BUILD)/sacc_channel/abstract.done))

# Channel from placement to GDS. Each stage runs its timing checks in both
# modes and keeps its figures in reports/.../STAGE_MODE.rpt.
CHANNEL_ROUTE_HOOKS = $(FLOW_DIR)/scripts/channel_clock.tcl $(FLOW_DIR)/scripts/channel_cts.tcl \
    $(FLOW_DIR)/scripts/shift_hold.tcl
CHANNEL_GRT_HOOKS = $(FLOW_DIR)/scripts/channel_grt.tcl
# Scripts that only read a finished stage or patch a routed one, and so are
# no input of placement
CHANNEL_REPORT_SCRIPTS = $(FLOW_DIR)/scripts/stage_checks.tcl $(FLOW_DIR)/scripts/routed_image.py \
    $(FLOW_DIR)/scripts/abstract.tcl
CHANNEL_REPORTS = $(channel_WORK)/reports/ihp-sg13g2/sacc_channel/base
CHANNEL_LOGS = $(channel_WORK)/logs/ihp-sg13g2/sacc_channel/base

# $(call channel_checks,DB,PARASITICS,EXTRA): stage checks of both modes,
# the shell's status left in $$status
define channel_checks
	status=0; \
	for mode in func shift; do \
	    $(channel_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/stage_checks.tcl RUN_LOG_NAME_STEM=$(basename $(1))_checks_$$mode \
	        CHECK_MODE=$$mode CHECK_SDC=$(PROJECT_DIR)/constraints/sacc_channel.$$mode.sdc \
	        CHECK_DB=$(1) CHECK_PARASITICS=$(2) $(3) || status=1; \
	done
endef

$(channel_WORK)/cts.digest: $(channel_WORK)/place.done flow-always
	$(call digest,$@,$< $(channel_CONFIG) $(channel_SDC) $(CHANNEL_ROUTE_HOOKS) $(FLOW_DIR)/scripts/strip_buffers.tcl,)

$(channel_WORK)/cts.done: $(channel_WORK)/cts.digest
	$(channel_ORFS) clean_cts
	$(channel_ORFS) do-cts
	$(channel_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	    SHIFT_SDC=$(PROJECT_DIR)/constraints/sacc_channel.shift.sdc
	@$(call channel_checks,4_cts.odb,placement); exit $$status
	cp $< $@

# Global route stops the flow on any overflow, or on setup slack that
# detailed routing can't be expected to recover. It repairs no antennas: a
# check of the global routes takes about 5 minutes and jumpers took 40 for
# 21 nets, so diodes go in after detailed routing, where only the nets that
# change are routed again.
$(channel_WORK)/grt.digest: $(channel_WORK)/cts.done flow-always
	$(call digest,$@,$< $(FLOW_DIR)/scripts/fastroute.tcl $(CHANNEL_GRT_HOOKS),)

$(channel_WORK)/grt.done: $(channel_WORK)/grt.digest
	$(channel_ORFS) clean_route
	$(channel_ORFS) do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/scripts/channel_grt.tcl MAX_REPAIR_ANTENNAS_ITER_GRT=
	@$(call channel_checks,5_1_grt.odb,global_routing,CHECK_SETUP_FLOOR=-0.3); \
	grep -h "GRT-0096\|Total *[0-9]" $(CHANNEL_LOGS)/5_1_grt.log | tail -n 4; \
	if ! grep -q "Total.*[0-9]" $(CHANNEL_LOGS)/5_1_grt.log; then echo "no overflow table in 5_1_grt.log"; status=1; fi; \
	overflow=$$(awk '/^Total/ {value = $$NF} END {print value + 0}' $(CHANNEL_LOGS)/5_1_grt.log); \
	if [ "$$overflow" != 0 ]; then echo "global route overflow $$overflow"; status=1; fi; \
	exit $$status
	cp $< $@

$(channel_WORK)/route.digest: $(channel_WORK)/grt.done flow-always
	$(call digest,$@,$< $(FLOW_DIR)/scripts/channel_route_repair.tcl $(FLOW_DIR)/scripts/channel_extract.tcl,)

# Detailed route, then the flow's own diode repair, which routes again only
# the nets that it changes, then repair on extracted wires and fill in the
# same session (channel_route_repair.tcl). The stage stops on any violation
# that the router leaves.
$(channel_WORK)/route.done: $(channel_WORK)/route.digest
	rm -f $(channel_RESULTS)/5_2_route.odb $(channel_RESULTS)/5_3_fillcell.odb $(channel_RESULTS)/5_route.*
	$(channel_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    SKIP_ANTENNA_REPAIR_POST_DRT=0 MAX_REPAIR_ANTENNAS_ITER_DRT=3
	@violations=$$(awk '/DRT-0199/ {value = $$NF} END {print value}' $(CHANNEL_LOGS)/5_2_route.log | tr -d .); \
	antennas=$$(awk '/ANT-0002/ {value = $$4} END {print value}' $(CHANNEL_LOGS)/5_2_route.log); \
	echo "router violations $$violations, antenna nets $$antennas"; \
	grep -h "FLW-097" $(CHANNEL_LOGS)/5_2_route.log; \
	if [ -z "$$violations" ] || [ -z "$$antennas" ]; then echo "no violation count in 5_2_route.log"; exit 1; fi; \
	if [ "$$violations" != 0 ]; then echo "detailed route left $$violations violations"; exit 1; fi
	cp $< $@

# Final database, extraction, GDS and a picture of the routed channel
$(channel_WORK)/gds.digest: $(channel_WORK)/route.done flow-always
	$(call digest,$@,$<,)

$(channel_WORK)/gds.done: $(channel_WORK)/gds.digest
	$(channel_ORFS) clean_finish
	$(channel_ORFS) do-finish do-gds
	@$(call channel_checks,6_final.odb,spef); \
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/routed_image.py $(channel_RESULTS)/6_final.gds $(channel_WORK)/routed.png || status=1; \
	exit $$status
	cp $< $@

.PHONY: cts-channel route-channel gds-channel
cts-channel: $(channel_WORK)/cts.done
route-channel: $(channel_WORK)/route.done
gds-channel: $(channel_WORK)/gds.done

# Channel views for the top, one corner per session: with several corners
# loaded, every view gets the slow corner's clock-to-output. They come from
# the routed channel, or with CHANNEL_VIEW_STAGE=placed from the placed one,
# which is enough for the top's synthesis and early checks in CI. Views of
# the built tree (CHANNEL_VIEW_STAGE=cts) let the top's layout start while
# the channel is routed; the LEF is the same at every stage.
CHANNEL_VIEW_STAGE ?= routed
ifeq ($(CHANNEL_VIEW_STAGE),placed)
  CHANNEL_VIEW_SOURCE = $(FLOW_BUILD)/sacc_channel/place.done
else ifeq ($(CHANNEL_VIEW_STAGE),cts)
  CHANNEL_VIEW_SOURCE = $(FLOW_BUILD)/sacc_channel/cts.done
else
  CHANNEL_VIEW_SOURCE = $(FLOW_BUILD)/sacc_channel/gds.done
endif

# The routed channel's views are timed with the parasitics that its sign-off
# times it with: the sign-off command's own extraction of each corner (slow
# with maximum RC, fast with minimum), from a run of its timing group alone.
# The flow's 6_final.spef comes from the kit's other rules file at nominal
# RC: timed with it, the view of R9 gave the latest register 1.966 ns behind
# the clk_core pin at the slow corner, against 2.012 ns with the sign-off
# extraction (runs/clock_figures.rst).
CHANNEL_RC = $(PROJECT_DIR)/build/signoff/rc_sacc_channel
CHANNEL_RC_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

$(FLOW_BUILD)/sacc_channel/rc.digest: $(FLOW_BUILD)/sacc_channel/gds.done flow-always
	$(call digest,$@,$< $(PROJECT_DIR)/signoff/sacc_channel.toml $(PROJECT_DIR)/signoff/sacc_channel.limits.toml $(channel_SDC),rc)

# The run's verdict is PARTIAL by design; what this stage needs is its SPEF
# of every corner.
$(FLOW_BUILD)/sacc_channel/rc.done: $(FLOW_BUILD)/sacc_channel/rc.digest
	cd $(PROJECT_DIR) && signoff run signoff/sacc_channel.toml --only timing -j $(SIGNOFF_CORES) --out $(CHANNEL_RC) \
	    > $(FLOW_BUILD)/sacc_channel/rc.log 2>&1 || { tail -20 $(FLOW_BUILD)/sacc_channel/rc.log; exit 1; }
	@grep "^SIGNOFF" $(FLOW_BUILD)/sacc_channel/rc.log
	@for corner in slow typ fast; do \
	    file=$(CHANNEL_RC)/parasitics/$$(echo "$(CHANNEL_RC_CORNERS)" | tr ' ' '\n' | sed -n "s/^$$corner://p").spef; \
	    [ -s $$file ] || { echo "rc: the sign-off run wrote no $$file"; exit 1; }; \
	done
	cp $< $@

.PHONY: rc-channel
rc-channel: $(FLOW_BUILD)/sacc_channel/rc.done

ifeq ($(CHANNEL_VIEW_STAGE),routed)
  CHANNEL_VIEW_RC = $(FLOW_BUILD)/sacc_channel/rc.done
endif

$(FLOW_BUILD)/sacc_channel/abstract.digest: $(CHANNEL_VIEW_SOURCE) $(CHANNEL_VIEW_RC) flow-always
	$(call digest,$@,$< $(CHANNEL_VIEW_RC) $(FLOW_DIR)/scripts/abstract.tcl $(channel_SDC),$(CHANNEL_VIEW_STAGE))

$(FLOW_BUILD)/sacc_channel/abstract.done: $(FLOW_BUILD)/sacc_channel/abstract.digest
	rm -rf $(CHANNEL_ABSTRACT)
	for corner in slow typ fast; do \
	    spef=$(CHANNEL_RC)/parasitics/$$(echo "$(CHANNEL_RC_CORNERS)" | tr ' ' '\n' | sed -n "s/^$$corner://p").spef; \
	    $(channel_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	        CORNERS=$$corner ABSTRACT_DIR=$(CHANNEL_ABSTRACT) CHANNEL_VIEW_STAGE=$(CHANNEL_VIEW_STAGE) \
	        CHANNEL_VIEW_MODE=func CHANNEL_VIEW_SPEF=$$spef || exit 1; \
	    $(channel_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_shift_$$corner \
	        CORNERS=$$corner ABSTRACT_DIR=$(CHANNEL_ABSTRACT)/shift CHANNEL_VIEW_STAGE=$(CHANNEL_VIEW_STAGE) \
	        CHANNEL_VIEW_MODE=shift CHANNEL_VIEW_SPEF=$$spef \
	        PROJECT_SDC=$(PROJECT_DIR)/constraints/sacc_channel.shift.sdc || exit 1; \
	done
	cp $(CHANNEL_ABSTRACT)/sacc_channel.lef $(CHANNEL_ABSTRACT)/shift/
	cp $< $@

.PHONY: abstract-channel
abstract-channel: $(FLOW_BUILD)/sacc_channel/abstract.done

# The floorplan check must reject the bad channel in tests/cases/floorplan
# with each finding that its README lists, and not merely stop.
FLOORPLAN_CASE = $(PROJECT_DIR)/tests/cases/floorplan

.PHONY: test-floorplan-check
test-floorplan-check:
	@mkdir -p $(FLOW_BUILD)
	@status=0; openroad -python -no_splash $(PROJECT_DIR)/scripts/check_floorplan.py sacc_channel \
	    $(FLOORPLAN_CASE)/config.mk --def $(FLOORPLAN_CASE)/bad_channel.def \
	    --lef $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	    > $(FLOW_BUILD)/floorplan_case.log 2>&1 || status=$$?; \
	cat $(FLOW_BUILD)/floorplan_case.log; \
	if [ $$status -ne 3 ]; then echo "check_floorplan.py gave status $$status, not 3 for findings"; exit 1; fi; \
	for finding in "is R0, not MX" "inside the keep-out" "adc_clk is on the south edge" "has a pin on TopMetal2" \
	        "MAX_ROUTING_LAYER is TopMetal1" "are no scan flops"; do \
	    grep -q "FAIL.*$$finding" $(FLOW_BUILD)/floorplan_case.log || { echo "missing finding: $$finding"; exit 1; }; \
	done; \
	echo "check_floorplan.py rejects the bad floorplan with every expected finding"
