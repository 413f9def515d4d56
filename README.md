# Mbabane-SACC

Mbabane-SACC is the Brillouin sweep accumulator and corner-turn block of a four-channel fiber strain and temperature interrogator. Each of four channel partitions (`sacc_channel`) takes 160 MSa/s from its ADC, bins the samples along the fiber and keeps a saturating 32-bit sum for each of 1,024 positions in two ping-pong row buffers of two-port SRAM. Finished rows leave for DRAM, come back as 64-step by 32-position tiles, and the top level (`sacc_top`) turns them into per-position gain spectra through four single-port SRAMs. The block runs at 115 MHz on IHP SG13G2.

<img src="runs/images/sacc_top_routed.png" width="640" alt="sacc_top routed, metals from Metal1 up: four channel partitions along the north edge, the top strip with the corner-turn SRAMs along the south edge">

The block is signed off. `make signoff` rebuilt both levels from a clean checkout, from the frozen RTL to GDS at the outline of the RTL freeze (820 by 1,254 um partitions in a 3,600 by 1,800 um die), ran the sign-off command on each and the project's own checks, and passed every step. The channel (run R9, the same layout as R8) ends SIGNOFF PASS with 29 checks passed, and the top (run TR5) ends SIGNOFF PASS with 31. The rebuild is recorded in `runs/clean_signoff.rst`, the closure runs before it in `runs/channel_closure.rst` and `runs/top_closure.rst`, the run table in `runs/runs.rst` and the recorded figures in `runs/signoff.csv`.

## Targets and measured results

Figures are from the runs in `runs/runs.rst`. R9 and TR5 are the `make signoff` rebuild from a clean checkout (`runs/clean_signoff.rst`). R8, built from commit e0e33bb, has the same channel layout as R9.

| target | limit | measured | run |
|---|---|---|---|
| clk_core period | 8.695 ns | channel setup +0.213 ns, top +0.527 ns (sign-off, func, slow); flat across the hierarchy +0.248 ns (`make flat-timing`) | R9, TR5 |
| hold, both modes and corners | no violation | channel +0.069 ns, top +0.039 ns (sign-off, shift, fast); flat +0.062 ns | R9, TR5 |
| channel cells | about 12,000 planned, 24,000 limit | 8,036 synthesized, 11,153 placed | S3, R9 |
| top cells | about 15,000 planned, 30,000 limit | 18,829 synthesized, 27,573 placed | TR5 |
| utilization per partition | 52% | 52.1% (`make utilization`) | R9 |
| channels between partitions | at most 30 um | 29.6 um | TR5 |
| scan chain length | at most 500 flops | channel 190 to 445, top 90 to 499; every chain shifts a pattern end to end (`make scan-shift`) | R9, TR5 |
| channel throughput | at least 2.0 samples per core cycle | 2.0 | sign-off bench, R9 |
| spectrum cycles | at most 16.0 cycles a spectrum | 16.0 | sign-off bench, TR5 |
| coverage | 90% of lines and branches | channel 98.4% and 97.8%, top 99.1% and 98.9% | sign-off coverage, R9 and TR5 runs |
| mutants caught | 85% of 30, 70% of 20 in control | channel 30 of 30, top 26 of 30; 20 of 20 in control at both | sign-off mutants, R9 and TR5 runs |
| clk_core insertion | 5.1 ns pin to any sink | at most 3.150 ns (slow, `make clock-tree`) | TR5 |
| clk_core skew | 0.8 ns block-wide, 0.5 ns in a partition | block-wide 0.622 ns; channel 0.251 ns func, 0.379 ns shift (slow, `make clock-tree`) | TR5, R9 |
| adc_clk insertion, skew | 2.7 ns, 0.5 ns | at most 1.466 ns from the block's pin, skew 0.144 ns (slow) | TR5 |
| hold buffers | at most 10% of cell area per level | channel 1.91%, top 7.33% (`make hold-buffers`) | R9, TR5 |
| static IR drop | 1.5% per level | channel 0.044%, top 0.076% (sign-off ir) | R9, TR5 |
| antennas | none | none at either level (sign-off antenna) | R9, TR5 |
| DRC | none | none at either level (sign-off drc; the top without the kit's extra rules, as at a release) | R9, TR5 |
| LVS | clean | clean at both levels | R9, TR5 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line is over 5 um wide (`make tm2-spacing`) | TR5 |

The own clock-tree check reads nominal extraction, while sign-off scales it by 1.12 at the slow corner, so its insertion figures are slightly low.

The sign-off command takes one Liberty view of a macro for each corner, and the channel's view is the functional one. At the top it therefore times `shift` without the partitions' ADC-domain pins (`adcN_data`, `adcN_ovr` and the scan pins of chains 0 to 2 of each partition), whose flops the test clock reaches through the channel's clock mux. Those paths are timed by `make flat-timing`, which reads the channel's netlist, and by the top flow's shift checks and shift hold repair, which read the channel's `shift` views.

## Using it

The project needs the installed tools of the chip machine: OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with read_slang, Verilator, Python 3, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench and mutants at both levels, model cases, the channel through placement with its checks, and `signoff run --early` on both levels |
| `make bench` | the testbench on the RTL of both levels |
| `make place-channel`, `make place-top` | a level through placement and timing repair, with the place checks |
| `make cts-channel`, `make route-channel`, `make gds-channel` | the channel's later stages |
| `make abstract-channel` | the channel's LEF and its Liberty views of both modes for the top, one corner and mode per session (`CHANNEL_VIEW_STAGE=placed` takes them from the placed channel) |
| `make cts-top`, `make grt-top`, `make route-top`, `make gds-top` | the top's later stages |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks, with a summary table; it passes only if both levels end SIGNOFF PASS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`, with a manifest |
| `make four-state`, `make scan-shift`, `make hold-buffers`, `make clock-tree`, `make tm2-spacing`, `make flat-timing`, `make hold-by-domain`, `make utilization` | the project's own checks; `make test-checks` and `make test-utilization` show each one failing on a bad input |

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

Closed: the full-size RTL, now frozen, the interface specification, the reference model, a twelve-run testbench that passes on the RTL and the netlists of both levels and catches enough mutants at both (survivors and weaknesses in `doc/verification.rst`), coverage in CI, the constraints for both modes, both levels rebuilt by `make signoff` from a clean checkout to GDS and passing the sign-off command, the clock trees in both modes, and the project's own checks, each shown failing on a bad input.

Open:

- The kit's extra DRC rules and its density rules were not run on the top. The sign-off command leaves the extra rules out above 10,000 cells, as at a release, and the block has no metal fill of its own.
