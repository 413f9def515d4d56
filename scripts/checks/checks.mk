# The project's own measurements, for what the sign-off command does not judge.
# LEVEL is sacc_channel or sacc_top. Each script takes the level's latest
# database unless one is named (ODB=...).

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_PROJECT := $(abspath $(CHECKS_DIR)/../..)
CHECKS_BUILD := $(CHECKS_PROJECT)/build/checks
CHECKS_CASES := $(CHECKS_PROJECT)/tests/cases/checks
CHECKS_KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECKS_PYTHON := openroad -python -no_splash

LEVEL ?= sacc_channel
level_results = $(CHECKS_PROJECT)/build/flow/$(1)/results/ihp-sg13g2/$(1)/base
level_reports = $(CHECKS_PROJECT)/build/flow/$(1)/reports/ihp-sg13g2/$(1)/base
latest_odb = $(firstword $(wildcard $(addprefix $(call level_results,$(1))/,$(2))))

.PHONY: four-state scan-shift hold-buffers clock-tree tm2-spacing checks
.PHONY: test-checks test-four-state test-scan-shift test-hold-buffers test-clock-tree test-tm2-spacing

four-state:
	python3 $(CHECKS_DIR)/four_state.py --out $(CHECKS_BUILD)/four_state

# At the top, chains 0 to 23 run through the channels, so the channel's
# netlist and chain report come too.
scan-shift: ODB ?= $(call latest_odb,$(LEVEL),6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
scan-shift: CHANNEL_ODB ?= $(call latest_odb,sacc_channel,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
scan-shift:
	@test -n "$(ODB)" || { echo "scan-shift: $(LEVEL) has no placed database"; exit 1; }
	$(if $(filter sacc_top,$(LEVEL)),@test -n "$(CHANNEL_ODB)" || { echo "scan-shift: the channel has no placed database"; exit 1; })
	python3 $(CHECKS_DIR)/scan_shift.py $(LEVEL) --odb $(ODB) \
	    --chains $(call level_reports,$(LEVEL))/scan_chains.rpt --out $(CHECKS_BUILD)/scan_shift/$(LEVEL) \
	    $(if $(filter sacc_top,$(LEVEL)),--block-odb $(CHANNEL_ODB) \
	        --block-chains $(call level_reports,sacc_channel)/scan_chains.rpt)

hold-buffers: ODB ?= $(call latest_odb,$(LEVEL),6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
hold-buffers:
	@test -n "$(ODB)" || { echo "hold-buffers: $(LEVEL) has no placed database"; exit 1; }
	$(CHECKS_PYTHON) $(CHECKS_DIR)/hold_buffers.py --odb $(ODB)

# The top is timed with the channel's views until its flat run is set up.
clock-tree: ODB ?= $(call latest_odb,$(LEVEL),6_final.odb 5_route.odb 4_cts.odb)
clock-tree:
	@test -n "$(ODB)" || { echo "clock-tree: $(LEVEL) has no database with a clock tree"; exit 1; }
	python3 $(CHECKS_DIR)/clock_tree.py $(LEVEL) --odb $(ODB) \
	    --out $(CHECKS_BUILD)/clock_tree/$(LEVEL) \
	    $(if $(filter sacc_top,$(LEVEL)),$(foreach corner,slow fast, \
	        --liberty $(corner):$(CHECKS_PROJECT)/build/flow/sacc_channel/abstract/sacc_channel_$(corner).lib))

# The top carries the chip's TopMetal2 grid: its GDS once there is one.
tm2-spacing: TM2_INPUT ?= $(or $(call latest_odb,sacc_top,6_final.gds),$(call latest_odb,sacc_top,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb))
tm2-spacing:
	@test -n "$(TM2_INPUT)" || { echo "tm2-spacing: sacc_top has no database with its power grid"; exit 1; }
	$(CHECKS_PYTHON) $(CHECKS_DIR)/tm2_spacing.py $(if $(filter %.gds,$(TM2_INPUT)),--gds,--odb) $(TM2_INPUT)

checks:
	@status=0; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory tm2-spacing || status=1; \
	for level in sacc_channel sacc_top; do \
	    for target in scan-shift hold-buffers clock-tree; do \
	        $(MAKE) --no-print-directory $$target LEVEL=$$level || status=1; \
	    done; \
	done; \
	exit $$status

# Each script must reject its bad case in tests/cases/checks with the
# finding that the case's README names, and not merely stop.
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/cases
	@status=0; $(2) > $(CHECKS_BUILD)/cases/$(1).log 2>&1 || status=$$?; \
	cat $(CHECKS_BUILD)/cases/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1) passed its bad case"; exit 1; fi; \
	grep -q "$(3)" $(CHECKS_BUILD)/cases/$(1).log || { echo "$(1) failed without the finding: $(3)"; exit 1; }; \
	echo "$(1) rejects its bad case"
endef

test-four-state:
	$(call expect_failure,four_state,python3 $(CHECKS_DIR)/four_state.py --design $(CHECKS_CASES)/unknown_outputs.json \
	    --out $(CHECKS_BUILD)/cases/four_state,UNKNOWN synth_trig = x)
	@grep -q "UNKNOWN spec_valid = z" $(CHECKS_BUILD)/cases/four_state.log || { echo "four_state missed the undriven spec_valid"; exit 1; }

test-scan-shift:
	$(call expect_failure,scan_shift,python3 $(CHECKS_DIR)/scan_shift.py broken_chain --netlist $(CHECKS_CASES)/broken_chain.v \
	    --chains $(CHECKS_CASES)/broken_chain.rpt --out $(CHECKS_BUILD)/cases/scan_shift,came out after 2 cycles)

test-hold-buffers:
	$(call expect_failure,hold_buffers,$(CHECKS_PYTHON) $(CHECKS_DIR)/hold_buffers.py --def $(CHECKS_CASES)/hold_heavy.def \
	    --lef $(CHECKS_KIT_LEF)/sg13g2_tech.lef $(CHECKS_KIT_LEF)/sg13g2_stdcell.lef,FAIL 15.33% is over 10%)

test-clock-tree:
	$(call expect_failure,clock_tree,python3 $(CHECKS_DIR)/clock_tree.py slow_clock_branch \
	    --verilog $(CHECKS_CASES)/slow_clock_branch.v --lef $(CHECKS_KIT_LEF)/sg13g2_tech.lef $(CHECKS_KIT_LEF)/sg13g2_stdcell.lef \
	    --sdc func:$(CHECKS_CASES)/slow_clock_branch.sdc --out $(CHECKS_BUILD)/cases/clock_tree,clk_core insertion 5.558 ns)
	@for finding in "clk_core skew 5.558 ns" "pins of clk_core's tree over 0.05 ns"; do \
	    grep -q "$$finding" $(CHECKS_BUILD)/cases/clock_tree.log || { echo "clock_tree missed: $$finding"; exit 1; }; \
	done

test-tm2-spacing:
	$(call expect_failure,tm2_spacing,$(CHECKS_PYTHON) $(CHECKS_DIR)/tm2_spacing.py --def $(CHECKS_CASES)/close_straps.def \
	    --lef $(CHECKS_KIT_LEF)/sg13g2_tech.lef,3.00 um apart over 100.00 um)
	@[ "$$(grep -c '^  FAIL at' $(CHECKS_BUILD)/cases/tm2_spacing.log)" -eq 1 ] || { echo "tm2_spacing flagged a pair that keeps the rule"; exit 1; }

test-checks: test-four-state test-scan-shift test-hold-buffers test-clock-tree test-tm2-spacing
