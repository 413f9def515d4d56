# Mbabane-SACC

Mbabane-SACC is the Brillouin sweep accumulator and corner-turn block of a four-channel fiber strain and temperature interrogator. Each of four channel partitions (`sacc_channel`) takes 160 MSa/s from its ADC, bins the samples along the fiber and keeps a saturating 32-bit sum for each of 1,024 positions in two ping-pong row buffers of two-port SRAM. Finished rows leave for DRAM, come back as 64-step by 32-position tiles, and the top level (`sacc_top`) turns them into per-position gain spectra through four single-port SRAMs. The block runs at 115 MHz on IHP SG13G2, in a 3,600 by 1,800 um hard macro with the four 820 by 1,254 um partitions inside.

<img src="runs/images/sacc_top_routed.png" width="640" alt="sacc_top routed, metals from Metal1 up: four channel partitions along the north edge, the top strip with the corner-turn SRAMs along the south edge">

## Targets and measured results

Release 1.1 (see the last section) is the build of commit 0893241 by `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty `build/`, which built the channel (run R11) and the top around it (run TR12), ran the sign-off command on both with the release bars and ran the project's own checks (`runs/release_1_1.rst`). It changed only the top's layout: its channel is release 1.0's, and its top is run TR10, the build from which its figures were recorded (`runs/top_hold_recovery.rst`). Slow is 1.08 V and 125 C with maximum RC, fast 1.32 V and -40 C with minimum RC.

| target | limit | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at each level, with the release bars | channel: SIGNOFF PASS with `--release`, 30 checks passed; top: SIGNOFF PASS with `--release`, 31 checks passed, against the figures recorded from TR10 | R11, TR12 |
| outline | 1,028,280 um2 a partition, 6,480,000 um2 the block (the specification's goals) | 820 x 1,254 = 1,028,280 um2 and 3,600 x 1,800 = 6,480,000 um2 (sign-off goals, passed) | R10, TR10 |
| clk_core period | 8.695 ns | setup slack channel +0.213 ns, top +0.533 ns (sign-off, func, slow); flat across the hierarchy +0.213 ns (`make flat-timing`) | R10, TR10 |
| hold, both modes and corners | no violation | channel +0.069 ns, top +0.029 ns (sign-off, fast); flat +0.029 ns (fast) | R10, TR10 |
| channel cells | about 12,000 planned, 24,000 limit | 8,036 synthesized, 11,153 placed | R10 |
| top cells | about 15,000 planned, 30,000 limit | 18,829 synthesized, 25,605 placed (by kind in the plan, Sizes) | TR10 |
| top cell area | below release 1.0's 552,799 um2 (the project's goal) | 507,858 um2 (sign-off goal, passed) | TR10 |
| top power, typical corner | at most release 1.0's 132.2 mW (the project's goal) | 131.5 mW (sign-off goal, passed) | TR10 |
| utilization per partition | 52% | 52.1% (`make utilization`) | R10 |
| channels between partitions | at most 30 um | 29.6 um | TR10 |
| scan chain length | at most 500 flops | channel 190 to 445, top 90 to 499; every chain shifts a pattern end to end (`make scan-shift`) | R10, TR10 |
| channel throughput | at least 2.0 samples per core cycle | 2.0 | sign-off bench |
| spectrum cycles | at most 16.0 cycles a spectrum | 16.0 | sign-off bench |
| coverage | 90% of lines and branches | channel 98.4% and 97.8%, top 99.1% and 98.9% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | channel 30 of 30, top 26 of 30; 20 of 20 in control at both | sign-off mutants |
| clk_core insertion | 5.1 ns from the pin to any sink | at most 3.829 ns, flat through the partitions (slow, `make clock-tree`) | TR10 |
| clk_core skew | 0.8 ns block-wide, 0.5 ns in a partition | block-wide 0.575 ns; in a partition 0.234 ns in func, 0.290 ns in shift (slow) | TR10 |
| adc_clk insertion, skew | 2.7 ns, 0.5 ns | at most 1.657 ns from the block's pin, skew 0.155 ns (slow) | TR10 |
| hold buffers | at most 10% of cell area per level; the project's targets 1.91% in the channel and 6.0% at the top | channel 1.91%, top 1.11% (`make hold-buffers`) | R10, TR10 |
| static IR drop | 1.5% per level | channel 0.044%, top 0.073% (sign-off ir) | R10, TR10 |
| antennas | none | none at either level (sign-off antenna) | R10, TR10 |
| DRC | none | none at either level, with the kit's main rules (sign-off drc) and with its extra rules too (`runs/drc_full_deck.rst`) | R10, TR10 |
| LVS | clean | clean at both levels | R10, TR10 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line is over 5 um wide (`make tm2-spacing`) | TR10 |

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
| `make handoff` | routed database, GDS, LEF, Liberty of each mode and corner, netlist, SPEF of each corner and SDC of each mode for both levels in `build/handoff`, with a manifest of sizes and checksums |
| `make four-state`, `make scan-shift`, `make hold-buffers`, `make clock-tree`, `make tm2-spacing`, `make flat-timing`, `make hold-by-domain`, `make utilization` | the project's own checks, each with `LEVEL=sacc_channel` or `LEVEL=sacc_top` where it applies |
| `make cell-kinds`, `make hold-breakdown`, `make port-budgets`, `make pin-summary`, `make view-figures` | reports: placed cells by kind, hold cells by the stage that added them and the endpoint that they protect, slack at the ports by group, pins and straps of the hand-off LEF, and the figures of the hand-off Liberty |
| `make spare-cells` | the spare cells of a level by kind: count, area, use, the farthest distance to each kind, and the clock and reset buffers with a free load near each cluster |
| `make eco-top ECO=NAME`, `make eco-channel ECO=NAME` | a metal-only ECO: the change list `eco/NAME/LEVEL.tcl` on the level's routed database, rerouting only the touched nets, into the flow variant `eco_NAME`; signed off by `signoff run signoff/LEVEL.toml -D eco=NAME -D flow_variant=eco_NAME` |
| `make eco-rehearsal` | the rehearsal of a functional metal-only ECO on the routed top, in a patched copy of the repository (not part of the block; `runs/eco_rehearsal.rst`) |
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
| `flow/` | flow configuration and the floorplan, pin, macro, power-grid, clock and scan scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the specification (`plan.rst`), the interface, the integration notes, verification and the design review |
| `runs/` | the run table, run records, recorded figures and layout pictures |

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
