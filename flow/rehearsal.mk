# ECO rehearsal on the routed top (make eco-rehearsal). Not part of make
# signoff or of a release. Included after flow/eco.mk.

REHEARSAL = $(PROJECT_DIR)/build/rehearsal
REHEARSAL_TREE = $(REHEARSAL)/tree
REHEARSAL_BUILD = $(REHEARSAL_TREE)/build
REHEARSAL_TOP = $(REHEARSAL_BUILD)/flow/sacc_top/results/ihp-sg13g2/sacc_top
REHEARSAL_CHANNEL = $(REHEARSAL_BUILD)/flow/sacc_channel
REHEARSAL_PATCHES = $(PROJECT_DIR)/eco/rehearsal

# The copy holds the checkout as it stands, tracked and untracked files
# alike, with the RTL and testbench patches applied. Its build folder links
# this build's routed top and channel views, which it only reads.
.PHONY: eco-rehearsal
eco-rehearsal:
	@test -s $(TOP_ROUTE_RESULTS)/6_final.odb || { echo "$@: no routed top $(TOP_ROUTE_RESULTS)/6_final.odb"; exit 1; }
	@test -s $(channel_RESULTS)/6_final.gds || { echo "$@: no channel GDS $(channel_RESULTS)/6_final.gds"; exit 1; }
	rm -rf $(REHEARSAL)
	mkdir -p $(REHEARSAL_TREE)
	cd $(PROJECT_DIR) && git ls-files -z --cached --others --exclude-standard | \
	    tar -c --null --ignore-failed-read -T - -f - | tar -x -C $(REHEARSAL_TREE)
	cd $(PROJECT_DIR) && { git rev-parse HEAD; git status --porcelain; } > $(REHEARSAL)/source.txt
	cd $(REHEARSAL_TREE) && patch -p1 --no-backup-if-mismatch -i $(REHEARSAL_PATCHES)/rtl.patch && \
	    patch -p1 --no-backup-if-mismatch -i $(REHEARSAL_PATCHES)/tb.patch

	mkdir -p $(REHEARSAL_CHANNEL)/results/ihp-sg13g2/sacc_channel/base $(REHEARSAL_TOP)/base $(REHEARSAL_BUILD)/signoff
	ln -s $(CHANNEL_ABSTRACT) $(REHEARSAL_CHANNEL)/abstract
	ln -s $(channel_RESULTS)/6_final.gds $(REHEARSAL_CHANNEL)/results/ihp-sg13g2/sacc_channel/base/6_final.gds
	ln -s $(TOP_ROUTE_RESULTS)/6_final.odb $(TOP_ROUTE_RESULTS)/6_final.sdc $(REHEARSAL_TOP)/base/
	ln -s $(SIGNOFF_BUILD)/sacc_channel $(REHEARSAL_BUILD)/signoff/sacc_channel

# patched bench on the patched RTL
	cd $(REHEARSAL_TREE) && signoff run signoff/sacc_top.toml --only design,bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/bench_rehearsal

# metal-only ECO, then the patched RTL synthesized into its variant
	$(MAKE) --no-print-directory -C $(REHEARSAL_TREE) eco-top ECO=rehearsal ECO_CORES=$(ECO_CORES) \
	    > $(REHEARSAL)/eco_top.log 2>&1 || { tail -40 $(REHEARSAL)/eco_top.log; exit 1; }
	grep -h "FLW-116[0-2]\|FLW-1139\|FLW-1141\|^PASS\|^FAIL" $(REHEARSAL)/eco_top.log
	$(MAKE) --no-print-directory -C $(REHEARSAL_TREE) eco-rehearsal-synth NUM_CORES=$(ECO_CORES) \
	    > $(REHEARSAL)/synth.log 2>&1 || { tail -40 $(REHEARSAL)/synth.log; exit 1; }
	python3 $(REHEARSAL_PATCHES)/cones.py $(top_RESULTS)/1_2_yosys.v $(REHEARSAL_TOP)/eco_rehearsal/1_2_yosys.v \
	    --depth 2 > $(REHEARSAL)/cones.txt
	grep "register" $(REHEARSAL)/cones.txt | grep -v "^ "

# Sign-off in the copy, which has no lock beside it, then the lock of this
# checkout. files.synth names the base folder, which links the patched
# netlist here.
	ln -s ../eco_rehearsal/1_2_yosys.v $(REHEARSAL_TOP)/base/1_2_yosys.v
	@status=0; \
	cd $(REHEARSAL_TREE) && signoff run signoff/sacc_top.toml -D eco=rehearsal -D flow_variant=eco_rehearsal \
	    -j $(SIGNOFF_CORES) --out build/signoff/eco_rehearsal > $(REHEARSAL)/signoff.log 2>&1 || status=$$?; \
	grep "^PASS\|^FAIL\|^N/A\|^ *fail\|^SIGNOFF" $(REHEARSAL)/signoff.log; \
	cd $(PROJECT_DIR) && signoff lock > $(REHEARSAL)/lock.log 2>&1; \
	echo "lock of $(PROJECT_DIR): $$(tail -n 1 $(REHEARSAL)/lock.log)"; \
	exit $$status

# Synthesis of this tree's RTL into the rehearsal's variant, as the flow
# synthesizes the base
.PHONY: eco-rehearsal-synth
eco-rehearsal-synth:
	$(top_ORFS) FLOW_VARIANT=eco_rehearsal do-yosys-canonicalize do-yosys
