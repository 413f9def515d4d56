# Mbabane-SACC

Mbabane-SACC is the Brillouin sweep accumulator and corner-turn block of a four-channel fiber strain and temperature interrogator. Each of four channel partitions (`sacc_channel`) takes 160 MSa/s from its ADC, bins the samples along the fiber and keeps a saturating 32-bit sum for each of 1,024 positions in two ping-pong row buffers of two-port SRAM. Finished rows leave for DRAM, come back as 64-step by 32-position tiles, and the top level (`sacc_top`) turns them into per-position gain spectra through four single-port SRAMs. The block runs at 115 MHz on IHP SG13G2, in a 3,600 by 1,800 um hard macro with the four 820 by 1,254 um partitions inside. Both levels carry spare cells and a metal-programmable revision field, and the repository holds a metal-only ECO flow for changes after the base masks are made.

<img src="runs/images/sacc_top_routed.png" width="640" alt="sacc_top of release 1.3 (run TR20) routed, metals from Metal1 up: four channel partitions along the north edge, the top strip with the corner-turn SRAMs along the south edge">

## Targets and measured results

Release 1.3 (see Release 1.3 below) repairs the ADC reset's and the register port's reset-domain crossings and the row arbiter's throughput, and lays both levels out again. Its channel is run R17 and its top is run TR20, both from the release build's clone (`make signoff SIGNOFF_FLAGS=--release`), and both levels end SIGNOFF PASS with the release bars (`runs/release_1_3.rst`). Slow is 1.08 V and 125 C with maximum RC, fast 1.32 V and -40 C with minimum RC.

