Runs
====

Each row is one flow run. Timing is the slow corner (1.08 V, 125 C) with the placer's estimated parasitics, 5% derate and 0.26 ns setup uncertainty, as reported by the place checks after timing repair. Hold is not judged before the clock tree is built. Overflow is the global placer's routability estimate (GPL-0042, share of tiles over capacity) in the first table and the global router's in the second. Area is standard-cell area, every placed cell but fill and decap, and utilization is that area over the core outside the macros (``scripts/check_floorplan.py``).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - sacc_channel
     - a8a80fb, ``FIFO_DEPTH`` 16
     - synthesis
     - 8,252
     -
     -
     -
     -
     -
     - 150,837
     - FIFO depth from the first channel synthesis
   * - S2
     - sacc_channel
     - 57a9c08, ``FIFO_DEPTH`` 32
     - synthesis
     - 10,205
     -
     -
     -
     -
     -
     - 188,266
     - FIFO depth from the first channel synthesis
   * - P1
     - sacc_channel
     - uncommitted RTL before a8a80fb, stock sizing
     - placement
     - not kept
     - -5.97
     - not kept
     - not judged
     - not kept
     - not routed
     - not kept
     - Channel placement timing
   * - P2
     - sacc_channel
     - 57a9c08
     - placement and repair
     - 12,293
     - +0.125
     - 0
     - not judged
     - 46.4%
     - not routed
     - 235,384 (50.5%)
     - Channel placement timing
   * - P3
     - sacc_top
     - a8a80fb with ``FIFO_DEPTH`` 32, uncommitted
     - placement and repair
     - 22,061
     - -0.057
     - -0.069
     - not judged
     - not kept
     - not routed
     - 444,597 (47.2%)
     - Top placement and the channel's tied-off pins
   * - P4
     - sacc_top
     - 57a9c08
     - placement and repair
     - 22,126
     - -0.032
     - -0.069
     - not judged
     - 67.4%
     - not routed
     - 445,203
     - Top placement and the channel's tied-off pins

   * - C1
     - sacc_channel
     - bbf1936
     - global route (detailed route stopped)
     - 13,534
     - +0.038
     - 0
     - +0.083 slow, +0.050 fast
     - 0 (global route)
     - detailed route stopped at 8,419 in pass 1
     - 259,955 (55.8%; 50.8% placed)
     - Channel clock tree and global route
   * - T1
     - sacc_top
     - 6b21063
     - placement and repair
     - 22,944
     - -0.000
     - 0
     - not judged
     - 3.5%
     - not routed
     - 450,699
     - Top clock tree and global route trial
   * - T4
     - sacc_top
     - 6b21063
     - clock tree; global route failed (T3 best at 7,800)
     - 24,931
     - +0.088
     - 0
     - +0.150 slow, +0.049 fast
     - 7,800 overflowed edges (T3)
     - not routed
     - 495,170
     - Top clock tree and global route trial

   * - S3
     - sacc_channel
     - RTL freeze, ``FIFO_DEPTH`` 16
     - synthesis
     - 8,040
     -
     -
     -
     -
     -
     - 150,245
     - Build of the frozen RTL
   * - P5
     - sacc_channel
     - RTL freeze, 820 x 1,260 um
     - placement and repair
     - 10,008
     - -0.022
     - -0.088
     - not judged
     - not kept
     - not routed
     - 192,328 (46.8%)
     - Build of the frozen RTL
   * - P6
     - sacc_channel
     - RTL freeze, 820 x 1,280 um
     - placement and repair
     - 10,040
     - +0.001
     - 0
     - not judged
     - not kept
     - not routed
     - 192,602 (45.2%)
     - Build of the frozen RTL

