# Sign-off of both levels from a clean checkout, their hand-off views and
# the utilization report. Included after scripts/checks/checks.mk.

include $(FLOW_DIR)/top_finish.mk

SIGNOFF_BUILD = $(PROJECT_DIR)/build/signoff
SIGNOFF_STEPS = $(SIGNOFF_BUILD)/steps
SIGNOFF_MAKE = $(MAKE) --no-print-directory CHANNEL_VIEW_STAGE=routed
CHANNEL_FINAL = $(channel_RESULTS)/6_final
TOP_FINAL = $(TOP_ROUTE_RESULTS)/6_final

# step NAME NEEDS COMMAND...: COMMAND's output goes to steps/NAME.log and
# its result to steps/NAME.status. A flow stage is not run once a stage
# that it needs has failed, because make would either run the failed stage
# again or start from an older result of it.
define signoff_step_function
step() {
    local name=$$1 needs=$$2 need start result
    shift 2
    echo $$name >> $(SIGNOFF_STEPS)/order
    for need in $$needs; do
        if ! grep -qs "^passed" $(SIGNOFF_STEPS)/$$need.status; then
            echo "not run, $$need did not pass" > $(SIGNOFF_STEPS)/$$name.status
            echo "== $$name: not run, since $$need did not pass"
            return
        fi
    done
    echo "== $$name: $$*"
    start=$$SECONDS
    if "$$@" > $(SIGNOFF_STEPS)/$$name.log 2>&1; then result=passed; else result=failed; fi
    echo "$$result in $$((SECONDS - start)) s" > $(SIGNOFF_STEPS)/$$name.status
    echo "   $$result in $$((SECONDS - start)) s, log in $(SIGNOFF_STEPS)/$$name.log"
}
endef

signoff: export SIGNOFF_STEP = $(signoff_step_function)

# A sign-off run that ends OPEN or PARTIAL exits 0, so its step counts by
# the verdict line alone. A missed target of an own check fails nothing, and
# its MISS line stands in the verdict column.
define signoff_summary
	@echo; \
	printf '%-30s %-28s %s\n' step status "verdict or missed target"; \
	total=0; bad=0; \
	while read -r name; do \
	    total=$$((total + 1)); \
	    status=$$(cat $(SIGNOFF_STEPS)/$$name.status 2>/dev/null || echo "no status"); \
	    verdict=$$(grep -hs "^SIGNOFF " $(SIGNOFF_STEPS)/$$name.log | tail -n 1); \
	    word=$$(echo "$$verdict" | awk '{print $$2}'); \
	    case $$name in \
	        signoff_*) \
	            if [ -z "$$verdict" ]; then status="$$status, no verdict"; \
	            elif [ "$$word" != PASS ]; then status="$$word, not signed off"; fi ;; \
	        *) verdict=$$(grep -hs "^MISS " $(SIGNOFF_STEPS)/$$name.log | tail -n 1) ;; \
	    esac; \
	    case "$$status" in passed*) ;; *) bad=$$((bad + 1)) ;; esac; \
	    printf '%-30s %-28s %s\n' "$$name" "$$status" "$$verdict"; \
	done < $(SIGNOFF_STEPS)/order; \
	echo; \
	if [ $$bad -ne 0 ]; then \
	    echo "make signoff: $$bad of $$total steps did not pass, so the block is not signed off"; \
	    exit 1; \
	fi; \
	echo "make signoff: all $$total steps passed, and both levels are SIGNOFF PASS"
endef