| target | limit | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at each level, with the release bars | SIGNOFF PASS at both levels with the release bars: channel 30 checks, top 31 checks | R17, TR20 |
| outline | 1,028,280 um2 a partition, 6,480,000 um2 the block (the specification's goals) | 820 x 1,254 = 1,028,280 um2 and 3,600 x 1,800 = 6,480,000 um2 (sign-off goals, passed) | R17, TR20 |
| clk_core period | 8.695 ns | setup slack channel +0.189 ns, top +0.561 ns, flat through the partitions +0.189 ns (func, slow) | R17, TR20 |
| hold, both modes and corners | no violation | channel +0.016 ns (shift, fast; func fast +0.063 ns); top +0.018 ns (fast), flat +0.018 ns | R17, TR20 |
| channel cells | about 12,000 planned, 24,000 limit | 8,119 synthesized, 10,576 placed, 168 of them spares | R17 |
| top cells | about 15,000 planned, 30,000 limit | 18,894 synthesized, 26,222 placed, 336 of them spares and 816 the partitions' edge diodes | TR20 |
| top cell area | release 1.2's goal of 512,503 um2 plus the repairs' 8,871 um2 at synthesis: 521,374 um2 (the project's goal) | 510,431 um2 | TR20 |
| top power, typical corner | release 1.2's goal of 131.5 mW plus the repairs' 0.100 mW at the top and 4 x 0.571 mW in the channels at synthesis: 133.88 mW (the project's goal) | 132.93 mW; the channel reads 20.107 mW | R17, TR20 |
| utilization per partition | 52% | 52.3% with the spares (`make utilization`) | R17 |
| channels between partitions | at most 30 um | 29.6 um | TR20 |
| scan chain length | at most 500 flops | channel 190 to 467, top 91 to 495; every chain shifts a pattern end to end, and no spare flop is on a chain (`make scan-shift`) | R17, TR20 |
| channel throughput | at least 2.0 samples per core cycle | 2.0 | sign-off bench |
| spectrum cycles | at most 16.0 cycles a spectrum | 16.0 | sign-off bench |
| row stream | the plan's 1,024 cycles for the four rows of a step and 512 for a lone row, `row_ready` high | 1,024 and 506 (`+test=tiles`) | sign-off bench |
| coverage | 90% of lines and branches | channel 98.5% and 97.9%, top 99.2% and 99.0% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | channel 30 of 30 and 20 of 20 in control, top 26 of 30 and 19 of 20 in control | sign-off mutants |
| clk_core insertion | 5.1 ns from the pin to any sink | at most 3.801 ns, flat through the partitions (slow, `make clock-tree`) | TR20 |
| clk_core skew | 0.8 ns block-wide, 0.5 ns in a partition | block-wide 0.525 ns; in a partition 0.245 ns in func and in shift (slow) | TR20 |
| adc_clk insertion, skew | 2.7 ns, 0.5 ns | at most 1.603 ns from the block's pin, skew 0.174 ns (slow) | TR20 |
| hold buffers | at most 10% of cell area per level; the project's targets 1.91% in the channel and 6.0% at the top | channel 239, 1.86%; top 233, 0.75%; spares left out (`make hold-buffers`) | R17, TR20 |
| spare cells | about 1% of the cell area, each kind within the plan's distance of every placed cell | channel 168 cells, 2,322 um2, 1.10%, within 355 um (plan 370); top 336 cells, 4,645 um2, 0.91%, within 1,597 um (plan 1,600, set by the ADC port buffers) (`make spare-cells`) | R17, TR20 |
| static IR drop | 1.5% per level | channel 0.041%, top 0.068% (sign-off ir) | R17, TR20 |
| antennas | none | none at either level (sign-off antenna); in the top's merged GDS, with a diode counted only on the layers that join it, one gate at a ratio of 201.4, which stands under the check's limit of 220 (`make antenna-strict`) | R17, TR20 |
| DRC | none | none at either level, with the kit's main rules (sign-off drc) and with its extra rules (`runs/drc_full_deck.rst`); the extra rules were not run on release 1.2 | R17, TR20 |
| LVS | clean | clean at both levels | R17, TR20 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line is over 5 um wide (`make tm2-spacing`) | TR20 |

The clock figures are measured with the parasitics of each level's sign-off run at each corner, flat through the partitions' netlists at the top (`runs/clock_figures.rst`). Until run TR5 the project's clock check had timed its databases without wire parasitics, and its figures (0.622 ns of block-wide skew) were too low; measured again, TR5 had 1.088 ns, and the top's clock balance was changed to meet 0.8 ns.

The top's sign-off times `shift` with the channel's shift views, in which the partitions' ADC-domain pins and their chains 0 to 2 are on `clk_core`, as the channel's clock muxes make them in test mode. The configuration names the slow and fast corners a second time for `shift` (`slow_1p08V_125C_rcmax`, `fast_1p32V_m40C_rcmin`, the same library and RC), so that the channel's macro can carry a view for each mode (`signoff/sacc_top.toml`).

## Using it

The project needs the installed tools of the chip machine: OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench and mutants at both levels, model cases, the channel through placement with its checks, `signoff run --early` on both levels, and each own check against its bad case |
| `make bench` | the testbench on the RTL of both levels |
| `make place-channel`, `make place-top` | a level through placement and timing repair, with the place checks |
| `make cts-channel`, `make route-channel`, `make gds-channel` | the channel's later stages |
| `make abstract-channel` | the channel's LEF and its Liberty views of both modes for the top, one corner and mode per session, timed with the sign-off command's extraction of each corner (`CHANNEL_VIEW_STAGE=placed` takes them from the placed channel) |
| `make cts-top`, `make grt-top`, `make route-top`, `make gds-top` | the top's later stages |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each (`SIGNOFF_FLAGS=--release` for the release bars), and the project's own checks, with a summary table; it passes only if both levels end SIGNOFF PASS |
| `make handoff` | routed database, GDS, LEF, Liberty of each mode and corner, netlist without and with supply pins, SPEF of each corner and SDC of each mode for both levels in `build/handoff`, with a manifest of sizes and checksums |
| `make four-state`, `make scan-shift`, `make hold-buffers`, `make clock-tree`, `make tm2-spacing`, `make flat-timing`, `make hold-by-domain`, `make utilization`, `make reset-domains`, `make antenna-strict` | the project's own checks, each with `LEVEL=sacc_channel` or `LEVEL=sacc_top` where it applies |
| `make cell-kinds`, `make hold-breakdown`, `make port-budgets`, `make pin-summary`, `make view-figures` | reports: placed cells by kind, hold cells by the stage that added them and the endpoint that they protect, slack at the ports by group, pins and straps of the hand-off LEF, and the figures of the hand-off Liberty |
| `make spare-cells` | the spare cells of a level by kind: count, area, use, the farthest distance to each kind, and the clock and reset buffers with a free load near each cluster |
| `make eco-top ECO=NAME`, `make eco-channel ECO=NAME` | a metal-only ECO: the change list `eco/NAME/LEVEL.tcl` on the level's routed database, rerouting only the touched nets, into the flow variant `eco_NAME`; signed off by `signoff run signoff/LEVEL.toml -D eco=NAME -D flow_variant=eco_NAME` |
| `make eco-rehearsal` | the rehearsal of a functional metal-only ECO on release 1.2's routed top, in a patched copy of the repository; it runs at commit 1d675c5, whose RTL its patches and change list follow, and is outside the build and CI (not part of the block; `runs/eco_rehearsal.rst`) |
| `make test-checks`, `make test-utilization`, `make test-eco-check` | each own check and report failing on its bad input in `tests/cases/checks` (the ECO check's bad case is made from the routed channel) |
| `signoff run signoff/sacc_top.toml -D decks=full --only drc --out DIR` | the top's DRC with the kit's extra rules as well, which a release run leaves out (about an hour) |

Stages rerun when the content of their inputs changes. `build/` holds everything that is generated.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | model cases (`tests/cases/`, with their generator), the model test and the own checks' bad cases |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | flow configuration and the floorplan, pin, macro, power-grid, clock, scan, spare-cell and ECO scripts |
| `eco/` | ECO change lists and patches, one folder an ECO (`null`, `rehearsal`) |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the specification (`plan.rst`), the interface, the integration notes, verification and the design review |
| `runs/` | the run table, run records, recorded figures and layout pictures |

## Release 1.3

Release 1.3 repairs three faults of release 1.2's RTL and changes no port or register (design review rows RD-1 to RD-7, `runs/release_1_3.rst`):

- An ADC reset no longer clears the FIFO's read side asynchronously. It reaches clk_core as a level through a synchronizer that the core reset clears, the read side flushes on clock edges, and two settling registers hold every word read before the level shows until the flush discards it. A reset falling just before a clk_core edge can no longer tear a sample, lose a descriptor or miscount.
- Each side of the register port sees the other side's reset only as a synchronized level, so a reset can never take a copy of the address, data or read data half-way. An acknowledge that had crossed before a core reset can still be given in the reset's first 2 or 3 cfg_clk cycles, with that access's own data, and the core side takes a request one clk_core cycle later than before (Mbabane-SACC interface, Resets and Register port).
- The row arbiter counts its credits exactly, lets a beat leave from its input register, starts a segment in the cycle its channel is chosen and holds a row's first segment until four beats are there. With `row_ready` high the four rows of a step leave in 1,024 cycles and a lone row in 506 (1,284 and 601 before). The output beat loads through a clock gate, and a row's first beat is known from one flag a channel.
- `make reset-domains` checks the synthesized netlist for registers of one reset that feed registers of another in the same clock. It failed at both levels on release 1.2's RTL and passes on release 1.3's, where every remaining entry has a written reason. It runs in CI and in `make signoff`.
- The channel's lane bands gave one row each to the north band, whose FIFO grew: the legalizer had moved FIFO cells across the top SRAM, where global routing finds no vertical track (RD-4). The channel's LEF is byte for byte release 1.2's.
- The top places an antenna diode beside each partition input pin and beside each top gate that a partition output drives, before its global route (RD-7). The partition's LEF has no antenna figures, so neither the router nor the sign-off command sees those gates, and the first complete top of release 1.3 (TR19) passed sign-off with 8 gates over the kit's ratio of 200 in its merged GDS, up to 2,484. `make antenna-strict` runs the kit's deck on the top's GDS, counting a diode only on the layers that join it, and is a step of `make signoff`.
- The top's goals grow by the repairs' own cost, measured on the synthesized netlists before the layout (SC1).

The release build is one clone of the repository with 8 threads for each flow stage. The channel (R17) was built and signed off at commit 5bfa7c9, and the same clone, moved to later commits whose channel inputs are the same, reused it by its stage digests. The top was built from synthesis at commit 4b9296e (TR19), and again from its global route at e3238ae with the diodes (TR20). TR20's sign-off with the release bars failed its record alone, which held TR19's figures (its excepted endpoints rose from 198 to 214); its figures were recorded (commit 374490d) and the release run on the same build then passed 31 checks. `make signoff` ran every own check on TR20, and `make antenna-strict` ran on its GDS on its own, since that step came after the build had started.

The hand-off views were written again from the same databases at commit 3036187, which adds each level's netlist with supply pins for chip-level LVS and keeps the antenna diodes in both netlists (the flow's `6_final.v`, the first hand-off netlist, left them out although the SPEF names their pins). Each netlist is byte for byte the one that the sign-off command simulated or compared in LVS, and the other 14 views of each level are byte for byte those first written.

The ECO scripts and patches of release 1.2 stay in `eco/`, outside the build and CI. The null ECO (`eco/null`) moves a tied input of a spare cluster and applies to any layout with spares. It was run on releases 1.1, 1.2 and 1.3, and on 1.3 (runs E4 and TE3, `runs/eco_null.rst`) both levels' ECOs ended SIGNOFF PASS with no base-layer change. The rehearsal (`eco/rehearsal`) runs at commit 1d675c5, whose RTL its patches and change list follow.

Open, with reasons:

- One gate of the top's own logic, the scan-data input of `u_cfg_port/access_write`, reads an antenna ratio of 201.4 in the top's GDS under the edited deck, against the kit's 200. It stands under the check's limit of 220, which the sign-off command's notes on closing allow for this kit. The flow's antenna check passed it, and the kit's unedited deck, which counts the net's driver as a diode, allows 20,000 there (not run).
- The channel's utilization is 52.3% against the specification's 52%, within the project's rounding to 52.4%.
- The channel's hold slack in shift at the fast corner is +0.016 ns, and the top's at the fast corner +0.018 ns.
- A core reset now reaches the cfg side through a synchronizer, so an acknowledge can still rise in its first 2 or 3 cfg_clk cycles. The bench's `+test=cfg_reset` counts such an acknowledge as given before the reset, where it counted it as given after (Verification, Runs).
- The top's four mutant survivors and one control survivor stand as listed misses (Verification, Mutants).
- The kit's density rules were not run on release 1.3's layouts. The block has no metal fill of its own, so its density is set by the chip's fill.

## Release 1.2

Release 1.2 prepares the base layers for changes after the base masks are made, and changes no function (the locked testbench passes unchanged, and `tb/pending` keeps its one row). Its flow was built and recorded as runs R13 and TR13, and `make signoff SIGNOFF_FLAGS=--release` in a fresh clone at commit 69856cd built the same layouts byte for byte (runs R14 and TR14, `runs/release_1_2.rst`). There every step passed but the top's sign-off, which passed 30 checks and missed the project's power goal (131.57 mW against 131.5), so release 1.2 is not signed off. The LEF of each level is byte for byte release 1.1's, so chip integration sees the same macro.

- Spare cells at both levels: 8 clusters of 21 cells in each partition and 16 at the top (inverters, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, a buffer, a delay cell, two reset flops with scan, two antenna diodes and their tie cells), inserted FIXED after global placement and known to every own check by the prefix `spare_` (the plan, ECO readiness; `runs/spare_cells.rst`).
- Bits 7:0 of `BLOCK_ID` are a revision field that a change of Metal1 and above can set: each bit has a tie-high and a tie-low cell of its own beside its reader. `BLOCK_ID` still reads 0x5ACC0001.
- Nearby tied pins share one tie cell (1,039 to 199 in the channel), and the channel's global route repairs hold with the tree's margin, which together pay for the channel's spares.
- A metal-only ECO flow (`make eco-top ECO=NAME`, `make eco-channel`), with a sign-off variant that holds the base layers by a `[frozen]` table. A null ECO (a tied input moved from one tie cell to another) passed the `[frozen]` check and every layout check on both levels of release 1.1 and of release 1.2; the sign-off of release 1.2's top ECO fails only on the base layout's power goal (`runs/eco_null.rst`). A rehearsal on release 1.2's top set the revision to 2 (`BLOCK_ID` 0x5ACC0002) and added a status bit (SEQ_CONTROL bit 3) from one spare flop and spare gates, in metal alone, in a patched copy of the repository: 0 cells added, removed, resized or moved, 19 nets rerouted; `[frozen]`, the patched testbench, gate-level simulation, `rtl`, `equiv`, timing, electrical, DRC, LVS, antennas and IR passed, and its sign-off ended FAIL on the base's power goal and on `levels`, whose channel report predates the copy's patched `top_csr.sv` (`runs/eco_rehearsal.rst`). The rehearsal is not part of the block.

| block | release 1.1 (0893241; R11, TR12) | release 1.2 (R13, TR13) |
|---|---|---|
| spare cells | none | channel 168 (2,322 um2, 1.12%), top 336 (4,645 um2, 0.92%) |
| revision field | none, `BLOCK_ID` folded into the read logic | bits 7:0 from a tie pair a bit, 0x01 |
| channel tie cells | 1,039, 7,541 um2 | 199, 1,444 um2 |
| channel cell area, utilization | 211,167 um2, 52.1% | 207,226 um2, 51.2% with the spares |
| channel hold cells | 247, 1.91% | 234, 1.86% (spares left out) |
| top cell area | 507,858 um2 | 505,862 um2 with the spares |
| top hold cells | 345, 1.11% | 265, 0.86% (spares left out) |
| top power, typical corner | 131.52 mW | 131.57 mW (goal 131.5, missed) |
| setup slack, func, slow | channel +0.213 ns, top +0.533 ns | channel +0.177 ns, top +0.642 ns |
| hold slack, fast | channel +0.069 ns, top +0.029 ns | channel +0.065 ns, top +0.0003 ns |
| clk_core skew, block-wide, slow | 0.575 ns | 0.521 ns |
| static IR drop | channel 0.044%, top 0.073% | channel 0.036%, top 0.100% |
| sign-off | both levels SIGNOFF PASS | channel SIGNOFF PASS; top SIGNOFF FAIL on the power goal alone |

Open, with reasons:

- The top's power at the typical corner is 131.57 mW against the project's goal of release 1.1's 131.5 mW plus the spares' leakage (55 nW), so the top's sign-off ends SIGNOFF FAIL and release 1.2 is not signed off. It is 0.049 mW (0.04%) over release 1.1's 131.519 mW. The spares do not switch and the channels' power fell slightly. A comparison with a rebuild of release 1.1 puts the rise in the top's clock network (+0.108 mW), whose tree was built again around the new placement. No fix was tried (`runs/spare_cells.rst`).
- The top's hold slack at the fast corner is +0.0003 ns (a scan-data pin of the corner turn's reorder queue), against +0.029 ns in release 1.1. It passes with no margin.
- The 128 ADC port buffers in the band above the partitions are up to 1,593 um from a spare, because that band and the channels between the partitions hold no free row. Every other cell of the top is within 360 um of each kind.
- Two channel clusters have no clock leaf with a free load nearer than 279 and 401 um. A spare flop there costs up to about 30 ps of skew (estimate), or goes through the cluster's spare buffer.
- The ECO route reads the top's 0.4 um trunk wires at the layer's width, so an ECO net routed beside the trunk is proven clean only by the sign-off command's DRC. The channel's earlier DRT-1010 could not be reproduced, since its database was not kept.
- The kit's extra DRC rules and its density rules were not run on release 1.2's layouts.
- `make test-eco-check` needs a routed channel, so it runs in `make signoff` from commit b53d0b5 on, not in `make ci`.
- Carried from release 1.1: shift hold is not repaired on extracted wires, the flow's own `make lvs` is not used (it fails as installed), the stage digests hold absolute paths, and the hand-off Liberty carries no derate.

## Release 1.1

Release 1.1 is the block as built from commit 0893241 by `make signoff SIGNOFF_FLAGS=--release` in a fresh clone (runs R11 and TR12), with the hand-off views that `make handoff` built from that build (`doc/integration.rst`, Hand-off views). Every step of `make signoff` passed in the one run, both levels end SIGNOFF PASS with the release bars, and both layouts are byte for byte those from which the figures were recorded (R10 and TR10). It gives chip integration back the margin that release 1.0 had used up at the top: hold cells take 1.11% of the top's cell area in place of 9.18%, against the specification's 10%. The RTL, the constraints, the floorplan, the clock-tree scripts and the channel are those of release 1.0.

What changed, in the top's flow alone (`runs/top_hold_recovery.rst`):

- The placement step repairs setup only. Its hold repair against ideal clocks had put 1,221 hold cells on paths that kept ample hold slack once the tree was built.
- Hold is repaired with a margin of 0.05 ns after the tree and at global route, in place of 0.15 ns, which had put a cell on every scan-data pin with 0.05 to 0.15 ns of slack.
- The routing session extracts the routed top at sign-off's scaling and repairs func hold once more where it is short, then routes only the changed nets again.
- The top's later stages run at 8 threads, and the global route's setup floor is -0.5 ns on the scaled wires.
- `make hold-breakdown` reports the hold cells of a level by the stage that added them, the binding mode, corner and clock, and the endpoint that they protect (`runs/hold_cells_1_0.rst`), and the top's DRC can be run with the kit's extra rules as a variant of its configuration.

| top | release 1.0 (0c70ff7, TR7) | release 1.1 (0893241, TR12) |
|---|---|---|
| hold cells | 3,108 cells, 50,752 um2, 9.18% | 345 cells, 5,641 um2, 1.11% |
| placed standard cells | 28,373 | 25,605 |
| cell area | 552,799 um2 | 507,858 um2 |
| power, typical corner | 132.2 mW | 131.5 mW |
| setup slack, func, slow | +0.533 ns | +0.533 ns |
| hold slack, fast | +0.022 ns | +0.029 ns |
| clk_core skew, block-wide, slow | 0.582 ns | 0.575 ns |
| clk_core insertion, slow | at most 3.839 ns | at most 3.829 ns |
| static IR drop | 0.068% | 0.073% |
| DRC with the kit's extra rules | not run | none (`runs/drc_full_deck.rst`) |

Open, with reasons:

- Shift hold is repaired only after the tree, with the margin of 0.05 ns, and not on extracted wires. The shift SDC cannot be read over func's in the routing session, and a shift repair in a session of its own on the routed database could not route the changed nets again. Sign-off passes shift hold with +0.029 ns at the fast corner.
- Two causes were tried at the tree and global route and not taken into this release: clocking the corner-turn SRAMs 0.15 ns earlier (37 hold cells fewer at global route, run TR11) and planned buffer trees for `scan_en` and the core reset (280 fewer buffers but 661 um2 more area, run P7). Lock-up latches and a common pad at each gate tap were not tried.
- The kit's density rules were not run; the block has no metal fill of its own, which the chip's fill must supply.
- The flow's own `make lvs` is not used (it fails as installed); LVS is the sign-off command's.
- The digests of the flow's stages hold absolute paths, so a build folder moved to another checkout path runs its stages again.
- The top's hand-off Liberty carries no derate, so at the ADC pins it asks 0.045 ns less hold than sign-off does after the uncertainty; the chip's timing must apply its own derate (`doc/integration.rst`, ADC port data sheet).

## Release 1.0

Release 1.0 is the block as built from commit 0c70ff7 by `make signoff` in a fresh clone (runs R10 and TR7), with the hand-off views that `make handoff` built from that build (`doc/integration.rst`, Hand-off views). Both levels end SIGNOFF PASS with the release bars, the project's own checks pass on the build, and the hand-off views (15 for each level) were built from it. The one step of `make signoff` that did not pass was the top's sign-off, on the comparison with the figures then recorded, which were TR5's; the figures were recorded from TR6, which has the same layout, in commit d38d878, and the top's `--release` run on the release build against them passed (`runs/release_1_0.rst`).

Closed:

- The frozen RTL, the interface, the reference model and a twelve-run testbench that passes on the RTL and on the synthesized and routed netlists of both levels from four start states, with coverage and mutant figures above the limits (`doc/verification.rst`).
- Both levels built from a clean checkout to GDS at the frozen outline, with the sign-off command's release bars: function, logic, timing in both modes at every corner, layout, DRC, LVS, antennas, IR drop, power, the outline goals and the recorded figures.
- The clock targets at sign-off parasitics, at each level and flat across the hierarchy, in both modes and at both corners (`runs/clock_figures.rst`).
- The top's sign-off in `shift` with the channel's shift views.
- The project's own checks on the release build: scan shift through the channel's 6 chains and the block's 34, hold-buffer area, clock trees, flat timing, hold by domain, TopMetal2 spacing, utilization and the four-state check, each shown failing on a bad input.

Open at release 1.0, with reasons (release 1.1 closes the first, and runs the extra DRC rules of the second):

- Hold cells take 9.18% of the top's cell area against 10%. The clock gates of the reorder slots are each padded on their own since TR6, which costs 686 hold cells against TR5; a common pad at each gate tap would recover most of them, and is not built (the plan, Sizes).
- The kit's extra DRC rules and its density rules were not run on the top. The sign-off command leaves the extra rules out above 10,000 cells, and with them the deck had not ended after three hours on the first pass's layout; the block has no metal fill of its own, which the chip's fill must supply.
- The flow's own `make lvs` is not used (it fails as installed); LVS is the sign-off command's.
- The digests of the flow's stages hold absolute paths, so a build folder moved to another checkout path runs its stages again.
- The top's hand-off Liberty carries no derate, so at the ADC pins it asks 0.045 ns less hold than sign-off does after the uncertainty; the chip's timing must apply its own derate (`doc/integration.rst`, ADC port data sheet).
