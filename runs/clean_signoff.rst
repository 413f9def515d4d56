Sign-off from a clean checkout (R9, TR5)
========================================

``make signoff`` was run in a fresh clone of the repository, with an empty ``build/``, and rebuilt both levels from the frozen RTL: the channel to GDS and its views (R9), then the top around it (TR5), the sign-off command on each level, and the project's own checks. Every step passed, and both levels end SIGNOFF PASS.

The top's placement checks in shift
-----------------------------------

Until this run the top's placement stage had never passed. Its shift-mode checks failed on 148 items, the same in TR2 and TR4:

.. code-block:: text

   FAIL shift unclocked register/latch pins: u_chan0/adc_clk
   FAIL shift unconstrained endpoints: scan_out[0]
   FAIL shift unconstrained endpoints: u_chan0/adc_data[0]
   FAIL shift unconstrained endpoints: u_chan0/scan_in[0]

The later stages of those runs had been started from the placed database by hand, so ``make signoff`` would have stopped at ``place_sacc_top``. The cause is the channel's timing view. It was written from the functional constraints only, so its ADC-domain arcs hang on ``adc_clk``, which the top's shift constraints hold low. In shift the clock mux inside the channel gives those flops ``clk_core``, and the view could not show it. Per partition that is the clock pin, 28 data and 2 overrange pins, and scan_in and scan_out of chains 0 to 2.

The channel's views are now also written from its shift constraints, one corner a session, into ``abstract/shift`` under the same file names. In that view every arc of the ADC-domain pins is related to ``clk_core``, and ``adc_clk`` has none. The top's shift checks at each stage, its shift hold repair after the tree and ``make clock-tree`` in shift read it. The shift place check of the same placed top then reported no finding, against 148.

The sign-off command takes one Liberty view of a macro for each corner, so it still times the top in shift with the functional view. The ADC-domain pins of the partitions in shift are timed by ``make flat-timing``, which reads the channel's netlist, and by the flow's shift checks.

The run
-------

The clone was made at commit e3c925a. It was brought to 319be78, which adds the shift views, while the channel was in detailed routing, before the views step. The recipes that the steps before it had used, and the list of steps, are the same in both commits. It was brought to e4a32a6, which changes only the top's recorded figures and documents, while the top was in detailed routing. The channel's sign-off had read the recorded figures before that, and the channel's rows did not change. Every stage ran from empty, with 8 threads for the channel and the top's placement, 4 for the top's later stages and 4 for each sign-off run.

R9 is R8 again. The channel's DEF, netlist and timing views are byte for byte those of R8, the GDS differs only in its time stamps (KLayout's layout comparison finds no difference), and the sign-off figures equal runs/signoff.csv. R9 passes 29 checks where R8 passed 27, because R8's recorded run was made in a checkout without the locked limits, where lock and record had nothing to compare.

The top was first built with the same flow in a second clone, against views equal to R9's and with the same thread counts, to have its figures recorded before the clean run reached the top's sign-off. ``signoff run signoff/sacc_top.toml --record`` on that build ended ``SIGNOFF PASS sacc_top: 30 passed; not applicable: frozen, rebuilt, faults, record``, and its figures are in runs/signoff.csv. The clean run's top has the same DEF and netlist as that build, and its sign-off, which compared the figures with that record, ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sacc_top: 31 passed; not applicable: frozen, rebuilt, faults

The channel's ended ``SIGNOFF PASS sacc_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults``.

The summary that ``make signoff`` printed, in 3 hours 58 minutes of steps:

.. code-block:: text

   step                           status                       verdict or missed target
   route_sacc_channel             passed in 2103 s
   signoff_sacc_channel           passed in 1495 s             SIGNOFF PASS sacc_channel: 29 passed; ...
   place_sacc_top                 passed in 763 s
   grt_sacc_top                   passed in 639 s
   route_sacc_top                 passed in 4682 s
   signoff_sacc_top               passed in 3096 s             SIGNOFF PASS sacc_top: 31 passed; ...
   flat_timing                    passed in 182 s
   bad_cases                      passed in 26 s

   make signoff: all 28 steps passed, and both levels are SIGNOFF PASS

The lines left out are the other 20 steps, each passed.

Figures
-------

======================  ==================  ==================
figure                  TR4                 TR5
======================  ==================  ==================
placement               TR2's, R6's views   own, R9's views
placed cells            27,553              27,573
cell area               539,281 um2         539,916 um2
setup slack (slow)      +0.600 ns           +0.527 ns
hold slack (fast)       +0.087 ns shift     +0.039 ns shift, +0.040 ns func
hold cells              7.27%               7.33%
IR drop                 0.069%              0.076%
block-wide skew (slow)  0.625 ns            0.622 ns
insertion (slow)        3.149 ns            3.150 ns
flat setup, flat hold   +0.248, +0.058 ns   +0.248, +0.062 ns
DRC, LVS, antennas      clean               clean
======================  ==================  ==================

Global route read -0.073 ns of setup at the slow corner (TNS -0.127 ns) and +0.115 ns of fast hold, against -0.133 ns and +0.117 ns for TR4. Hold at sign-off is 0.08 ns lower than at global route, and the worst path is an input, ``tile_data[51]`` into ``u_corner_turn/in_beat[51]``, not the skid queue of TR2. The ADC pins keep 3.916 ns of setup and 0.460 ns of hold slack against the window at the slow corner, within 1 ps of TR4.

``make clock-tree`` now counts each partition in shift by its shift view, so the ADC-domain flops are among its registers there: 0.235 ns inside each partition in shift, against 0.220 ns in func.

What was not run
----------------

The kit's extra DRC rules and its density rules were not run on the top.

``make handoff`` is not a step of ``make signoff``. It was run after it on the same build and wrote 14 views of each level in 2.5 minutes, the shift views included. In the top's shift view every arc is related to ``clk_core`` (821 arcs, against 837 in the functional one).