# The channel's sign-off run and its own checks go on in the background
# while the top is built; the top's own checks and the whole-block steps
# wait for them, since they read the channel's sign-off parasitics.
# SIGNOFF_FLAGS goes to both sign-off runs (--release for the release bars).
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	@if [ "$(TOP_ROUTE_WORK)" != "$(top_WORK)" ]; then \
	    echo "signoff: TOP_ROUTE_WORK is $(TOP_ROUTE_WORK), but signoff/sacc_top.toml reads $(top_WORK)"; exit 1; \
	fi
	@rm -rf $(SIGNOFF_STEPS); mkdir -p $(SIGNOFF_STEPS)
	@eval "$$SIGNOFF_STEP"; \
	step synth_sacc_channel "" $(SIGNOFF_MAKE) synth-channel; \
	step place_sacc_channel "synth_sacc_channel" $(SIGNOFF_MAKE) place-channel; \
	step cts_sacc_channel "place_sacc_channel" $(SIGNOFF_MAKE) cts-channel; \
	step route_sacc_channel "cts_sacc_channel" $(SIGNOFF_MAKE) route-channel; \
	step gds_sacc_channel "route_sacc_channel" $(SIGNOFF_MAKE) gds-channel; \
	step views_sacc_channel "gds_sacc_channel" $(SIGNOFF_MAKE) abstract-channel; \
	{ \
	    step signoff_sacc_channel "" signoff run signoff/sacc_channel.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/sacc_channel; \
	    step scan_shift_sacc_channel "" $(SIGNOFF_MAKE) scan-shift LEVEL=sacc_channel ODB=$(CHANNEL_FINAL).odb; \
	    step hold_buffers_sacc_channel "" $(SIGNOFF_MAKE) hold-buffers LEVEL=sacc_channel ODB=$(CHANNEL_FINAL).odb; \
	    step clock_tree_sacc_channel "" $(SIGNOFF_MAKE) clock-tree LEVEL=sacc_channel ODB=$(CHANNEL_FINAL).odb; \
	    step hold_by_domain_sacc_channel "" $(SIGNOFF_MAKE) hold-by-domain LEVEL=sacc_channel ODB=$(CHANNEL_FINAL).odb; \
	    step utilization_sacc_channel "" $(SIGNOFF_MAKE) utilization LEVEL=sacc_channel ODB=$(CHANNEL_FINAL).odb; \
	    step reset_domains_sacc_channel "" $(SIGNOFF_MAKE) reset-domains LEVEL=sacc_channel; \
	} & channel=$$!; \
	step synth_sacc_top "views_sacc_channel" $(SIGNOFF_MAKE) synth-top; \
	step place_sacc_top "synth_sacc_top" $(SIGNOFF_MAKE) place-top; \
	step cts_sacc_top "place_sacc_top" $(SIGNOFF_MAKE) cts-top; \
	step grt_sacc_top "cts_sacc_top" $(SIGNOFF_MAKE) grt-top; \
	step route_sacc_top "grt_sacc_top" $(SIGNOFF_MAKE) route-top; \
	step gds_sacc_top "route_sacc_top" $(SIGNOFF_MAKE) gds-top; \
	step signoff_sacc_top "" signoff run signoff/sacc_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/sacc_top; \
	wait $$channel; \
	step scan_shift_sacc_top "" $(SIGNOFF_MAKE) scan-shift LEVEL=sacc_top ODB=$(TOP_FINAL).odb CHANNEL_ODB=$(CHANNEL_FINAL).odb; \
	step hold_buffers_sacc_top "" $(SIGNOFF_MAKE) hold-buffers LEVEL=sacc_top ODB=$(TOP_FINAL).odb; \
	step clock_tree_sacc_top "" $(SIGNOFF_MAKE) clock-tree LEVEL=sacc_top ODB=$(TOP_FINAL).odb CHANNEL_ODB=$(CHANNEL_FINAL).odb; \
	step tm2_spacing "" $(SIGNOFF_MAKE) tm2-spacing TM2_INPUT=$(TOP_FINAL).gds; \
	step antenna_strict "" $(SIGNOFF_MAKE) antenna-strict ANTENNA_GDS=$(TOP_FINAL).gds; \
	step hold_by_domain_sacc_top "" $(SIGNOFF_MAKE) hold-by-domain LEVEL=sacc_top ODB=$(TOP_FINAL).odb CHANNEL_ODB=$(CHANNEL_FINAL).odb; \
	step utilization_sacc_top "" $(SIGNOFF_MAKE) utilization LEVEL=sacc_top ODB=$(TOP_FINAL).odb; \
	step reset_domains_sacc_top "" $(SIGNOFF_MAKE) reset-domains LEVEL=sacc_top; \
	step four_state "" $(SIGNOFF_MAKE) four-state; \
	step flat_timing "" $(SIGNOFF_MAKE) flat-timing TOP_ODB=$(TOP_FINAL).odb CHANNEL_ODB=$(CHANNEL_FINAL).odb; \
	step bad_cases "" $(SIGNOFF_MAKE) -k test-floorplan-check test-checks test-utilization test-eco-check
	$(signoff_summary)

