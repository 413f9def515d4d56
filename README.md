# Mbabane-SACC

Mbabane-SACC is the Brillouin sweep accumulator and corner-turn block of a four-channel fiber strain and temperature interrogator. Each of four channel partitions (`sacc_channel`) takes 160 MSa/s from its ADC, bins the samples along the fiber and keeps a saturating 32-bit sum for each of 1,024 positions in two ping-pong row buffers of two-port SRAM. Finished rows leave for DRAM, come back as 64-step by 32-position tiles, and the top level (`sacc_top`) turns them into per-position gain spectra through four single-port SRAMs. The block runs at 115 MHz on IHP SG13G2.

<img src="runs/images/sacc_top_placed.png" width="640" alt="sacc_top placed: four channel partitions along the north edge, the top strip with the corner-turn SRAMs along the south edge">

The design is not signed off. Both levels are placed at the final clock. The channel has its clock tree and a clean global route; the top has its clock tree, but its global route overflows over the corner-turn SRAMs. Detailed routing, GDS and the sign-off run are still to come.

## Targets and measured results

Figures are from the runs in `runs/runs.rst`, at placement with estimated parasitics, slow corner. "open" means that no run has measured it yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_core period | 8.695 ns | channel WNS +0.125 ns, top WNS -0.032 ns (placed) | P2, P4 at 57a9c08 |
| channel cells | about 12,000 planned | 10,205 synthesized, 12,293 placed | S2, P2 at 57a9c08 |
| top cells | about 15,000 planned | 17,054 synthesized without buffers, 22,126 placed | P4 at 57a9c08 |
| utilization per partition | 52% | 50.5% (placed, before scan, tree and hold repair) | P2 at 57a9c08 |
| scan chain length | at most 500 flops | channel 361 to 429, top 497 to 499 | P2, P4 at 57a9c08 |
| channel throughput | at least 2.0 samples per core cycle | 2.0 | bench `+test=overflow` at 99bd675 |
| spectrum cycles | at most 16.0 cycles a spectrum | 16.0 | bench `+test=tiles` at 99bd675 |
| mutants caught | 85% of 30, 70% of 20 in control | top 86.7% and 95%, channel 96.7% and 100% | sign-off mutant check at 3a9d0cf |
| hold, both modes and corners | no violation | channel +0.083 ns slow, +0.050 ns fast at global route; top +0.150 and +0.049 ns after the tree | C1 at bbf1936, T4 at 6b21063 |
| clk_core insertion, skew | 5.1 ns, 0.8 ns block-wide, 0.5 ns in a partition | top 4.07 ns and 0.82 ns over its own sinks (placed channel views); channel 0.32 ns in func, 1.14 ns late in shift (missed) | T4 at 6b21063, C1 at bbf1936 |
| adc_clk insertion, skew | 2.7 ns, 0.5 ns | 1.89 to 2.28 ns | C1 at bbf1936 |
| hold buffers | at most 10% of cell area per level | channel 1.7%, top 1.1% | C1 at bbf1936, T4 at 6b21063 |
| static IR drop | 1.5% per level | open | |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | open | |

## Using it

The project needs the installed tools of the chip machine: OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with read_slang, Verilator, Python 3, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench and mutants at both levels, model cases, the channel through placement with its checks, and `signoff run --early` on both levels |
| `make bench` | the testbench on the RTL of both levels |
| `make place-channel`, `make place-top` | a level through placement and timing repair, with the place checks |
| `make cts-channel`, `make route-channel`, `make gds-channel` | the channel's later stages |
| `make abstract-channel` | the channel's LEF and Liberty views for the top, one corner per session (`CHANNEL_VIEW_STAGE=placed` takes them from the placed channel) |
| `make cts-top`, `make grt-top` | the top's clock tree and global route |
| `make four-state`, `make scan-shift`, `make hold-buffers`, `make clock-tree`, `make tm2-spacing` | the project's own checks; `make test-checks` shows each one failing on a bad input |

Stages rerun when the content of their inputs changes. `build/` holds everything that is generated.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | model cases (`tests/cases/`, with their generator) and the model test |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | flow configuration and the floorplan, pin, macro, power-grid and scan scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the specification (`plan.rst`), the interface, integration notes and the design review |
| `runs/` | the run table, run records and layout pictures |

## Status

Closed: the full-size RTL, the interface specification, the reference model, a twelve-run testbench that passes on the RTL of both levels and catches enough mutants at both (survivors and weaknesses in `doc/verification.rst`), the constraints for both modes, and placement of both levels on the planned floorplans at 115 MHz.

Open:

- The top's global route overflows over the corner-turn SRAM row (runs/top_cts_grt_trial.rst); the top strip's floorplan has to change.
- The channel's detailed route, GDS, views and first full sign-off run; its shift-mode clocking misses the 0.5 ns partition skew (DR-10).
- The top's shift-mode place check fails on the partitions' pins, because the channel has only a functional timing view so far.
- Flat timing, IR drop, TopMetal2 spacing on a final layout, and `make signoff`.
