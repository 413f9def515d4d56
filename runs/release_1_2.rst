Release 1.2 build (R14, TR14)
=============================

Release 1.2 is the block built once from one commit. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4`` ran in a fresh clone of the repository at commit 69856cd, with an empty ``build/``, and the clone stayed at that commit until the run had ended. It built the channel (run R14) and the top around it (run TR14), ran the sign-off command with the release bars on each level, and ran the project's own checks.

Thread counts: 8 for the channel's flow and for every stage of the top (``NUM_CORES`` and ``TOP_ROUTE_CORES``), 4 for each sign-off run. The channel's sign-off and its own checks ran beside the top's flow, and the flow builds R13 and TR13, the ECO runs and CI ran on the same machine at the same time.

Commit 69856cd holds the whole flow of the release and the channel's record from R13. The top's record from TR13 came later (7ef0fe2), since TR13's sign-off ended after the release build had started. So TR14's sign-off compared its figures with release 1.1's record (TR10), within the command's 2%, and passed that comparison. Later commits change the ECO flow, the own reports (``make spare-cells`` and the ECO check's bad case in ``make signoff``), the records and the documents, and no input of the layout.

The steps
---------

The summary that ``make signoff`` printed:

.. code-block:: text

   step                           status                       verdict or missed target
   synth_sacc_channel             passed in 12 s               
   place_sacc_channel             passed in 94 s               
   cts_sacc_channel               passed in 50 s               
   route_sacc_channel             passed in 1403 s             
   gds_sacc_channel               passed in 51 s               
   views_sacc_channel             passed in 94 s               
   synth_sacc_top                 passed in 20 s               
   signoff_sacc_channel           passed in 559 s              SIGNOFF PASS sacc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   place_sacc_top                 passed in 416 s              
   cts_sacc_top                   passed in 183 s              
   scan_shift_sacc_channel        passed in 18 s               
   hold_buffers_sacc_channel      passed in 2 s                
   clock_tree_sacc_channel        passed in 24 s               
   hold_by_domain_sacc_channel    passed in 19 s               
   grt_sacc_top                   passed in 253 s              
   utilization_sacc_channel       passed in 2 s                
   route_sacc_top                 passed in 1964 s             
   gds_sacc_top                   passed in 63 s               
   signoff_sacc_top               FAIL, not signed off         SIGNOFF FAIL sacc_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
   scan_shift_sacc_top            passed in 62 s               
   hold_buffers_sacc_top          passed in 2 s                
   clock_tree_sacc_top            passed in 183 s              
   tm2_spacing                    passed in 3 s                
   hold_by_domain_sacc_top        passed in 209 s              
   utilization_sacc_top           passed in 2 s                
   four_state                     passed in 2 s                
   flat_timing                    passed in 153 s              
   bad_cases                      passed in 32 s               MISS tiehi: u_far/gate is 338.9 um from the nearest unused tiehi, over the plan's 200 um

   make signoff: 1 of 28 steps did not pass, so the block is not signed off

The steps took 2 hours 1 minute from start to end. Every step passed but the top's sign-off. That run passed 30 checks, its record among them (18 of 18 against release 1.1's figures, each within 2%), and failed the goal ``power_mw``: ``fail power_mw: 131.57 (at most 131.5)``. The channel's sign-off passed with its record from R13 (19 of 19). The MISS line beside ``bad_cases`` is the expected finding of the spare-cell report's bad case, which the summary picks up from that step's log; the step passed, since every bad case failed as it must.

The same layout as R13 and TR13
-------------------------------

The databases of both levels after placement, after the tree, after global route and after detailed route, their final DEF and their netlists are byte for byte those of R13 and TR13 (``md5sum`` of ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``6_final.def`` and ``6_final.v``). The figures that the documents give for R13 and TR13 are therefore those of the release.

The LEF of each level, written from R13's and TR13's routed databases as ``make handoff`` writes it, is byte for byte the LEF written from a rebuild of release 1.1 (the channel's abstract and ``write_abstract_lef`` on the top), and ``make pin-summary`` reads the same 550 pins of the top, by edge, layer and order, and the same TopMetal2 straps. Chip integration sees the same macro.

Figures
-------

=====================================  ==========================================  ==============================================================
figure                                 R14 (channel)                               TR14 (top)
=====================================  ==========================================  ==============================================================
sign-off with --release                PASS, 30 checks, record 19 of 19            FAIL on the goal ``power_mw`` alone; 30 checks passed, record 18 of 18 (release 1.1's)
setup slack (func, slow)               +0.177 ns                                   +0.642 ns
hold slack (fast)                      +0.065 ns                                   +0.0003 ns (func and shift)
placed cells                           10,492, 168 of them spares                  25,298, 336 of them spares
cell area                              207,226 um2, 51.2% utilization              505,862 um2 (goal at most 512,503 um2)
hold cells (``make hold-buffers``)     234, 3,821 um2, 1.86%                       265, 4,327 um2, 0.86%
power, typical                         19.7 mW                                     131.57 mW (goal at most 131.5 mW, missed)
static IR drop                         0.036%                                      0.100%
=====================================  ==========================================  ==============================================================

Hand-off
--------

``make handoff TOP_ROUTE_CORES=2`` built the hand-off views in the same clone from the build's final databases and sign-off parasitics, after the last step, and wrote 15 views for each level. Their manifests (names, sizes, SHA-256 checksums and sources of the views) are in ``runs/handoff_1_2/``, so that a rebuild can be compared with the release view by view. The hand-off LEF of each level is byte for byte the LEF written from a rebuild of release 1.1. The top's views carry the power goal's miss with them: the top is not signed off.

What was not run
----------------

The kit's extra DRC rules are left out of both levels' sign-off runs, as a release run leaves them out over 10,000 cells, and they were not run on release 1.2's layouts with the full-deck variant. The density rules were not run, since the block has no fill of its own.
