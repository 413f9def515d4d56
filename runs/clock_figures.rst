Clock figures at sign-off parasitics, and the top's shift sign-off with the channel's shift views (R9, TR5, TR6)
================================================================================================================

The specification states the clock targets at the slow corner, and the sign-off command times the slow corner with maximum RC and the fast corner with minimum RC (the sign-off extraction's capacitance times 1.12 and 0.88). This record measures insertion delay and skew of clk_core and of each adc_clk with those parasitics, in both modes at both corners, at each level and across the hierarchy, and gives the fix of the one target that was missed.

What ``make clock-tree`` had measured
-------------------------------------

Up to TR5 the script extracted a routed database in its own openroad session (``extract_parasitics`` with the kit's ``rcx_patterns.rules``) and timed it there. That extraction never reached the timer. On the routed channel of R9, ``report_parasitic_annotation`` after the same two commands reads:

.. code-block:: text

   Found 11453 unannotated drivers.
   Found 0 partially unannotated drivers.

So every clock figure of the routed runs up to TR5 had no wire delay in it, and the script said ``parasitics extracted``. Those figures were 0.622 ns of block-wide clk_core skew and at most 3.150 ns of insertion on TR5, and 0.251 ns (func) and 0.379 ns (shift) inside the channel of R9.

``make clock-tree`` now reads the SPEF of the level's sign-off run at each corner (``build/signoff/LEVEL/parasitics``), stops on a routed database without one, and stops if any driver of a clock net with loads is left without parasitics. At the top it measures twice: as a level, with the channel's views of each mode standing for the partitions' registers, and across the hierarchy, with the top's and the channel's routed netlists in sta and the channel's SPEF read into each partition. Its new bad case, a SPEF that holds the data nets and none of the clock nets, is rejected with ``11 clock drivers have no parasitics`` (``make test-checks``). Flat timing and hold by domain read the same sign-off SPEF files in place of the flow's nominal ``6_final.spef``.

TR5 and R9 measured again
-------------------------

``make clock-tree`` with the sign-off parasitics, on the databases of R9 and TR5 as ``make signoff`` left them (build of commit 319be78), slow corner unless named:

.. code-block:: text

   sacc_channel (R9)
   func  slow   clk_core  all        1324  2.124  2.359  0.234  pass (5.1, 0.5)
   func  slow   adc_clk   all         577  1.366  1.522  0.155  pass (2.7, 0.5)
   shift slow   clk_core  all        1901  2.124  2.418  0.294  pass (5.1, 0.5)
   func  fast   clk_core  all        1324  0.885  0.984  0.098  pass (5.1, 0.5)

   sacc_top (TR5) across the hierarchy
   func  slow   clk_core  all        9781  3.160  4.248  1.088  FAIL (5.1, 0.8)
   func  slow   clk_core  u_chan0    1324  3.358  3.593  0.234  pass (5.1, 0.5)
   func  slow   adc_clk0  all         577  1.498  1.654  0.155  pass (2.7, 0.5)
   shift slow   clk_core  u_chan1    1901  3.362  3.652  0.290  pass (5.1, 0.5)
   func  fast   clk_core  all        9781  1.378  1.825  0.447  pass (5.1, 0.8)
   FAIL func slow: clk_core skew 1.088 ns in all (u_corner_turn/in_beat[57]$_DFF_PN0_/CLK
        to u_corner_turn/gen_queue[2].entry[18]$_DFF_PN0_/CLK), over 0.8 ns

The columns are mode, corner, clock, group, sinks, earliest and latest late arrival in ns with the SDC's 5% derate, and skew. Every target but one is met: the block-wide clk_core skew is 1.088 ns at the slow corner against 0.8 ns, in both modes. The sign-off command's own ``clock_skew_ns`` figure of TR5, 1.037 ns, is of the same size. The top's stage checks had reported it as well, 0.851 ns after the tree and 0.989 ns at global route, as figures without a limit.

The cause
---------

The late arrivals of the top's clk_core registers in TR5, grouped by what drives them (sign-off SPEF, slow corner):

=============================================  =======  ===========  =====
registers                                      count    arrival, ns  mean
=============================================  =======  ===========  =====
other top registers, under the local taps      2,839    3.160-3.522  3.364
reorder slots, behind 40 clock gates           1,399    3.409-3.642  3.535
corner-turn SRAM clock pins                    4        3.527-3.615  3.574
corner-turn queue entries, behind 3 gates      243      4.146-4.248  4.185
=============================================  =======  ===========  =====

The top's balance step after the tree (``flow/scripts/top_cts.tcl``) pads each side of an H leaf to a common target by the mean arrival of its registers. The gate tap under leaf 2 was one side: 43 clock gates and their 1,642 registers. Each queue holds 81 flops spread over 1.4 mm of the strip, so the tree builder hung them eight levels deep below their gate, and at the tree their mean stood 0.56 ns after that of the reorder slots, which made up most of the side's mean. Padding the side to the target moved both together, and the queue entries stayed 0.6 ns late.

The fix
-------

Each clock gate under a gate tap is now a side of its own, padded at its clock pin, and the target is the latest of all sides (commit 30f2504). Run on TR5's placement, the rebuilt tree reads 0.397 ns of block-wide skew at the slow corner at CTS (placement estimate, the same script), against 0.914 ns for TR5's own tree; the queue gates got two cells each and the reorder gates two or three.

TR6
---

TR6 is the top rebuilt from synthesis with this fix and with the channel's views timed with the sign-off extraction (commit 4ee812a in a second checkout, with the thread counts of ``make signoff``), around the channel of R9. The release build (TR7, ``runs/release_1_0.rst``) gave the same placement and global route byte for byte.

``make clock-tree LEVEL=sacc_top`` on TR6, with the sign-off parasitics, across the hierarchy:

.. code-block:: text

   func  slow   clk_core  all        9781  3.256  3.839  0.582  pass (5.1, 0.8)
   func  slow   clk_core  u_chan0    1324  3.353  3.587  0.234  pass (5.1, 0.5)
   func  slow   adc_clk0  all         577  1.498  1.654  0.155  pass (2.7, 0.5)
   func  fast   clk_core  all        9781  1.432  1.665  0.232  pass (5.1, 0.8)
   shift slow   clk_core  all       12179  3.256  3.839  0.582  pass (5.1, 0.8)
   shift slow   clk_core  u_chan2    1901  3.365  3.653  0.289  pass (5.1, 0.5)
   shift fast   clk_core  all       12179  1.432  1.665  0.232  pass (5.1, 0.8)
   clock_tree: PASS

and as a level, with the channel's views: 0.597 ns block-wide at the slow corner, 0.234 ns at the fast one, 0.223 ns (func) and 0.270 ns (shift) in a partition. The earliest register is one of the row arbiter's buffer flops at 3.256 ns and the latest sink the clock pin of corner-turn SRAM bank 1 at 3.839 ns.

=====================================  ==========  ===========================  ===========================
figure, slow corner unless named       target      TR5                          TR6
=====================================  ==========  ===========================  ===========================
clk_core skew, block-wide              0.8 ns      1.088 ns (fast 0.447)        0.582 ns (fast 0.232)
clk_core insertion, pin to any sink    5.1 ns      4.248 ns                     3.839 ns
clk_core skew in a partition, func     0.5 ns      0.234 ns                     0.234 ns
clk_core skew in a partition, shift    0.5 ns      0.290 ns                     0.289 ns
adc_clk insertion, pin to any sink     2.7 ns      1.657 ns                     1.656 ns
adc_clk skew                           0.5 ns      0.155 ns                     0.155 ns
=====================================  ==========  ===========================  ===========================

TR6's sign-off, run with ``--record`` (its figures are the top's rows of ``runs/signoff.csv``), ended ``SIGNOFF PASS sacc_top: 30 passed; not applicable: frozen, rebuilt, faults, record``, with setup +0.533 ns (func, slow), hold +0.023 ns (func, fast) and +0.022 ns (shift, fast), 0.068% of IR drop and 132.2 mW. Its own ``clock_skew_ns`` figure is 0.428 ns, against 1.037 ns for TR5. Flat timing with the sign-off parasitics reads +0.213 ns of setup and +0.028 ns of hold (shift, fast).

Every clock target is met at both corners and in both modes. The cost is in hold cells: 3,108 cells and 9.18% of the top's cell area against 2,422 and 7.33% in TR5 (``make hold-buffers``, limit 10%). The growth is in the reorder slots (612 to 1,087 hold cells), whose 40 gates each carry two or three delay cells of their own, so that the clock paths of a slot and of the skid that feeds it share less and the 5% derate takes more of their hold margin. A common pad at each gate tap for the delay that all its gates need, with a gate's own cells only for the rest, would recover most of the 686 added cells; it is not built, and the margin to the limit is listed in the README.

The top's sign-off in shift with the channel's shift views
-----------------------------------------------------------

Until TR5 the sign-off command timed the top's ``shift`` mode with the channel's functional view, since a ``[[macro]]`` gave one Liberty file for each corner role. In that view the partitions' ADC-domain pins (``adcN_data``, ``adcN_ovr``, the scan pins of chains 0 to 2) are timed against ``adc_clk``, which the shift constraints hold low, so in shift those pins had no timing at sign-off.

The configuration can give ``shift`` the channel's shift views (``signoff help block``, Corners, and Macros and variant platforms). A ``[[mode]]`` lists its own corners, a corner whose name ends in ``_rcmax`` or ``_rcmin`` is the kit's library of that name with that RC, and a macro's Liberty can be given by corner name. ``signoff/sacc_top.toml`` now lists the kit's three corners and two more, ``slow_1p08V_125C_rcmax`` and ``fast_1p32V_m40C_rcmin`` (the slow library with maximum RC and the fast one with minimum RC, as the slow and fast corners already are), gives ``func`` the first three and ``shift`` the other two, and gives ``sacc_channel`` its functional views at the first three and its shift views at the other two.

The sign-off command accepted it, and its session scripts for shift read ``abstract/shift/sacc_channel_fast.lib`` and ``..._slow.lib``. The timing group alone on TR5 (``--only timing``) passed: shift hold +0.039 ns at the fast corner and setup +25.862 ns at the slow one, the same worst paths as before, none of them at an ADC pin. TR6's full sign-off passed with it (shift hold +0.022 ns, setup +25.417 ns), and so does the release (TR7). ``make hold-by-domain`` reads the same views for its "top, views" rows: +0.022 ns of clk_core hold in shift at the fast corner for TR6, as sign-off. Nothing needed fixing, since the top's flow had read the shift views in its shift checks and shift hold repair since TR5.

The sign-off report now names the shift figures by those corners (``hold_slack_shift_fast_1p32V_m40C_rcmin_ns`` and so on).
