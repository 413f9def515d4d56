# Physical flow through placement for both levels, on OpenROAD-flow-scripts.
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

# $(call level,LEVEL,SHORT,RTL,UPSTREAM,OTHER): synth-SHORT and place-SHORT for one level,
# whose hooks are every flow script but those of the OTHER level.
# Synthesis prints its cell counts. Placement runs through timing repair, then
# the timing checks of both modes and the floorplan check, and draws
# build/flow/LEVEL/placed.png; it fails after all of them have run.
define level
$(2)_WORK = $(FLOW_BUILD)/$(1)
$(2)_RESULTS = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
$(2)_CONFIG = $(FLOW_DIR)/$(1)/config.mk
$(2)_SDC = $(PROJECT_DIR)/constraints/$(1).func.sdc $(PROJECT_DIR)/constraints/$(1).shift.sdc
$(2)_HOOKS = $$(filter-out $$(FLOW_DIR)/scripts/$(5)_%,$$(wildcard $$(FLOW_DIR)/scripts/*.tcl $$(FLOW_DIR)/scripts/*.py)) \
    $$(PROJECT_DIR)/scripts/check_floorplan.py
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
	        CHECK_MODE=$$$$mode CHECK_SDC=$$(PROJECT_DIR)/constraints/$(1).$$$$mode.sdc || status=1; \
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

$(eval $(call level,sacc_channel,channel,$(CHANNEL_VERILOG),,top))
$(eval $(call level,sacc_top,top,$(TOP_VERILOG),$(FLOW_BUILD)/sacc_channel/abstract.done,channel))

# Channel views for the top, one corner per session: with several corners
# loaded, every view gets the slow corner's clock-to-output.
$(FLOW_BUILD)/sacc_channel/abstract.digest: $(FLOW_BUILD)/sacc_channel/place.done flow-always
	$(call digest,$@,$< $(FLOW_DIR)/scripts/abstract.tcl,)

$(FLOW_BUILD)/sacc_channel/abstract.done: $(FLOW_BUILD)/sacc_channel/abstract.digest
	rm -rf $(CHANNEL_ABSTRACT)
	for corner in slow typ fast; do \
	    $(channel_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	        CORNERS=$$corner ABSTRACT_DIR=$(CHANNEL_ABSTRACT) || exit 1; \
	done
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
