# Mbabane-SACC build
#
#   make ci          what CI runs: bench, mutants, model cases, channel placement, early sign-off
#   make bench       the testbench on the RTL of both levels
#   make place       both levels through global placement
#   make signoff     every level from a clean checkout to GDS, then the sign-off command
#   make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff
#   make eco-top     a metal-only ECO from eco/NAME on the routed top (ECO=NAME)

SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF_CORES ?= 4
LEVELS := sacc_channel sacc_top

include flow/flow.mk
-include flow/top_route.mk
include scripts/checks/checks.mk
include flow/signoff.mk
include flow/eco.mk
include flow/rehearsal.mk

.PHONY: ci bench model-test place early floorplan-bad-input

# Testbench and mutants, one level at a time
build/ci/signoff_%.done: flow-always
	@mkdir -p build/ci
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/ci/signoff_$* -v

bench:
	@for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_$$level || exit 1; \
	done

model-test:
	python3 tests/test_model.py

place: place-channel place-top

CHANNEL_PLACED_ODB = build/flow/sacc_channel/results/ihp-sg13g2/sacc_channel/base/3_place.odb
TOP_SYNTH_NETLIST = build/flow/sacc_top/results/ihp-sg13g2/sacc_top/base/1_2_yosys.v

# Constraints and taps before routing: the placed channel, the synthesized top
early: place-channel synth-top
	signoff run signoff/sacc_channel.toml --early $(CHANNEL_PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early_sacc_channel
	signoff run signoff/sacc_top.toml --early $(TOP_SYNTH_NETLIST) -j $(SIGNOFF_CORES) --out build/signoff/early_sacc_top

ci:
	bash scripts/ci_steps.sh