The rows below come from later stages, with the stage checks' parasitics for each stage (placement, global route, or the kit's nominal extraction after routing) and 5% derate. E1's sign-off figures are in the sign-off run record.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - R1
     - sacc_channel
     - dafaba7
     - detailed route, GDS
     - 13,534
     - -2.341 (extracted)
     - -109.7
     - +0.021 slow, +0.005 fast
     - 0
     - 0 (router), 17 antenna nets
     - 259,955 (55.8%)
     - Channel detailed route and routed ECO
   * - E1
     - sacc_channel
     - dafaba7
     - routed ECO, GDS, views
     - 14,059
     - +0.069 (ECO's extraction), -0.586 (stage check)
     - -28.8 (stage check)
     - +0.143 slow, +0.059 fast
     - 0
     - 0 (router), 4 antenna nets
     - 265,292 (56.9%)
     - Channel detailed route and routed ECO
   * - F1
     - sacc_top
     - uncommitted, density 0.60
     - global route; repair failed (DPL-0036)
     - not kept
     - -0.043 (placed)
     - not kept
     - not judged
     - 0 after iteration 5
     - not routed
     - not kept
     - Top floorplan for global route
   * - F2
     - sacc_top
     - uncommitted, ADC pockets kept
     - global route failed
     - not kept
     - not kept
     - not kept
     - not judged
     - 7 (GRT-0116)
     - not routed
     - not kept
     - Top floorplan for global route
   * - F3
     - sacc_top
     - dafaba7 (placed channel views)
     - global route
     - 24,254
     - +0.050
     - 0
     - +0.120 slow, +0.027 fast
     - 0
     - not routed
     - 481,215
     - Top floorplan for global route
   * - TR1
     - sacc_top
     - d936437 (F4's global route, placed channel views)
     - detailed route, GDS
     - 24,463
     - -2.141 (sign-off, maximum RC)
     - -273.2
     - -0.198 fast (scan_in to u_chan0)
     - 0
     - 0 (router); LVS faults at the SRAM rails
     - 482,353 (29.6% of the top's core)
     - First full sign-off pass
   * - G1
     - sacc_channel
     - 21a4b3c with the integrated flow, 820 x 1,280 um
     - global route
     - 11,073
     - +0.286
     - 0
     - +0.150 slow, +0.107 fast
     - 0 (30 Metal2 edges before the split fix)
     - not routed
     - 209,066 (49.0%)
     - Build of the frozen RTL
   * - G2
     - sacc_channel
     - 013616d, 820 x 1,254 um
     - global route
     - 11,054
     - +0.497
     - 0
     - +0.187 slow, +0.057 fast
     - 0
     - not routed
     - 208,734 (51.5%)
     - Build of the frozen RTL
   * - R2
     - sacc_channel
     - G2, flow's route and diode rounds
     - detailed route
     - not kept
     - -1.799 (extracted, x 1.12)
     - -40.8
     - +0.246 slow, +0.063 fast
     - 0
     - 0 (router)
     - not kept
     - Build of the frozen RTL
   * - R3
     - sacc_channel
     - 013616d
     - detailed route, repair on extracted wires, GDS
     - 11,152
     - -0.809 (sign-off)
     - -4.797
     - +0.065 fast (sign-off)
     - 0
     - 0 (router); Min_Area in the sign-off check
     - 209,355 (51.7%)
     - Build of the frozen RTL
   * - TR2
     - sacc_top
     - 013616d, R3's routed channel views
     - detailed route, GDS
     - 26,421 at global route
     - met (sign-off, slow)
     - 0
     - -0.041 fast (corner-turn queue)
     - 0
     - 0 (router)
     - 522,420 (27.0% of the top's core)
     - Build of the frozen RTL
   * - R5a
     - sacc_channel
     - 5ad70f2
     - detailed route, GDS, views
     - 11,065
     - -0.807 (sign-off)
     - -4.797
     - +0.065 fast (flow)
     - 0
     - 0 (sign-off)
     - 208,908 (51.6%)
     - Channel timing closure
   * - R5b
     - sacc_channel
     - 5ad70f2, lane bands of 59 um
     - clock tree, stopped
     - not kept
     - -0.523 (after the tree)
     - not kept
     - +0.050 fast
     - not routed
     - not routed
     - not kept
     - Channel timing closure
   * - R6
     - sacc_channel
     - 2c00f35, route again at 877c239
     - detailed route, GDS, views
     - 11,096
     - -0.179 (sign-off)
     - -0.510
     - +0.063 fast (flow)
     - 0
     - 0 (sign-off)
     - 210,808 (52.0%)
     - Channel timing closure
   * - R8
     - sacc_channel
     - e0e33bb
     - detailed route, GDS, views, sign-off PASS
     - 11,102
     - +0.213 (sign-off)
     - 0
     - +0.069 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 211,167 (52.1%)
     - Channel timing closure
   * - TR3
     - sacc_top
     - 593f98d, R3's routed channel views, TR2's placement
     - detailed route, not finished
     - not kept
     - -0.113 (global route)
     - -0.113
     - +0.097 fast (global route)
     - 0
     - 0 (router)
     - not kept
     - Top hold, fanout and DRC
   * - TR4
     - sacc_top
     - 4b495c6, R6's routed channel views, TR2's placement
     - detailed route, GDS with R8's channel
     - 27,553
     - +0.600 (sign-off)
     - 0
     - +0.087 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 539,281 (27.9% of the top's core)
     - Top hold, fanout and DRC
   * - R9
     - sacc_channel
     - 319be78, ``make signoff`` from a clean checkout
     - detailed route, GDS, views of both modes, sign-off PASS
     - 11,102
     - +0.213 (sign-off)
     - 0
     - +0.069 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 211,167 (52.1%)
     - Sign-off from a clean checkout
   * - TR5
     - sacc_top
     - 319be78, ``make signoff`` from a clean checkout, R9's views
     - detailed route, GDS, sign-off PASS
     - 27,573
     - +0.527 (sign-off)
     - 0
     - +0.039 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 539,916 (27.9% of the top's core)
     - Sign-off from a clean checkout
   * - TR6
     - sacc_top
     - 4ee812a, each clock gate balanced on its own, channel views from the sign-off extraction, R9's channel; a second checkout
     - detailed route, GDS, sign-off PASS (``--record``)
     - 28,373
     - +0.533 (sign-off)
     - 0
     - +0.022 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 552,799 (28.6% of the top's core)
     - Clock figures at sign-off parasitics
   * - R10
     - sacc_channel
     - 0c70ff7, release build, ``make signoff SIGNOFF_FLAGS=--release``
     - detailed route, GDS, views of both modes, sign-off PASS with ``--release``
     - 11,153
     - +0.213 (sign-off)
     - 0
     - +0.069 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 211,167 (52.1%)
     - Release 1.0
   * - TR7
     - sacc_top
     - 0c70ff7, release build, R10's views
     - detailed route, GDS, sign-off with ``--release``: FAIL on the record of TR5, then PASS against that of TR6
     - 28,373
     - +0.533 (sign-off)
     - 0
     - +0.022 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 552,799 (28.6% of the top's core)
     - Release 1.0
   * - P7
     - sacc_top
     - aaa6ae4 with a trial script, not committed: planned trees for ``scan_en`` and the core reset, from TR7's global placement
     - placement and repair
     - 24,412
     - -0.029 (own sta script)
     - -0.095
     - not judged
     - not kept
     - not routed
     - 484,202
     - Top hold cells recovered
   * - TR8
     - sacc_top
     - bf640f9 with a hold margin of 0.15 ns: placement repair without hold, from TR7's global placement
     - global route
     - 26,800
     - -0.209
     - -0.209
     - +0.054 fast
     - 0
     - not routed
     - 527,649
     - Top hold cells recovered
   * - TR9
     - sacc_top
     - bf640f9: hold margin 0.05 ns, from TR8's placement
     - global route (stopped by the floor of -0.3 ns then in force)
     - 25,514
     - -0.330
     - -0.330
     - +0.049 fast
     - 0
     - not routed
     - 506,960
     - Top hold cells recovered
   * - TR10
     - sacc_top
     - d7caa62, release 1.1's flow, from TR8's placement, R10's views
     - detailed route with the route-stage repair, GDS, sign-off PASS (``--record``)
     - 25,605
     - +0.533 (sign-off)
     - 0
     - +0.029 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 507,858 (26.3% of the top's core)
     - Top hold cells recovered
   * - TR11
     - sacc_top
     - fef4772 with a trial tree script, not committed: corner-turn SRAM clocks 0.15 ns before the registers, from TR8's placement
     - global route
     - 25,478
     - -0.125
     - -0.142
     - +0.045 fast
     - 0
     - not routed
     - 505,956
     - Top hold cells recovered
   * - R11
     - sacc_channel
     - 0893241, release build, ``make signoff SIGNOFF_FLAGS=--release``
     - detailed route, GDS, views of both modes, sign-off PASS with ``--release``; DEF the same as R10's
     - 11,153
     - +0.213 (sign-off)
     - 0
     - +0.069 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 211,167 (52.1%)
     - Release 1.1
   * - TR12
     - sacc_top
     - 0893241, release build, R11's views
     - detailed route, GDS, sign-off PASS with ``--release`` (31 checks, record 18 of 18); DEF the same as TR10's
     - 25,605
     - +0.533 (sign-off)
     - 0
     - +0.029 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 507,858 (26.3% of the top's core)
     - Release 1.1
   * - SP1
     - sacc_channel
     - 665e311 with the spare-cell script, in a copy
     - detailed route, GDS; the top to global route
     -
     - +0.058 (tree)
     -
     - +0.053 fast (tree)
     - 0
     - 0 (router)
     - 213,573 (52.7%)
     - Spare cells at both levels
   * - TS1
     - sacc_channel
     - 665e311 with the shared ties, in a copy
     - global route; the top placed
     -
     - +0.346 (global route)
     -
     - +0.051 fast (tree)
     - 0
     -
     - ties 1,039 to 199; 50.5% at global route
     - Spare cells at both levels
   * - R12
     - sacc_channel
     - c0fa2eb
     - detailed route, GDS; hold cells 250, 1.99% without the spares
     - 10,501
     -
     -
     -
     - 0
     - 0 (router)
     - 207,449 (51.2%)
     - Spare cells at both levels
   * - R13
     - sacc_channel
     - 50655d4
     - detailed route, GDS, sign-off PASS (29 checks), recorded
     - 10,492
     - +0.177 (sign-off)
     - 0
     - +0.065 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 207,226 (51.2%)
     - Spare cells at both levels
   * - TR13
     - sacc_top
     - 50655d4, R13's views
     - detailed route, GDS, sign-off FAIL on the power goal alone (29 checks passed, 131.57 mW), recorded
     - 25,298
     - +0.642 (sign-off)
     - 0
     - +0.0003 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 505,862 (26.1% of the top's core)
     - Spare cells at both levels
   * - E2
     - sacc_channel
     - ECO flow in a copy, on release 1.1's R11
     - null ECO, sign-off PASS (31 checks, frozen among them)
     - 11,153
     -
     -
     -
     -
     - 0 (sign-off)
     - 211,167
     - Metal-only ECO flow and the null ECO
   * - TE1
     - sacc_top
     - ECO flow in a copy, on release 1.1's TR12
     - null ECO, sign-off PASS (32 checks, frozen among them)
     - 25,605
     - +0.533 (sign-off)
     - 0
     - +0.029 fast (sign-off)
     -
     - 0 (sign-off)
     - 507,858
     - Metal-only ECO flow and the null ECO
   * - E3
     - sacc_channel
     - b53d0b5, on R13
     - null ECO, sign-off PASS (31 checks, frozen among them)
     - 10,492
     - +0.177 (sign-off)
     - 0
     - +0.065 fast (sign-off)
     -
     - 0 (sign-off)
     - 207,226
     - Metal-only ECO flow and the null ECO
   * - TE2
     - sacc_top
     - b53d0b5, on TR13
     - null ECO, sign-off FAIL on TR13's power goal alone (31 checks passed, frozen among them)
     - 25,298
     - +0.642 (sign-off)
     - 0
     - +0.0003 fast (sign-off)
     -
     - 0 (sign-off)
     - 505,862
     - Metal-only ECO flow and the null ECO
   * - R14
     - sacc_channel
     - 69856cd, release build
     - detailed route, GDS, sign-off PASS with ``--release`` (30 checks, record 19 of 19); DEF the same as R13's
     - 10,492
     - +0.177 (sign-off)
     - 0
     - +0.065 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 207,226 (51.2%)
     - Release 1.2
   * - TR14
     - sacc_top
     - 69856cd, release build, R14's views
     - detailed route, GDS, sign-off FAIL with ``--release`` on the power goal alone (30 checks passed, record 18 of 18 against release 1.1's); DEF the same as TR13's
     - 25,298
     - +0.642 (sign-off)
     - 0
     - +0.0003 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 505,862 (26.1% of the top's core)
     - Release 1.2
   * - ER1
     - sacc_top
     - 17563b1 with the rehearsal's files uncommitted, on TR13, in a patched copy
     - rehearsal ECO (revision 2, SEQ_CONTROL bit 3 from 1 spare flop and 4 spare gates); sign-off FAIL on ``levels`` and the base's power goal, 29 checks passed, ``[frozen]`` among them
     - 25,298
     - +0.647 (sign-off)
     - 0
     - +0.0003 fast (sign-off)
     -
     - 0 (sign-off)
     - 505,862
     - ECO rehearsal
   * - SC1
     - both
     - 1d675c5 against 3df4494 (channel) and 6791613 (top)
     - synthesis of release 1.2's and the repaired RTL, power at the typical corner with an activity of 0.1
     - 8,119 (channel)
     -
     -
     -
     -
     -
     - +3,453 channel, +8,871 top
     - Release 1.3
   * - R15
     - sacc_channel
     - 3df4494
     - global route, stopped on GRT-0232 after repair: nine FIFO cells moved up to 334 um across the top SRAM; a full route of that database overflowed by 510
     - 10,320
     - +0.107 (repair at global route)
     -
     - +0.058 fast (tree)
     - 510 (full route after repair)
     -
     - 196,960 (48.6%, placed)
     - Release 1.3
   * - R15b
     - sacc_channel
     - R15 with a 75% placement blockage over the north band, uncommitted
     - detailed placement, stopped on DPL-0036
     -
     -
     -
     -
     -
     -
     -
     - Release 1.3
   * - R16
     - sacc_channel
     - R15 with lane bands of 65 um, committed as f08f118
     - global route, then stopped in detailed route for the release build; largest move at global route 43.7 um
     -
     - +0.277 (stage check)
     -
     - +0.062 fast (stage check)
     - 0
     -
     - 196,835 (48.6%, placed)
     - Release 1.3
   * - R17
     - sacc_channel
     - 5bfa7c9, release build
     - detailed route, GDS, sign-off with ``--release`` FAIL on the record alone (29 checks passed); ``--record`` on the same build SIGNOFF PASS (29 checks), recorded
     - 10,576
     - +0.189 (sign-off)
     - 0
     - +0.016 fast, shift (sign-off)
     - 0
     - 0 (sign-off)
     - 211,884 (52.3%)
     - Release 1.3
   * - TR15
     - sacc_top
     - 5bfa7c9, release build, R17's views
     - global route, stopped on its setup floor: -1.10 ns after repair at the row arbiter's output register (-1.253 ns after the tree)
     - 26,393 (tree)
     - -1.253 (tree)
     - -58.8 (tree)
     - +0.050 fast (tree)
     - 0
     -
     - 519,365 (tree)
     - Release 1.3
   * - TR16
     - sacc_top
     - 25e9dd5 (output beat behind a clock gate), release build's clone, R17's views
     - tree; stopped there: -3.05 ns after the tree at ``u_row_arbiter/row_chan[1]`` behind a chain of about 40 rebuffer cells
     -
     - -3.050 (tree)
     -
     - +0.052 fast (tree)
     -
     -
     -
     - Release 1.3
   * - TR16b
     - sacc_top
     - c1d8a5a (rebuffer chains removed after the tree's repair), same clone
     - tree; stopped there: -2.29 ns after the tree at ``u_row_arbiter/row_data[62]``, from ``read_ptr`` through the head beat's position compare, the round robin and the beat select
     -
     - -2.290 (tree)
     -
     - +0.052 fast (tree)
     -
     -
     - 513,669 (tree)
     - Release 1.3
   * - TR17
     - sacc_top
     - 7b776d4 (a first-of-row flag beside each buffered beat), same clone
     - global placement, stopped on FLW-0923: a clk_core scan chain of 501 flops
     -
     -
     -
     -
     -
     -
     -
     - Release 1.3
   * - TR18
     - sacc_top
     - 0a320f0 (one first-of-row flag a channel, positions without bits 1:0), same clone
     - detailed route with no violation and no antenna net; stopped while the route's hold repair (31 cells) was routed again; no GDS, no sign-off
     - 
     - +0.588 (extracted, slow; -0.133 at global route)
     - 0
     - -0.005 fast before the route's hold repair (extracted)
     - 0
     - 0 (router)
     - 509,386 (global route)
     - Release 1.3
   * - TR19
     - sacc_top
     - 4b9296e, release build's clone, R17's views
     - GDS; sign-off with ``--release`` FAIL on the record alone (30 checks passed); ``--record`` on the same build SIGNOFF PASS (30 checks), recorded in 845b7c6; every own check of ``make signoff`` passed
     - 25,478
     - +0.660 (sign-off; -0.222 at global route)
     - 0
     - +0.015 fast, shift (sign-off)
     - 0
     - 0 (sign-off)
     - 506,394
     - Release 1.3
   * - TR20
     - sacc_top
     - e3238ae (diodes at the partitions' edges), TR19's placement and tree
     - GDS; sign-off with ``--release`` FAIL on the record alone, which held TR19's figures (30 checks passed); ``--record`` SIGNOFF PASS, recorded in 374490d; ``--release`` again SIGNOFF PASS (31 checks); every own check of ``make signoff`` and ``make antenna-strict`` passed
     - 26,222
     - +0.561 (sign-off; -0.022 at global route)
     - 0
     - +0.018 fast (sign-off)
     - 0
     - 0 (sign-off)
     - 510,431
     - Release 1.3
   * - E4
     - sacc_channel
     - 3036187, on R17 in the release build's folder
     - null ECO, sign-off PASS (31 checks, frozen among them)
     - 10,576
     - +0.189 (sign-off)
     - 0
     - +0.016 fast, shift (sign-off)
     -
     - 0 (sign-off)
     - 211,884
     - Metal-only ECO flow and the null ECO
   * - TE3
     - sacc_top
     - 3036187, on TR20 in the release build's folder
     - null ECO, sign-off PASS (32 checks, frozen among them)
     - 26,222
     - +0.561 (sign-off)
     - 0
     - +0.018 fast (sign-off)
     -
     - 0 (sign-off)
     - 510,431
     - Metal-only ECO flow and the null ECO

Scan chains after P2: adc_clk chains of 370, 361 and 362 flops, clk_core chains of 429, 419 and 418. After P4: nine clk_core chains of 497 to 499 flops and one cfg_clk chain of 90.
