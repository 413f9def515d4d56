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
# Spare cells are known by this prefix, at both levels
SPARE_PREFIX ?= spare_
level_results = $(CHECKS_PROJECT)/build/flow/$(1)/results/ihp-sg13g2/$(1)/base
level_reports = $(CHECKS_PROJECT)/build/flow/$(1)/reports/ihp-sg13g2/$(1)/base
latest_odb = $(firstword $(wildcard $(addprefix $(call level_results,$(1))/,$(2))))

.PHONY: four-state scan-shift hold-buffers clock-tree tm2-spacing checks
.PHONY: test-checks test-four-state test-scan-shift test-hold-buffers test-clock-tree test-clock-tree-view test-tm2-spacing test-readout-assertion

four-state:
	python3 $(CHECKS_DIR)/four_state.py --out $(CHECKS_BUILD)/four_state

# At the top, chains 0 to 23 run through the channels, so the channel's
# netlist and chain report come too.
scan-shift: ODB ?= $(call latest_odb,$(LEVEL),6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
scan-shift: CHANNEL_ODB ?= $(call latest_odb,sacc_channel,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
scan-shift:
	@test -n "$(ODB)" || { echo "scan-shift: $(LEVEL) has no placed database"; exit 1; }
	$(if $(filter sacc_top,$(LEVEL)),@test -n "$(CHANNEL_ODB)" || { echo "scan-shift: the channel has no placed database"; exit 1; })
	python3 $(CHECKS_DIR)/scan_shift.py $(LEVEL) --odb $(ODB) --spare-prefix $(SPARE_PREFIX) \
	    --chains $(call level_reports,$(LEVEL))/scan_chains.rpt --out $(CHECKS_BUILD)/scan_shift/$(LEVEL) \
	    $(if $(filter sacc_top,$(LEVEL)),--block-odb $(CHANNEL_ODB) \
	        --block-chains $(call level_reports,sacc_channel)/scan_chains.rpt)

# Release 1.1's own targets, below the specification's 10%: the top's
# share cut from release 1.0's 9.18%, the channel's kept at its 1.91%.
# Spare cells are left out of the hold cells and of the cell area, so the
# share compares with release 1.1's, which had no spares.
HOLD_TARGET_sacc_top = 6.0
HOLD_TARGET_sacc_channel = 1.91
hold-buffers: ODB ?= $(call latest_odb,$(LEVEL),6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
hold-buffers:
	@test -n "$(ODB)" || { echo "hold-buffers: $(LEVEL) has no placed database"; exit 1; }
	$(CHECKS_PYTHON) $(CHECKS_DIR)/hold_buffers.py --odb $(ODB) --target $(HOLD_TARGET_$(LEVEL)) --spare-prefix $(SPARE_PREFIX)

# Clock figures with the parasitics of the level's sign-off run at each
# corner. The top is measured twice: as a level, with the channel's views of
# each mode standing for the partitions (in shift the partition's earliest
# and latest registers include its ADC-domain flops, which the test clock
# reaches through their clock mux), and across the hierarchy, flat through
# the partitions' netlists with the channel's SPEF in each of them.
CHECKS_CHANNEL_VIEWS = $(CHECKS_PROJECT)/build/flow/sacc_channel/abstract
level_spefs = $(foreach corner,slow fast,--spef $(corner):$(call signoff_spef,$(1),$(corner)))
partition_spefs = $(foreach corner,slow fast,$(foreach index,0 1 2 3,--spef $(corner):$(call signoff_spef,sacc_channel,$(corner)):u_chan$(index)))
clock-tree: ODB ?= $(call latest_odb,$(LEVEL),6_final.odb 5_route.odb 4_cts.odb)
clock-tree: CHANNEL_ODB ?= $(call latest_odb,sacc_channel,6_final.odb)
clock-tree: CLOCK_TREE_FLAT = $(and $(filter sacc_top,$(LEVEL)),$(filter %/6_final.odb,$(ODB)))
clock-tree:
	@test -n "$(ODB)" || { echo "clock-tree: $(LEVEL) has no database with a clock tree"; exit 1; }
	$(if $(CLOCK_TREE_FLAT),$(call timing_views,sacc_top,$(ODB)))
	$(if $(CLOCK_TREE_FLAT),$(call timing_views,sacc_channel,$(CHANNEL_ODB)))
	status=0; \
	python3 $(CHECKS_DIR)/clock_tree.py $(LEVEL) --odb $(ODB) \
	    --out $(CHECKS_BUILD)/clock_tree/$(LEVEL) $(if $(filter %/6_final.odb,$(ODB)),$(call level_spefs,$(LEVEL))) \
	    $(if $(filter sacc_top,$(LEVEL)),$(foreach corner,slow fast, \
	        --liberty func:$(corner):$(CHECKS_CHANNEL_VIEWS)/sacc_channel_$(corner).lib \
	        --liberty shift:$(corner):$(CHECKS_CHANNEL_VIEWS)/shift/sacc_channel_$(corner).lib)) || status=1; \
	$(if $(CLOCK_TREE_FLAT),echo "clock_tree: sacc_top across the hierarchy"; \
	python3 $(CHECKS_DIR)/clock_tree.py sacc_top \
	    --verilog $(TIMING_VIEWS)/sacc_top.v $(TIMING_VIEWS)/sacc_channel.v \
	    --out $(CHECKS_BUILD)/clock_tree/sacc_top_flat $(call level_spefs,sacc_top) $(partition_spefs) || status=1;) \
	exit $$status

# The top carries the chip's TopMetal2 grid: its GDS once there is one.
tm2-spacing: TM2_INPUT ?= $(or $(call latest_odb,sacc_top,6_final.gds),$(call latest_odb,sacc_top,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb))
tm2-spacing:
	@test -n "$(TM2_INPUT)" || { echo "tm2-spacing: sacc_top has no database with its power grid"; exit 1; }
	$(CHECKS_PYTHON) $(CHECKS_DIR)/tm2_spacing.py $(if $(filter %.gds,$(TM2_INPUT)),--gds,--odb) $(TM2_INPUT)

# Antenna ratios across the partitions' edges, which neither the router nor
# the sign-off command sees, in the top's merged GDS (about half an hour).
.PHONY: antenna-strict test-antenna-strict
antenna-strict: ANTENNA_GDS ?= $(call latest_odb,sacc_top,6_final.gds)
antenna-strict:
	@test -n "$(ANTENNA_GDS)" || { echo "antenna-strict: sacc_top has no GDS"; exit 1; }
	python3 $(CHECKS_DIR)/antenna_strict.py --gds $(ANTENNA_GDS) --top sacc_top --out $(CHECKS_BUILD)/antenna_strict --threads 4

test-antenna-strict:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(or $(PYTHON_EXE),python3) $(CHECKS_CASES)/antenna_gate.py $(CHECKS_BUILD)/cases/antenna_gate.gds
	$(call expect_failure,antenna_strict,python3 $(CHECKS_DIR)/antenna_strict.py --gds $(CHECKS_BUILD)/cases/antenna_gate.gds \
	    --top antenna_gate --out $(CHECKS_BUILD)/cases/antenna_strict --threads 2,Ant.b_Metal1)

# Timing of the final databases in sta, one session for each mode and corner.
# A level's netlist is written from its database (timing_views.tcl), and its
# parasitics are those of the level's sign-off run at that corner: slow with
# maximum RC, fast with minimum. A level without a sign-off run fails here.
.PHONY: flat-timing hold-by-domain test-flat-timing test-hold-by-domain
TIMING_VIEWS = $(CHECKS_BUILD)/flat_timing
TIMING_STA = timeout 3600 sta -no_init -no_splash -threads 2 -exit
SIGNOFF_RC = $(CHECKS_PROJECT)/build/signoff
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
# $(call signoff_spef,LEVEL,CORNER): the SPEF of LEVEL's sign-off run at CORNER (slow or fast)
signoff_spef = $(SIGNOFF_RC)/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
# the same in a shell loop over $$corner
shell_signoff_spef = $(SIGNOFF_RC)/$(1)/parasitics/$$([ $$corner = slow ] && echo $(SIGNOFF_CORNER_slow) || echo $(SIGNOFF_CORNER_fast)).spef

# $(call timing_views,LEVEL,ODB): LEVEL.v in TIMING_VIEWS
define timing_views
	@test -n "$(2)" || { echo "$(1) has no 6_final.odb"; exit 1; }
	@mkdir -p $(TIMING_VIEWS)
	@VIEWS_ODB=$(2) VIEWS_OUT=$(TIMING_VIEWS)/$(1) \
	    timeout 3600 openroad -no_init -no_splash -threads 2 -exit $(CHECKS_DIR)/timing_views.tcl \
	    > $(TIMING_VIEWS)/$(1)_views.log 2>&1; \
	status=$$?; grep "^timing_views:\|ERROR\|^Error" $(TIMING_VIEWS)/$(1)_views.log; exit $$status
endef

# sacc_top flat: the channel's netlist serves every partition instance, and
# its SPEF is read once for each.
flat-timing: TOP_ODB ?= $(call latest_odb,sacc_top,6_final.odb)
flat-timing: CHANNEL_ODB ?= $(call latest_odb,sacc_channel,6_final.odb)
flat-timing:
	$(call timing_views,sacc_top,$(TOP_ODB))
	$(call timing_views,sacc_channel,$(CHANNEL_ODB))
	@status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        log=$(TIMING_VIEWS)/$${mode}_$$corner.log; \
	        TIMING_TOP=sacc_top TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	        TIMING_SDC=$(CHECKS_PROJECT)/constraints/sacc_top.$$mode.sdc \
	        TIMING_NETLISTS="$(TIMING_VIEWS)/sacc_top.v $(TIMING_VIEWS)/sacc_channel.v" \
	        TIMING_SPEF=$(call shell_signoff_spef,sacc_top) TIMING_PARTITION_SPEF=$(call shell_signoff_spef,sacc_channel) \
	        TIMING_OUT=$(TIMING_VIEWS) $(TIMING_STA) $(CHECKS_DIR)/flat_timing.tcl > $$log 2>&1 || status=1; \
	        grep -v "^Warning 1010" $$log; \
	    done; \
	done; \
	exit $$status

# The top is timed flat, as by flat-timing, and also as a level with the
# channel's views of each mode (HOLD_VIEWS, rows named sacc_top views).
HOLD_OUT = $(CHECKS_BUILD)/hold_by_domain
HOLD_FLAT = $(filter sacc_top,$(LEVEL))
hold-by-domain: ODB ?= $(call latest_odb,$(LEVEL),6_final.odb)
hold-by-domain: CHANNEL_ODB ?= $(call latest_odb,sacc_channel,6_final.odb)
hold-by-domain:
	$(call timing_views,$(LEVEL),$(ODB))
	$(if $(HOLD_FLAT),$(call timing_views,sacc_channel,$(CHANNEL_ODB)))
	@mkdir -p $(HOLD_OUT)
	@echo "level,mode,corner,clock,worst_hold_ns,failing_endpoints" > $(HOLD_OUT)/$(LEVEL).csv
	@status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        log=$(HOLD_OUT)/$(LEVEL)_$${mode}_$$corner.log; \
	        TIMING_TOP=$(LEVEL) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	        TIMING_SDC=$(CHECKS_PROJECT)/constraints/$(LEVEL).$$mode.sdc \
	        TIMING_NETLISTS="$(TIMING_VIEWS)/$(LEVEL).v $(if $(HOLD_FLAT),$(TIMING_VIEWS)/sacc_channel.v)" \
	        TIMING_SPEF=$(call shell_signoff_spef,$(LEVEL)) TIMING_PARTITION_SPEF="$(if $(HOLD_FLAT),$(call shell_signoff_spef,sacc_channel))" \
	        TIMING_CSV=$(HOLD_OUT)/$(LEVEL).csv $(TIMING_STA) $(CHECKS_DIR)/hold_by_domain.tcl > $$log 2>&1 || status=1; \
	        grep -v "^Warning 1010" $$log; \
	        $(if $(HOLD_FLAT),log=$(HOLD_OUT)/$(LEVEL)_views_$${mode}_$$corner.log; \
	        TIMING_TOP=$(LEVEL) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_LEVEL_NAME="$(LEVEL) views" \
	        TIMING_SDC=$(CHECKS_PROJECT)/constraints/$(LEVEL).$$mode.sdc TIMING_NETLISTS="$(TIMING_VIEWS)/$(LEVEL).v" \
	        TIMING_SPEF=$(call shell_signoff_spef,$(LEVEL)) \
	        TIMING_PARTITION_VIEW=$(CHECKS_CHANNEL_VIEWS)$$([ $$mode = shift ] && echo /shift)/sacc_channel_$$corner.lib \
	        TIMING_CSV=$(HOLD_OUT)/$(LEVEL).csv $(TIMING_STA) $(CHECKS_DIR)/hold_by_domain.tcl > $$log 2>&1 || status=1; \
	        grep -v "^Warning 1010" $$log;) \
	    done; \
	done; \
	column -s, -t $(HOLD_OUT)/$(LEVEL).csv; \
	echo "hold_by_domain: table in $(HOLD_OUT)/$(LEVEL).csv"; \
	exit $$status

# Hold cells of a level by the stage that added them and by the endpoint
# that binds each one. HOLD_STAGES lists label=database:mode in flow order,
# where mode is the one that the stage repairs (func, shift or none), with
# the final database last; a cell belongs to the first database that holds
# its name. The final database is timed as hold-by-domain times the level,
# the top with the channel's views of each mode.
HOLD_BREAKDOWN_OUT = $(CHECKS_BUILD)/hold_breakdown/$(LEVEL)
HOLD_STAGES_sacc_channel = place=3_place.odb:func cts=4_1_cts.odb:func shift=4_cts.odb:shift grt=5_1_grt.odb:func route=6_final.odb:func
HOLD_STAGES_sacc_top = place=3_place.odb:func cts=4_1_cts.odb:func shift=4_cts.odb:shift grt=5_1_grt.odb:func route=6_final.odb:func
HOLD_STAGES ?= $(HOLD_STAGES_$(LEVEL))
HOLD_RESULTS ?= $(call level_results,$(LEVEL))
hold_stage_file = $(firstword $(subst :, ,$(lastword $(subst =, ,$(1)))))
HOLD_FINAL = $(foreach file,$(call hold_stage_file,$(lastword $(HOLD_STAGES))),$(if $(filter /%,$(file)),$(file),$(HOLD_RESULTS)/$(file)))
HOLD_VIEWS = $(foreach mode,func shift,$(foreach corner,slow fast,$(mode):$(corner):$(HOLD_BREAKDOWN_OUT)/endpoints_$(mode)_$(corner).csv))

.PHONY: hold-breakdown test-hold-breakdown
hold-breakdown: TIMING_VIEWS = $(HOLD_BREAKDOWN_OUT)
hold-breakdown:
	@mkdir -p $(HOLD_BREAKDOWN_OUT) && rm -f $(HOLD_BREAKDOWN_OUT)/*.csv
	$(CHECKS_PYTHON) $(CHECKS_DIR)/hold_breakdown.py cells --results $(HOLD_RESULTS) --stages "$(HOLD_STAGES)" \
	    --spare-prefix $(SPARE_PREFIX) --out $(HOLD_BREAKDOWN_OUT)
	$(call timing_views,$(LEVEL),$(HOLD_FINAL))
	@status=0; \
	for corner in slow fast; do \
	    jobs=""; \
	    for mode in func shift; do \
	        TIMING_TOP=$(LEVEL) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	        TIMING_SDC=$(CHECKS_PROJECT)/constraints/$(LEVEL).$$mode.sdc TIMING_NETLISTS="$(HOLD_BREAKDOWN_OUT)/$(LEVEL).v" \
	        TIMING_SPEF=$(call shell_signoff_spef,$(LEVEL)) \
	        $(if $(filter sacc_top,$(LEVEL)),TIMING_PARTITION_VIEW=$(CHECKS_CHANNEL_VIEWS)$$([ $$mode = shift ] && echo /shift)/sacc_channel_$$corner.lib) \
	        HOLD_CELLS=$(HOLD_BREAKDOWN_OUT)/hold_cells.csv HOLD_ENDPOINTS=$(HOLD_BREAKDOWN_OUT)/endpoints_$${mode}_$$corner.csv \
	        $(TIMING_STA) $(CHECKS_DIR)/hold_breakdown.tcl > $(HOLD_BREAKDOWN_OUT)/$${mode}_$$corner.log 2>&1 & \
	        jobs="$$jobs $$!"; \
	    done; \
	    for job in $$jobs; do wait $$job || status=1; done; \
	done; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        grep -v "^Warning 1010" $(HOLD_BREAKDOWN_OUT)/$${mode}_$$corner.log; \
	    done; \
	done; \
	[ $$status -eq 0 ] || { echo "hold_breakdown: a timing run failed"; exit 1; }; \
	python3 $(CHECKS_DIR)/hold_breakdown.py report $(LEVEL) --stages "$(HOLD_STAGES)" --endpoints $(HOLD_VIEWS) --out $(HOLD_BREAKDOWN_OUT)

# A hold cell whose only load drives nothing fails the breakdown, and so
# does a listed stage database that is missing.
HOLD_CASE = $(CHECKS_CASES)/hold_idle
HOLD_CASE_OUT = $(CHECKS_BUILD)/cases/hold_breakdown
HOLD_CASE_CELLS = $(CHECKS_PYTHON) $(CHECKS_DIR)/hold_breakdown.py cells --top hold_idle --out $(HOLD_CASE_OUT) \
    --lef $(CHECKS_KIT_LEF)/sg13g2_tech.lef $(CHECKS_KIT_LEF)/sg13g2_stdcell.lef

test-hold-breakdown:
	@rm -rf $(HOLD_CASE_OUT) && mkdir -p $(HOLD_CASE_OUT)
	@$(HOLD_CASE_CELLS) --stages "route=$(HOLD_CASE).v:func" > $(HOLD_CASE_OUT)/cells.log 2>&1 || \
	    { cat $(HOLD_CASE_OUT)/cells.log; echo "hold_breakdown could not list the case's hold cells"; exit 1; }
	@TIMING_TOP=hold_idle TIMING_MODE=func TIMING_CORNER=fast TIMING_NETLISTS=$(HOLD_CASE).v TIMING_SPEF=$(HOLD_CASE).spef \
	    TIMING_SDC=$(HOLD_CASE).sdc HOLD_CELLS=$(HOLD_CASE_OUT)/hold_cells.csv HOLD_ENDPOINTS=$(HOLD_CASE_OUT)/endpoints_func_fast.csv \
	    $(TIMING_STA) $(CHECKS_DIR)/hold_breakdown.tcl > $(HOLD_CASE_OUT)/func_fast.log 2>&1 || \
	    { cat $(HOLD_CASE_OUT)/func_fast.log; echo "hold_breakdown could not time the case"; exit 1; }
	$(call expect_failure,hold_breakdown,python3 $(CHECKS_DIR)/hold_breakdown.py report hold_idle --stages "route=hold_idle.v:func" \
	    --endpoints func:fast:$(HOLD_CASE_OUT)/endpoints_func_fast.csv --out $(HOLD_CASE_OUT),hold3 protects no endpoint with a hold check)
	@grep -q "FAIL 1 of 3 hold cells" $(CHECKS_BUILD)/cases/hold_breakdown.log || { echo "hold_breakdown did not break down hold1 and hold2"; exit 1; }
	@grep -q "2 spare cells (spare_\*) left out" $(HOLD_CASE_OUT)/cells.log || { echo "hold_breakdown did not leave out spare_c00_dly_0"; exit 1; }
	$(call expect_failure,hold_breakdown_stage,$(HOLD_CASE_CELLS) --stages "place=$(HOLD_CASE)_place.odb:func route=$(HOLD_CASE).v:func",missing file $(HOLD_CASE)_place.odb (stage place))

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
	$(call expect_failure,scan_shift_spare,python3 $(CHECKS_DIR)/scan_shift.py spare_chain --netlist $(CHECKS_CASES)/spare_chain.v \
	    --chains $(CHECKS_CASES)/spare_chain.rpt --out $(CHECKS_BUILD)/cases/scan_shift_spare,FAIL spare flop spare_c00_dff_0 takes its scan data from q0)
	@grep -q "1 of 2 spare flops (spare_\*) on no chain" $(CHECKS_BUILD)/cases/scan_shift_spare.log || { echo "scan_shift failed the tied spare flop"; exit 1; }

test-hold-buffers:
	$(call expect_failure,hold_buffers,$(CHECKS_PYTHON) $(CHECKS_DIR)/hold_buffers.py --def $(CHECKS_CASES)/hold_heavy.def \
	    --lef $(CHECKS_KIT_LEF)/sg13g2_tech.lef $(CHECKS_KIT_LEF)/sg13g2_stdcell.lef,FAIL 15.33% is over 10%)
	@grep -q "2 spare cells (spare_\*) of 25 um2 left out" $(CHECKS_BUILD)/cases/hold_buffers.log || { echo "hold_buffers did not leave out the spares"; exit 1; }

test-clock-tree:
	$(call expect_failure,clock_tree,python3 $(CHECKS_DIR)/clock_tree.py slow_clock_branch \
	    --verilog $(CHECKS_CASES)/slow_clock_branch.v \
	    --sdc func:$(CHECKS_CASES)/slow_clock_branch.sdc --out $(CHECKS_BUILD)/cases/clock_tree,clk_core insertion 5.558 ns)
	@for finding in "clk_core skew 5.558 ns" "pins of clk_core's tree over 0.05 ns"; do \
	    grep -q "$$finding" $(CHECKS_BUILD)/cases/clock_tree.log || { echo "clock_tree missed: $$finding"; exit 1; }; \
	done
	$(call expect_failure,clock_tree_spef,python3 $(CHECKS_DIR)/clock_tree.py slow_clock_branch \
	    --verilog $(CHECKS_CASES)/slow_clock_branch.v --spef slow:$(CHECKS_CASES)/slow_clock_branch_data_only.spef \
	    --spef fast:$(CHECKS_CASES)/slow_clock_branch_data_only.spef \
	    --sdc func:$(CHECKS_CASES)/slow_clock_branch.sdc --out $(CHECKS_BUILD)/cases/clock_tree_spef,clock drivers have no parasitics)

# The channel's registers spread out behind its clock pin, as its timing view says.
test-clock-tree-view:
	$(call expect_failure,clock_tree_view,python3 $(CHECKS_DIR)/clock_tree.py wide_block_top \
	    --verilog $(CHECKS_CASES)/wide_block_view.v \
	    --liberty slow:$(CHECKS_CASES)/wide_block_view.lib --liberty fast:$(CHECKS_CASES)/wide_block_view.lib \
	    --sdc func:$(CHECKS_CASES)/wide_block_view.sdc --out $(CHECKS_BUILD)/cases/clock_tree_view,clk_core skew 0.700 ns in u_chan0)
	@grep -q "clk_core skew 1.052 ns in all" $(CHECKS_BUILD)/cases/clock_tree_view.log || { echo "clock_tree missed the block's skew"; exit 1; }

# Placed cells of a level by kind, against its synthesized netlist
CELL_KINDS_LEF = $(CHECKS_KIT_LEF)/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
.PHONY: cell-kinds test-cell-kinds
cell-kinds:
	@mkdir -p $(CHECKS_BUILD)/cell_kinds
	python3 $(CHECKS_DIR)/cell_kinds.py $(LEVEL) --routed $(call level_results,$(LEVEL))/6_final.def \
	    --synth $(call level_results,$(LEVEL))/1_2_yosys.v --lef $(CELL_KINDS_LEF) --csv $(CHECKS_BUILD)/cell_kinds/$(LEVEL).csv \
	    --spare-prefix $(SPARE_PREFIX)

test-cell-kinds:
	$(call expect_failure,cell_kinds,python3 $(CHECKS_DIR)/cell_kinds.py slow_clock_branch \
	    --routed $(CHECKS_CASES)/cell_kinds_unknown.def --synth $(CHECKS_CASES)/slow_clock_branch.v --lef $(CELL_KINDS_LEF),1 cells match no rule, such as mystery_cell_1)
	$(call expect_failure,cell_kinds_spares,python3 $(CHECKS_DIR)/cell_kinds.py slow_clock_branch \
	    --routed $(CHECKS_CASES)/cell_kinds_spares.def --synth $(CHECKS_CASES)/slow_clock_branch.v --lef $(CELL_KINDS_LEF),such as spare_c00_inv_1 (sg13g2_inv_2))
	@grep -q "^cell_kinds: 1 cells match no rule" $(CHECKS_BUILD)/cases/cell_kinds_spares.log || { echo "cell_kinds did not know the other spares"; exit 1; }

# Pins by edge and layer and the supply straps of a level's hand-off LEF
.PHONY: pin-summary test-pin-summary
pin-summary: PIN_LEF ?= $(CHECKS_PROJECT)/build/handoff/$(LEVEL)/$(LEVEL).lef
pin-summary:
	python3 $(CHECKS_DIR)/pin_summary.py $(PIN_LEF) --macro $(LEVEL)

test-pin-summary:
	$(call expect_failure,pin_summary,python3 $(CHECKS_DIR)/pin_summary.py $(CHECKS_CASES)/floating_pin.lef --macro pin_case,pin inner_pin touches 0 edges)

# Worst slack at a level's ports by port group, both modes and corners, with
# the level's sign-off SPEF; the top as a level, with the channel's views
PORT_OUT = $(CHECKS_BUILD)/port_budgets
# the unread inputs and constant outputs that the level's sign-off configuration allows
allowed_ports = $(shell python3 -c 'import sys, tomllib; print(" ".join(name for entry in tomllib.load(open(sys.argv[1], "rb")).get("allow", []) if entry["what"] in ("unread_input", "constant_output") for name in entry["names"]))' $(CHECKS_PROJECT)/signoff/$(1).toml)
.PHONY: port-budgets
port-budgets: ODB ?= $(call latest_odb,$(LEVEL),6_final.odb)
port-budgets:
	$(call timing_views,$(LEVEL),$(ODB))
	@mkdir -p $(PORT_OUT)
	@echo "level,mode,corner,ports,direction,count,worst_setup_ns,worst_hold_ns" > $(PORT_OUT)/$(LEVEL).csv
	@status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        log=$(PORT_OUT)/$(LEVEL)_$${mode}_$$corner.log; \
	        TIMING_TOP=$(LEVEL) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	        TIMING_SDC=$(CHECKS_PROJECT)/constraints/$(LEVEL).$$mode.sdc TIMING_NETLISTS="$(TIMING_VIEWS)/$(LEVEL).v" \
	        TIMING_SPEF=$(call shell_signoff_spef,$(LEVEL)) \
	        $(if $(filter sacc_top,$(LEVEL)),TIMING_PARTITION_VIEW=$(CHECKS_CHANNEL_VIEWS)$$([ $$mode = shift ] && echo /shift)/sacc_channel_$$corner.lib) \
	        TIMING_UNTIMED_PORTS="$(call allowed_ports,$(LEVEL))" \
	        TIMING_CSV=$(PORT_OUT)/$(LEVEL).csv $(TIMING_STA) $(CHECKS_DIR)/port_budgets.tcl > $$log 2>&1 || status=1; \
	        grep "^port_budgets:" $$log; \
	    done; \
	done; \
	column -s, -t $(PORT_OUT)/$(LEVEL).csv; \
	exit $$status

# A data port without a timed path is rejected.
.PHONY: test-port-budgets
test-port-budgets:
	@rm -f $(CHECKS_BUILD)/cases/port_budgets.csv
	$(call expect_failure,port_budgets,$(FLAT_CASE) TIMING_SDC=$(CHECKS_CASES)/tight_period.sdc \
	    TIMING_PARTITION_SPEF=$(CHECKS_CASES)/flat_channel.spef TIMING_CSV=$(CHECKS_BUILD)/cases/port_budgets.csv \
	    $(TIMING_STA) $(CHECKS_DIR)/port_budgets.tcl,FAIL func slow: 2 of the other inputs have no timed path)

# Tables of the integration notes from the reports' CSV files
.PHONY: test-csv-table
test-csv-table:
	$(call expect_failure,csv_table,python3 $(CHECKS_DIR)/csv_table.py hold $(CHECKS_CASES)/hold_without_slack.csv,lacks the columns)

# Insertion and pin constraints that a level's hand-off Liberty gives the chip
.PHONY: view-figures test-view-figures
view-figures:
	@for view in $(CHECKS_PROJECT)/build/handoff/$(LEVEL)/$(LEVEL)_*.lib; do \
	    [ -f $$view ] || { echo "view-figures: $(LEVEL) has no hand-off Liberty"; exit 1; }; \
	    python3 $(CHECKS_DIR)/view_figures.py $$view $(if $(filter sacc_channel,$(LEVEL)),--group '(adc)_(data|ovr)\[\d+\]') || exit 1; \
	done

test-view-figures:
	$(call expect_failure,view_figures,python3 $(CHECKS_DIR)/view_figures.py $(CHECKS_CASES)/no_tree_view.lib,has no clock tree path)

test-tm2-spacing:
	$(call expect_failure,tm2_spacing,$(CHECKS_PYTHON) $(CHECKS_DIR)/tm2_spacing.py --def $(CHECKS_CASES)/close_straps.def \
	    --lef $(CHECKS_KIT_LEF)/sg13g2_tech.lef,3.00 um apart over 100.00 um)
	@[ "$$(grep -c '^  FAIL at' $(CHECKS_BUILD)/cases/tm2_spacing.log)" -eq 1 ] || { echo "tm2_spacing flagged a pair that keeps the rule"; exit 1; }

# A partition path too slow for the tightened clock fails flat, and a
# missing SPEF stops the run before any timing.
FLAT_CASE = TIMING_TOP=flat_top TIMING_MODE=func TIMING_CORNER=slow \
    TIMING_NETLISTS="$(CHECKS_CASES)/flat_top.v $(CHECKS_CASES)/flat_channel.v" TIMING_SPEF=$(CHECKS_CASES)/flat_top.spef

test-flat-timing:
	$(call expect_failure,flat_timing,$(FLAT_CASE) TIMING_SDC=$(CHECKS_CASES)/tight_period.sdc \
	    TIMING_PARTITION_SPEF=$(CHECKS_CASES)/flat_channel.spef TIMING_OUT=$(CHECKS_BUILD)/cases/flat_timing \
	    $(TIMING_STA) $(CHECKS_DIR)/flat_timing.tcl,FAIL func slow setup WNS -0.381 ns)
	@grep -q "to   u_chan1/core_capture/D" $(CHECKS_BUILD)/cases/flat_timing.log || { echo "flat_timing missed the path inside u_chan1"; exit 1; }
	$(call expect_failure,flat_timing_spef,$(FLAT_CASE) TIMING_SDC=$(CHECKS_CASES)/tight_period.sdc \
	    TIMING_PARTITION_SPEF=$(CHECKS_CASES)/flat_channel_routed.spef TIMING_OUT=$(CHECKS_BUILD)/cases/flat_timing \
	    $(TIMING_STA) $(CHECKS_DIR)/flat_timing.tcl,missing file $(CHECKS_CASES)/flat_channel_routed.spef)

test-hold-by-domain:
	@rm -f $(CHECKS_BUILD)/cases/hold_by_domain.csv
	$(call expect_failure,hold_by_domain,$(FLAT_CASE) TIMING_SDC=$(CHECKS_CASES)/skewed_adc_hold.sdc \
	    TIMING_PARTITION_SPEF=$(CHECKS_CASES)/flat_channel.spef TIMING_CSV=$(CHECKS_BUILD)/cases/hold_by_domain.csv \
	    $(TIMING_STA) $(CHECKS_DIR)/hold_by_domain.tcl,FAIL func slow adc_clk hold -1.687 ns at 2 endpoints)
	@grep -q "^flat_top,func,slow,clk_core,0.234,0$$" $(CHECKS_BUILD)/cases/hold_by_domain.csv || { echo "hold_by_domain failed clk_core, which keeps hold"; exit 1; }

# The readout's row-settings assertion, on which the two-cycle path in the
# channel's constraints rests. The bench's second row_start trips the
# row_start assertion a cycle earlier, so the run is allowed two errors and
# stops at the second.
READOUT_BENCH = $(CHECKS_BUILD)/cases/readout_settings

test-readout-assertion:
	@rm -rf $(READOUT_BENCH) && mkdir -p $(READOUT_BENCH)
	@verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --top-module readout_settings_tb \
	    --Mdir $(READOUT_BENCH) -o readout_settings_tb $(CHECKS_PROJECT)/rtl/chan_readout.sv \
	    $(CHECKS_PROJECT)/tests/cases/readout_settings_tb.sv > $(READOUT_BENCH)/build.log 2>&1 || \
	    { cat $(READOUT_BENCH)/build.log; echo "readout_settings_tb did not build"; exit 1; }
	$(call expect_failure,readout_settings,$(READOUT_BENCH)/readout_settings_tb +verilator+error+limit+2,row settings changed one cycle before the scaled registers load)

# Spare cells of a level by kind: count, area, use and reach, the planned
# mix of every cluster, tie fanout, placement, and with a built tree the
# clock and reset buffers that can take one more spare flop. SPARE_MIX is
# the plan's count of each kind in a cluster, of which tie cells are the
# least. SPARE_REACH_sacc_channel and SPARE_REACH_sacc_top are the plan's
# farthest distance in um from a placed cell to the nearest unused spare of
# each kind (Manhattan, between cell centres).
SPARE_MIX = inv:2 nand2:2 nor2:2 aoi21:1 oai21:1 mux2:1 xor2:1 buf:1 dly:1 dff:2 diode:2 tielo:1 tiehi:1
# The top's figure is set by the 128 ADC port buffers in the band above the
# partitions, where no row is free for a cluster; every other cell of the
# top lies within about 360 um of each kind.
SPARE_REACH_sacc_channel = 370
SPARE_REACH_sacc_top = 1600

.PHONY: spare-cells test-spare-cells test-place-checks test-floorplan-spares test-utilization-spares
spare-cells: ODB ?= $(call latest_odb,$(LEVEL),6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb)
spare-cells:
	@test -n "$(ODB)" || { echo "spare-cells: $(LEVEL) has no placed database"; exit 1; }
	$(CHECKS_PYTHON) $(CHECKS_DIR)/spare_cells.py $(LEVEL) --odb $(ODB) --prefix $(SPARE_PREFIX) \
	    --mix "$(SPARE_MIX)" --reach $(SPARE_REACH_$(LEVEL))

test-spare-cells:
	$(call expect_failure,spare_cells,$(CHECKS_PYTHON) $(CHECKS_DIR)/spare_cells.py spare_case --def $(CHECKS_CASES)/spare_cells.def \
	    --lef $(CHECKS_KIT_LEF)/sg13g2_tech.lef $(CHECKS_KIT_LEF)/sg13g2_stdcell.lef \
	    --mix "inv:2 nand2:1 xor2:1 dff:1 diode:1 tielo:1 tiehi:1" --reach 200,FAIL cluster c01 has no xor2)
	@for finding in "MISS xor2: u_far/gate is 571.6 um" "FAIL tie spare_c01_tielo_0 drives 9 pins" "FAIL spare spare_c01_nand2_0 is PLACED" \
	        "FAIL spare spare_c01_latch_0 (sg13g2_dlhq_1) is not named" "inv  *sg13g2_inv_1  *4  *22  *3  *1 " \
	        "c00  .* clkbuf_leaf_0_clk_core  *2  *93.0  *u_core/reset_buffer  *2  *77.5"; do \
	    grep -q "$$finding" $(CHECKS_BUILD)/cases/spare_cells.log || { echo "spare_cells missed: $$finding"; exit 1; }; \
	done

# The placement checks in shift mode on a database written from the case's
# netlist. Without corners the kit's typical Liberty is read.
PLACE_CASE_OUT = $(CHECKS_BUILD)/cases/place_checks
test-place-checks:
	@rm -rf $(PLACE_CASE_OUT) && mkdir -p $(PLACE_CASE_OUT)
	@printf '%s\n' "read_lef $(CHECKS_KIT_LEF)/sg13g2_tech.lef" "read_lef $(CHECKS_KIT_LEF)/sg13g2_stdcell.lef" \
	    "read_verilog $(CHECKS_CASES)/spare_place.v" "link_design spare_place" "write_db $(PLACE_CASE_OUT)/3_place.odb" \
	    > $(PLACE_CASE_OUT)/database.tcl
	@openroad -no_init -no_splash -exit $(PLACE_CASE_OUT)/database.tcl > $(PLACE_CASE_OUT)/database.log 2>&1 || \
	    { cat $(PLACE_CASE_OUT)/database.log; echo "place_checks: the case's database was not written"; exit 1; }
	$(call expect_failure,place_checks,RESULTS_DIR=$(PLACE_CASE_OUT) REPORTS_DIR=$(PLACE_CASE_OUT) SCRIPTS_DIR=$(FLOW_HOME)/scripts \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 CORNERS= LIB_FILES=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    CHECK_MODE=shift CHECK_SDC=$(CHECKS_CASES)/spare_place.sdc SPARE_PREFIX=$(SPARE_PREFIX) \
	    openroad -no_init -no_splash -exit $(CHECKS_PROJECT)/flow/scripts/place_checks.tcl,FAIL shift unclocked register/latch pins: idle/CLK)
	@grep -q "set aside 2 unclocked pins and untimed endpoints of 2 spare cells" $(CHECKS_BUILD)/cases/place_checks.log || \
	    { echo "place_checks did not set aside the two spare flops"; exit 1; }
	@! grep -q "^FAIL.*spare_" $(CHECKS_BUILD)/cases/place_checks.log || { echo "place_checks failed a spare cell"; exit 1; }

test-floorplan-spares:
	$(call expect_failure,floorplan_spares,openroad -python -no_splash $(CHECKS_PROJECT)/scripts/check_floorplan.py sacc_channel \
	    $(CHECKS_CASES)/spare_floorplan.mk --def $(CHECKS_CASES)/spare_floorplan.def \
	    --lef $(CHECKS_KIT_LEF)/sg13g2_tech.lef $(CHECKS_KIT_LEF)/sg13g2_stdcell.lef,such as flop_off)
	@for finding in "^FAIL 1 scan flops are on no chain" "^FAIL spare flop spare_c00_dff_1 is on chain 0" "^1 spare flops set aside"; do \
	    grep -q "$$finding" $(CHECKS_BUILD)/cases/floorplan_spares.log || { echo "check_floorplan missed: $$finding"; exit 1; }; \
	done

# The utilization report's line of spare cells, beside the report's own
# cases of test-utilization
test-utilization-spares:
	$(call expect_failure,utilization_spares,$(CHECKS_PYTHON) $(CHECKS_DIR)/utilization.py sacc_top \
	    --def $(CHECKS_CASES)/utilization/spare_top.def --lef $(CHECKS_KIT_LEF)/sg13g2_tech.lef $(CHECKS_KIT_LEF)/sg13g2_stdcell.lef \
	    $(CHECKS_CASES)/utilization/partition.lef,FAIL channel between u_chan2 and u_chan3 is 35.00 um wide)
	@for figure in "standard cells  *6 cells, 145 um2" "spare cells among them  *4 cells, 82 um2"; do \
	    grep -q "$$figure" $(CHECKS_BUILD)/cases/utilization_spares.log || { echo "utilization missed: $$figure"; exit 1; }; \
	done

test-utilization: test-utilization-spares

# Registers that one reset clears asynchronously and whose outputs reach
# registers of the same clock that it does not clear, on the level's
# synthesized netlist in func mode; the top is linked with the channel's
# netlist. Every entry needs a written reason in reset_domains_LEVEL.txt.
RESET_DOMAIN_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
RESET_DOMAIN_CONSTANTS = test_mode=0 scan_en=0
# $(call reset_domains,TOP,NETLISTS,REASONS,OUT)
reset_domains = python3 $(CHECKS_DIR)/reset_domains.py $(1) $(addprefix --netlist ,$(2)) \
    $(addprefix --liberty ,$(RESET_DOMAIN_LIBERTY)) $(addprefix --constant ,$(RESET_DOMAIN_CONSTANTS)) --reasons $(3) --out $(4)

.PHONY: reset-domains test-reset-domains
reset-domains:
	$(call reset_domains,$(LEVEL),$(call level_results,$(LEVEL))/1_2_yosys.v \
	    $(if $(filter sacc_top,$(LEVEL)),$(call level_results,sacc_channel)/1_2_yosys.v),$(CHECKS_DIR)/reset_domains_$(LEVEL).txt,$(CHECKS_BUILD)/reset_domains)

# The good case must pass with the reason that the bad one shares, and a
# reasons file with a broken line and a reason for no entry must fail.
RESET_CASE = $(CHECKS_CASES)/reset_sync_enable
test-reset-domains:
	$(call expect_failure,reset_domains,$(call reset_domains,reset_sync_enable,$(RESET_CASE).v,$(RESET_CASE).txt,$(CHECKS_BUILD)/cases/reset_domains),u_sync_a.stage2 (1) -> held_reg (1), 1 entries by data: NO REASON)
	@$(call reset_domains,reset_sync_enable_good,$(RESET_CASE)_good.v,$(RESET_CASE).txt,$(CHECKS_BUILD)/cases/reset_domains) \
	    > $(CHECKS_BUILD)/cases/reset_domains_good.log 2>&1 || { cat $(CHECKS_BUILD)/cases/reset_domains_good.log; echo "reset_domains failed the good case"; exit 1; }
	@grep "PASS" $(CHECKS_BUILD)/cases/reset_domains_good.log
	$(call expect_failure,reset_domains_reasons,$(call reset_domains,reset_sync_enable_good,$(RESET_CASE)_good.v,$(RESET_CASE)_broken.txt,$(CHECKS_BUILD)/cases/reset_domains),unparsed line reset_sync_enable_broken.txt:3)
	@grep -q "reason line 4 matches nothing" $(CHECKS_BUILD)/cases/reset_domains_reasons.log || { echo "reset_domains kept a reason that matches nothing"; exit 1; }

test-checks: test-four-state test-scan-shift test-hold-buffers test-clock-tree test-clock-tree-view test-tm2-spacing test-flat-timing test-hold-by-domain test-readout-assertion test-cell-kinds test-pin-summary test-view-figures test-port-budgets test-csv-table test-hold-breakdown \
    test-place-checks test-floorplan-spares test-spare-cells test-reset-domains test-antenna-strict