# Utilization of a level's latest database, or of ODB=...
UTILIZATION_CASES = $(CHECKS_CASES)/utilization
UTILIZATION_LEF = $(CHECKS_KIT_LEF)/sg13g2_tech.lef $(CHECKS_KIT_LEF)/sg13g2_stdcell.lef $(UTILIZATION_CASES)/partition.lef

.PHONY: utilization test-utilization

utilization: ODB ?= $(call latest_odb,$(LEVEL),6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb)
utilization:
	@test -n "$(ODB)" || { echo "utilization: $(LEVEL) has no placed database"; exit 1; }
	$(CHECKS_PYTHON) $(CHECKS_DIR)/utilization.py $(LEVEL) --odb $(ODB)

test-utilization:
	$(call expect_failure,utilization_wide_channel,$(CHECKS_PYTHON) $(CHECKS_DIR)/utilization.py sacc_top \
	    --def $(UTILIZATION_CASES)/wide_channel.def --lef $(UTILIZATION_LEF),FAIL channel between u_chan1 and u_chan2 is 40.00 um wide)
	@[ "$$(grep -c '^FAIL' $(CHECKS_BUILD)/cases/utilization_wide_channel.log)" -eq 1 ] || { echo "utilization flagged a channel of 30 um"; exit 1; }
	@grep -q "^utilization 0.3% of the top's own core" $(CHECKS_BUILD)/cases/utilization_wide_channel.log || { echo "utilization did not report the top's figure"; exit 1; }
	$(call expect_failure,utilization_no_rows,$(CHECKS_PYTHON) $(CHECKS_DIR)/utilization.py sacc_channel \
	    --def $(UTILIZATION_CASES)/no_rows.def --lef $(UTILIZATION_LEF),has no rows)

# Hand-off views of each level in build/handoff/LEVEL, with a MANIFEST
HANDOFF = $(PROJECT_DIR)/build/handoff
VIEW_CORNERS = slow typ fast
PARASITIC_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# $(call handoff_copies,LEVEL,RESULTS): the views that the flow and the
# level's sign-off run leave, as NAME=SOURCE. The parasitics are the sign-off
# run's own extraction, one for each corner, since the flow extracts only the
# kit's nominal RC.
handoff_copies = $(1).odb=$(2)/6_final.odb $(1).gds=$(2)/6_final.gds \
    $(foreach corner,$(PARASITIC_CORNERS),$(1)_$(corner).spef=$(SIGNOFF_BUILD)/$(1)/parasitics/$(corner).spef) \
    $(foreach mode,func shift,$(1).$(mode).sdc=$(PROJECT_DIR)/constraints/$(1).$(mode).sdc)

HANDOFF_COPIES_sacc_channel = $(call handoff_copies,sacc_channel,$(channel_RESULTS)) \
    sacc_channel.lef=$(CHANNEL_ABSTRACT)/sacc_channel.lef \
    $(foreach corner,$(VIEW_CORNERS),sacc_channel_$(corner).lib=$(CHANNEL_ABSTRACT)/sacc_channel_$(corner).lib) \
    $(foreach corner,$(VIEW_CORNERS),sacc_channel_shift_$(corner).lib=$(CHANNEL_ABSTRACT)/shift/sacc_channel_$(corner).lib)
