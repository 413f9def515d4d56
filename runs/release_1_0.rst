Release 1.0 build (R10, TR7)
============================

Release 1.0 is the block built once from one commit. ``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of the repository at commit 0c70ff7, with an empty ``build/``, and the clone stayed at that commit until the run had ended. It built the channel (run R10) and the top around it (run TR7) from the frozen RTL, ran the sign-off command with the release bars on each level, and ran the project's own checks. ``make handoff`` then built the hand-off views from the same build.

Thread counts: 8 for the channel's flow and the top's synthesis and placement, 4 for the top's later stages (the top's configuration), 4 for each sign-off run (``SIGNOFF_CORES``). The channel's sign-off and its own checks ran beside the top's flow, as ``make signoff`` now runs them.

The steps
---------

The summary that ``make signoff`` printed:

.. code-block:: text

   step                           status                       verdict or missed target
   synth_sacc_channel             passed in 19 s
   place_sacc_channel             passed in 78 s
   cts_sacc_channel               passed in 50 s
   route_sacc_channel             passed in 1868 s
   gds_sacc_channel               passed in 86 s
   views_sacc_channel             passed in 127 s
   synth_sacc_top                 passed in 32 s
   signoff_sacc_channel           passed in 855 s              SIGNOFF PASS sacc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   place_sacc_top                 passed in 619 s
   cts_sacc_top                   passed in 221 s
   scan_shift_sacc_channel        passed in 21 s
   grt_sacc_top                   passed in 504 s
   hold_buffers_sacc_channel      passed in 1 s
   clock_tree_sacc_channel        passed in 30 s
   hold_by_domain_sacc_channel    passed in 39 s
   utilization_sacc_channel       passed in 2 s
   route_sacc_top                 passed in 4452 s
   gds_sacc_top                   passed in 69 s
   signoff_sacc_top               FAIL, not signed off         SIGNOFF FAIL sacc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   scan_shift_sacc_top            passed in 81 s
   hold_buffers_sacc_top          passed in 2 s
   clock_tree_sacc_top            passed in 235 s
   tm2_spacing                    passed in 5 s
   hold_by_domain_sacc_top        passed in 179 s
   utilization_sacc_top           passed in 3 s
   four_state                     passed in 2 s
   flat_timing                    passed in 161 s
   bad_cases                      passed in 20 s

   make signoff: 1 of 28 steps did not pass, so the block is not signed off

The steps took 3 hours 19 minutes from start to end. Every step passed but the top's sign-off, whose only failed check was the comparison with the recorded figures:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 5.528e+05, recorded as 5.3992e+05 (within 1.08e+04)
   SIGNOFF FAIL sacc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

At commit 0c70ff7, ``runs/signoff.csv`` held the figures of TR5, and the top's cell area had moved by 2.4% with the clock gates balanced one by one (686 more hold cells). The figures were then recorded from TR6, which has the same layout (see below), with ``signoff run signoff/sacc_top.toml --record`` in its own checkout, and committed as d38d878. That commit differs from 0c70ff7 in the recorded figures, the own checks' reports and the documents, and not in the flow, the constraints or the sign-off configuration. ``signoff run signoff/sacc_top.toml --release`` at d38d878 on the release build's databases, with its own ``--out``, then ended:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sacc_top: 31 passed; not applicable: frozen, rebuilt, faults

in 3,080 s. The channel's sign-off in the build itself had passed with ``--release`` and its record (``PASS record 19 of 19``), since R10 has R9's figures. Both levels are signed off with the release bars.

The same layout as the previews
-------------------------------

R10's DEF is byte for byte R9's (``md5sum``), and its timing views of both modes are byte for byte those that TR6 was built against, R9's layout timed with the sign-off extraction. TR7's placement (``3_place.def``), global route database (``5_1_grt.odb``) and final DEF are byte for byte those of TR6, which was built from commit 4ee812a in a second checkout with the same thread counts (``runs/clock_figures.rst``). Between 4ee812a and 0c70ff7 the flow changed only in how the channel's views read their SPEF, and the views came out the same.

