# Metal-only ECOs on a level's routed database (make eco-top ECO=NAME)

ECO ?= null
ECO_CORES ?= 4
ECO_VARIANT = eco_$(ECO)

# Each level's flow, global-route layers and final steps
eco-top: ECO_LEVEL = sacc_top
eco-top: ECO_WORK = $(TOP_ROUTE_WORK)
eco-top: ECO_CONFIG = $(top_CONFIG)
eco-top: ECO_VERILOG = $(TOP_VERILOG)
eco-top: ECO_GRT_TCL = $(FLOW_DIR)/scripts/top_fastroute.tcl
eco-top: ECO_REPORT_ARGS = PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
eco-top: ECO_GDS_ARGS = GDS_FILES='$$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$(ADDITIONAL_GDS) $(channel_RESULTS)/6_final.gds'

eco-channel: ECO_LEVEL = sacc_channel
eco-channel: ECO_WORK = $(channel_WORK)
eco-channel: ECO_CONFIG = $(channel_CONFIG)
eco-channel: ECO_VERILOG = $(CHANNEL_VERILOG)
eco-channel: ECO_GRT_TCL = $(FLOW_DIR)/scripts/fastroute.tcl

ECO_BASE = $(ECO_WORK)/results/ihp-sg13g2/$(ECO_LEVEL)/base
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_LOGS = $(ECO_WORK)/logs/ihp-sg13g2/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_CHANGES = $(PROJECT_DIR)/eco/$(ECO)/$(ECO_LEVEL).tcl
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(ECO_CORES) DESIGN_CONFIG=$(ECO_CONFIG) \
    WORK_HOME=$(ECO_WORK) VERILOG_FILES="$(ECO_VERILOG)" FLOW_VARIANT=$(ECO_VARIANT) SKIP_REPORT_METRICS=1

# The base layout is never rebuilt here: a missing final database stops the
# ECO. The check runs on the final database before the GDS is streamed.
.PHONY: eco-top eco-channel
eco-top eco-channel:
	@test -s $(ECO_BASE)/6_final.odb || { echo "$@: no routed database $(ECO_BASE)/6_final.odb"; exit 1; }
	@test -s $(ECO_CHANGES) || { echo "$@: no change list $(ECO_CHANGES)"; exit 1; }
	rm -rf $(ECO_WORK)/results/ihp-sg13g2/$(ECO_LEVEL)/$(ECO_VARIANT) $(ECO_LOGS) \
	    $(ECO_WORK)/reports/ihp-sg13g2/$(ECO_LEVEL)/$(ECO_VARIANT) $(ECO_WORK)/objects/ihp-sg13g2/$(ECO_LEVEL)/$(ECO_VARIANT)
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	    ECO_START=$(ECO_BASE)/6_final.odb ECO_CHANGES=$(ECO_CHANGES) ECO_GRT_TCL=$(ECO_GRT_TCL)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report $(ECO_REPORT_ARGS)
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_check.tcl RUN_LOG_NAME_STEM=eco_check \
	    ECO_START=$(ECO_BASE)/6_final.odb ECO_FINAL=$(ECO_RESULTS)/6_final.odb ECO_ROUTE_LOG=$(ECO_LOGS)/eco_route.log
	$(ECO_ORFS) do-gds $(ECO_GDS_ARGS)

# The ECO check must reject a copy of the routed channel with one cell moved,
# one resized, one removed and one added, a net without wires, a gate input
# on a 400 um stub and a route log that ends on 3 violations, with each of
# those findings, and not merely stop. The case is made from the build's
# channel, which is too large to commit.
ECO_CASE = $(FLOW_BUILD)/eco_case
ECO_CASE_ENV = ECO_START=$(channel_RESULTS)/6_final.odb ECO_FINAL=$(ECO_CASE)/bad.odb \
    ECO_ROUTE_LOG=$(ECO_CASE)/eco_route.log REPORTS_DIR=$(ECO_CASE)

.PHONY: test-eco-check
test-eco-check:
	@test -s $(channel_RESULTS)/6_final.odb || { echo "$@: no routed channel $(channel_RESULTS)/6_final.odb"; exit 1; }
	@rm -rf $(ECO_CASE); mkdir -p $(ECO_CASE)
	$(ECO_CASE_ENV) openroad -no_init -threads $(ECO_CORES) -exit $(FLOW_DIR)/scripts/eco_bad_case.tcl > $(ECO_CASE)/bad_case.log 2>&1
	@status=0; $(ECO_CASE_ENV) openroad -no_init -threads $(ECO_CORES) -exit $(FLOW_DIR)/scripts/eco_check.tcl \
	    > $(ECO_CASE)/check.log 2>&1 || status=$$?; \
	grep "^PASS\|^FAIL\|ERROR" $(ECO_CASE)/check.log; \
	if [ $$status -eq 0 ]; then echo "eco_check.tcl passed the bad case"; exit 1; fi; \
	for finding in "1 cells added" "1 cells removed" "1 cells resized" "1 cells moved" "3 router violations" \
	        "nets left unrouted" "1 antenna nets"; do \
	    grep -q "^FAIL $$finding" $(ECO_CASE)/check.log || { echo "missing finding: $$finding"; exit 1; }; \
	done; \
	echo "eco_check.tcl rejects the bad case with every expected finding"