HANDOFF_COPIES_sacc_top = $(call handoff_copies,sacc_top,$(TOP_ROUTE_RESULTS))

# The routed database of each level, from which views are written here
HANDOFF_DB_sacc_channel = $(CHANNEL_FINAL).odb
HANDOFF_DB_sacc_top = $(TOP_FINAL).odb

# Each level's netlists and the top's LEF and Liberty are written here, and
# need these files
HANDOFF_WRITTEN_sacc_channel = sacc_channel.v sacc_channel.pg.v
HANDOFF_WRITTEN_sacc_top = sacc_top.v sacc_top.pg.v sacc_top.lef $(foreach corner,$(VIEW_CORNERS),sacc_top_$(corner).lib sacc_top_shift_$(corner).lib)
HANDOFF_NEEDS_sacc_channel = sacc_channel.v=$(CHANNEL_FINAL).odb
HANDOFF_NEEDS_sacc_top = sacc_top.v=$(TOP_FINAL).odb sacc_top.lef=$(TOP_FINAL).odb \
    $(foreach corner,$(PARASITIC_CORNERS),sacc_top.lib=$(SIGNOFF_BUILD)/sacc_top/parasitics/$(corner).spef) \
    $(foreach corner,$(VIEW_CORNERS),sacc_top_$(corner).lib=$(TOP_ROUTE_VIEWS)/sacc_channel_$(corner).lib \
        sacc_top_shift_$(corner).lib=$(TOP_ROUTE_VIEWS)/shift/sacc_channel_$(corner).lib)

# The channel's views must come from its routed database as it is now.
define HANDOFF_VIEWS_sacc_channel
	@cd $(FLOW_BUILD)/sacc_channel && cmp -s abstract.done abstract.digest && grep -q '/gds.done$$' abstract.digest.inputs && \
	    sha256sum --quiet -c abstract.digest.inputs || \
	    { echo "handoff: the channel's views are not those of its routed database (make abstract-channel CHANNEL_VIEW_STAGE=routed)"; exit 1; }
endef