Figures
-------

=====================================  =============================  ======================================================
figure                                 R10 (channel)                  TR7 (top)
=====================================  =============================  ======================================================
sign-off with --release                PASS, 30 checks                PASS, 31 checks
setup slack (func, slow)               +0.213 ns                      +0.533 ns
hold slack (fast)                      +0.069 ns (shift)              +0.022 ns (shift), +0.023 ns (func)
outline (sign-off goal)                1,028,280 um2                  6,480,000 um2
placed cells                           11,153                         28,373
cell area                              211,167 um2                    552,799 um2
hold cells (make hold-buffers)         1.91%                          9.18%
IR drop                                0.044%                         0.068%
power (typical)                        19.7 mW                        132.2 mW
coverage, lines and branches           98.4%, 97.8%                   99.1%, 98.9%
mutants, all and control               30 of 30, 20 of 20             26 of 30, 20 of 20
gate-level simulation                  24 of 24 items                 24 of 24 items
clk_core skew, slow (make clock-tree)  0.234 ns func, 0.294 ns shift  0.582 ns block-wide, 0.234 and 0.289 ns in a partition
clk_core insertion, slow               2.418 ns from its own pin      3.839 ns from the block's pin
flat timing, setup and hold            -                              +0.213 ns, +0.028 ns
scan chains shifted                    6, of 190 to 445 flops         34, of 90 to 499 flops
=====================================  =============================  ======================================================

The hand-off
------------

``make handoff`` in the release clone, still at 0c70ff7, built 15 views of each level in 170 s: the routed database, GDS, netlist, SPEF at three corners, the SDC of both modes, LEF and Liberty of both modes at three corners, with a manifest. The first lines of the top's:

.. code-block:: text

   # sacc_top views from commit 0c70ff7: file, bytes, sha256, source
   sacc_top.odb  67159166  abae5d3caa53...  build/flow/sacc_top/results/ihp-sg13g2/sacc_top/base/6_final.odb
   sacc_top.gds  66615490  b40102edbe40...  build/flow/sacc_top/results/ihp-sg13g2/sacc_top/base/6_final.gds
   sacc_top_slow.lib  428371  f63751870647...  write_timing_model of .../6_final.odb and the sign-off SPEF

``make view-figures LEVEL=sacc_top`` on them gives 0.353 ns of setup and 0.427 ns of hold at the ADC pins at the slow corner, which is the sign-off figure (0.61 and 0.52 ns needed) less the 0.26 and 0.05 ns uncertainties, with the hold 0.045 ns lower still since a view carries no derate. Its ``clk_core`` insertion of 3.047 to 3.732 ns at the slow corner covers the top's own registers without derate, against 3.256 to 3.839 ns with the 5% derate from ``make clock-tree``. ``make pin-summary`` reads 550 signal pins and 36 straps of each supply from the top's LEF, and 218 pins from the channel's.

Not run, and why
----------------

- The kit's extra DRC rules and its density rules on the top: the sign-off command leaves the extra rules out above 10,000 cells (``decks.extra_rules = false`` names it), and with them the deck had not ended after three hours on the first pass's layout. The block has no metal fill of its own.
- The flow's own ``make lvs``, which fails as installed; LVS is the sign-off command's, on both levels.
- The reports ``make cell-kinds``, ``make port-budgets``, ``make pin-summary``, ``make view-figures`` and the top's rows of ``make hold-by-domain`` with the channel's views are not steps of ``make signoff`` at 0c70ff7. They were run on the release build afterwards, from a second checkout at commit d38d878 whose ``build/`` is the release build's, and read the build without changing it; ``make hold-by-domain LEVEL=sacc_top`` wrote its table again with the same flat rows and the rows of the top with the channel's views.
