Release 1.1 build (R11, TR12)
=============================

Release 1.1 is the block built once from one commit. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7`` ran in a fresh clone of the repository at commit 0893241, with an empty ``build/``, and the clone stayed at that commit until the run had ended. That commit differs from the one that built TR10 (d7caa62) in the recorded figures and the run records alone. The run built the channel (run R11) and the top around it (run TR12), ran the sign-off command with the release bars on each level, and ran the project's own checks. ``make handoff TOP_ROUTE_CORES=2`` built the hand-off views in the same clone from the build's final databases and sign-off parasitics, while its last own checks ran, and wrote 15 views for each level.

Thread counts: 8 for the channel's flow and for every stage of the top (``NUM_CORES`` and ``TOP_ROUTE_CORES``), 7 for each sign-off run. The channel's sign-off and its own checks ran beside the top's flow.

The steps
---------

The summary that ``make signoff`` printed:

.. code-block:: text

   step                           status                       verdict or missed target
   synth_sacc_channel             passed in 18 s
   place_sacc_channel             passed in 63 s
   cts_sacc_channel               passed in 57 s
   route_sacc_channel             passed in 1955 s
   gds_sacc_channel               passed in 97 s
   views_sacc_channel             passed in 138 s
   synth_sacc_top                 passed in 39 s
   signoff_sacc_channel           passed in 665 s              SIGNOFF PASS sacc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   place_sacc_top                 passed in 747 s
   scan_shift_sacc_channel        passed in 31 s
   hold_buffers_sacc_channel      passed in 3 s
   clock_tree_sacc_channel        passed in 35 s
   hold_by_domain_sacc_channel    passed in 35 s
   utilization_sacc_channel       passed in 2 s
   cts_sacc_top                   passed in 207 s
   grt_sacc_top                   passed in 460 s
   route_sacc_top                 passed in 3974 s
   gds_sacc_top                   passed in 80 s
   signoff_sacc_top               passed in 2211 s             SIGNOFF PASS sacc_top: 31 passed; not applicable: frozen, rebuilt, faults
   scan_shift_sacc_top            passed in 94 s
   hold_buffers_sacc_top          passed in 3 s
   clock_tree_sacc_top            passed in 265 s
   tm2_spacing                    passed in 6 s
   hold_by_domain_sacc_top        passed in 315 s
   utilization_sacc_top           passed in 6 s
   four_state                     passed in 2 s
   flat_timing                    passed in 185 s
   bad_cases                      passed in 26 s
   
   make signoff: all 28 steps passed, and both levels are SIGNOFF PASS

The steps took 3 hours 3 minutes from start to end, and every one of them passed. The top's sign-off compared its figures with those recorded from TR10 (``PASS record 18 of 18``) and passed its goals of cell area and power, and the channel's compared its own with R10's (``PASS record 19 of 19``).

The same layout as R10 and TR10
-------------------------------

R11's final DEF is byte for byte R10's (``md5sum``), and its timing views of both modes and its LEF are byte for byte those that TR10 was built against. TR12's databases after placement (``3_5_place_dp.odb``, ``3_6_place_repair_timing.odb``), after the tree (``4_1_cts.odb``, ``4_cts.odb``) and after global route (``5_1_grt.odb``), its routed database (``5_route.odb``) and its final DEF are byte for byte those of TR10. Its GDS and its SPEF files differ from TR10's only in the dates that their headers carry (every GDS record but the library and cell headers compared equal), and so do the hand-off views that ``make handoff`` built from each. The figures that the documents give for TR10 are therefore those of the release.

Figures
-------

=====================================  =============================  ======================================================
figure                                 R11 (channel)                  TR12 (top)
=====================================  =============================  ======================================================
sign-off with --release                PASS, 30 checks                PASS, 31 checks, record 18 of 18
setup slack (func, slow)               +0.213 ns                      +0.533 ns
hold slack (fast)                      +0.069 ns                      +0.029 ns (func and shift)
placed cells                           11,153                         25,605
cell area                              211,167 um2                    507,858 um2 (goal below 552,799 um2)
hold cells (``make hold-buffers``)     247, 4,033 um2, 1.91%          345, 5,641 um2, 1.11%
power, typical                         19.7 mW                        131.5 mW (goal at most 132.2 mW)
static IR drop                         0.044%                         0.073%
=====================================  =============================  ======================================================

What was not run
----------------

The kit's extra DRC rules are left out of both levels' sign-off runs, as a release run leaves them out over 10,000 cells. They were run on TR10 and on R10 with the full-deck variant, with no marker (The kit's full DRC deck on both levels). The density rules were not run, since the block has no fill of its own.