# One corner and one mode a session, as for the channel's views: with
# several corners loaded, every view gets the slow corner's clock-to-output.
# The shift views are timed with the channel's shift views. Each corner
# reads the top's sign-off extraction of that corner.
define HANDOFF_VIEWS_sacc_top
	@mkdir -p $(HANDOFF)/work
	@printf '%s\n' "$$TOP_VIEWS_TCL" > $(HANDOFF)/work/sacc_top_views.tcl
	for pair in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    corner=$${pair%%:*}; spef=$(SIGNOFF_BUILD)/sacc_top/parasitics/$${pair#*:}.spef; \
	    $(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(HANDOFF)/work/sacc_top_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	        CORNERS=$$corner VIEWS_DIR=$(HANDOFF)/sacc_top VIEW_NAME=sacc_top_$$corner VIEW_SPEF=$$spef || exit 1; \
	    $(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(HANDOFF)/work/sacc_top_views.tcl RUN_LOG_NAME_STEM=handoff_shift_$$corner \
	        CORNERS=$$corner VIEWS_DIR=$(HANDOFF)/sacc_top VIEW_NAME=sacc_top_shift_$$corner VIEW_SPEF=$$spef \
	        PROJECT_SDC=$(PROJECT_DIR)/constraints/sacc_top.shift.sdc $(call mode_views,shift) || exit 1; \
	done
endef

# Without a driver on the clock pins, which write_timing_model would add to
# every arc
define top_views_tcl
source $$::env(SCRIPTS_DIR)/util.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(RESULTS_DIR)/6_final.odb

set ::timing_view 1
set ::clock_tree_built 1
read_sdc $$::env(PROJECT_SDC)
source $$::env(PLATFORM_DIR)/setRC.tcl
source $(FLOW_DIR)/scripts/annotated_spef.tcl
read_annotated_spef $$::env(VIEW_SPEF)

write_timing_model -library_name $$::env(VIEW_NAME) $$::env(VIEWS_DIR)/$$::env(VIEW_NAME).lib
if {$$::env(VIEW_NAME) eq "sacc_top_slow"} {
    write_abstract_lef -bloat_occupied_layers $$::env(VIEWS_DIR)/sacc_top.lef
}
endef

handoff-sacc_top: export TOP_VIEWS_TCL = $(top_views_tcl)

.PHONY: handoff handoff-sacc_channel handoff-sacc_top
handoff:
	@$(MAKE) --no-print-directory -k handoff-sacc_channel handoff-sacc_top || \
	    { echo "handoff: views are missing, so build/handoff is incomplete"; exit 1; }
	@echo "handoff: every view of both levels is in $(HANDOFF)"

handoff-sacc_channel handoff-sacc_top: handoff-%:
	@rm -rf $(HANDOFF)/$*; mkdir -p $(HANDOFF)/$*
	@missing=0; \
	for pair in $(HANDOFF_COPIES_$*) $(HANDOFF_NEEDS_$*); do \
	    source=$${pair#*=}; \
	    [ -s $$source ] || { echo "handoff: no $${pair%%=*}, since $${source#$(PROJECT_DIR)/} is missing"; missing=1; }; \
	done; \
	exit $$missing
	$(HANDOFF_VIEWS_$*)
	NETLIST_DB=$(HANDOFF_DB_$*) NETLIST_DIR=$(HANDOFF)/$* \
	    openroad -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/scripts/handoff_netlists.tcl > $(HANDOFF)/$*.netlists.log 2>&1 || \
	    { cat $(HANDOFF)/$*.netlists.log; exit 1; }
	@grep "^handoff_netlists:" $(HANDOFF)/$*.netlists.log

	@cd $(HANDOFF)/$* && for pair in $(HANDOFF_COPIES_$*); do cp $${pair#*=} $${pair%%=*}; done

	@cd $(HANDOFF)/$* && { \
	    echo "# $* views from commit $$(git -C $(PROJECT_DIR) describe --always --dirty): file, bytes, sha256, source"; \
	    for pair in $(HANDOFF_COPIES_$*); do \
	        source=$${pair#*=}; \
	        echo "$${pair%%=*}  $$(stat -c %s $${pair%%=*})  $$(sha256sum < $${pair%%=*} | cut -d' ' -f1)  $${source#$(PROJECT_DIR)/}"; \
	    done; \
	    for name in $(HANDOFF_WRITTEN_$*); do \
	        [ -s $$name ] || continue; \
	        case $$name in *.lef) how=write_abstract_lef ;; *.pg.v) how="write_verilog -include_pwr_gnd" ;; *.v) how=write_verilog ;; *) how=write_timing_model ;; esac; \
	        echo "$$name  $$(stat -c %s $$name)  $$(sha256sum < $$name | cut -d' ' -f1)  $$how of $(patsubst $(PROJECT_DIR)/%,%,$(HANDOFF_DB_$*))$$(case $$name in *.lib) echo " and the sign-off SPEF" ;; esac)"; \
	    done; \
	} > MANIFEST

	@missing=0; \
	for name in $(foreach pair,$(HANDOFF_COPIES_$*),$(firstword $(subst =, ,$(pair)))) $(HANDOFF_WRITTEN_$*); do \
	    [ -s $(HANDOFF)/$*/$$name ] || { echo "handoff: $$name was not written"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || exit 1; \
	echo "handoff: $* has $$(($$(wc -l < $(HANDOFF)/$*/MANIFEST) - 1)) views in $(HANDOFF)/$*"
