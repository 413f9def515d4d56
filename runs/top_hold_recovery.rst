Top hold cells recovered (TR8 to TR11, P7)
==========================================

Release 1.0's top carries 3,108 hold cells, 9.18% of its standard-cell area. The breakdown in Hold cells of release 1.0 by stage and endpoint shows where they came from: 1,221 were added by the placement step's repair against ideal clocks, and 1,572 by the repair after the tree, most of them at scan-data pins, with a margin of 0.15 ns. These runs try the causes that the breakdown and the scripts pointed to. Each was judged at the tree and at global route, and only the one that was kept went on to detailed routing (TR10).

All runs start from release 1.0's global placement (TR7's ``3_5_place_dp.odb``, which is what the committed placement scripts give) and use release 1.0's channel views (R10). Hold cells are counted as ``make hold-buffers`` counts them, and the stage figures are those of the top's stage checks, at the slow corner with the wires scaled by 1.6 and at the fast corner unscaled.

Hold repair before the tree (TR8)
---------------------------------

ORFS's placement step calls ``repair_timing`` without ``-setup``, so it repairs hold as well, with ideal clocks. At that point nothing in the top has a clock latency, so every path from a register into the row arbiter, the register block and the sequencer looked short. The 1,188 cells that it put in front of 420 of those registers kept at least 0.824 ns of hold slack at the fast corner after the tree in TR7, about three delay cells more than they needed. They also slowed those paths: setup at the tree stage read -0.956 ns in TR7.

The placement step's call is now a setup repair (``flow/scripts/top_place_repair.tcl``, the step's pre-repair hook). TR8 ran it and then the tree and global route unchanged, with the margin of 0.15 ns:

.. code-block:: text

   [INFO FLW-0981] placement repair: setup only
   [INFO RSZ-0046] Found 1707 endpoints with hold violations.     (tree, func)
   [INFO RSZ-0046] Found 19 endpoints with hold violations.       (tree, shift)

The tree's repair found the same 1,707 endpoints as in TR7 and put in the same 1,573 cells, so none of the 1,221 placement cells had been needed there. The shift repair needed 13 cells in place of 248.

The hold margin (TR9)
---------------------

The margin of 0.15 ns dates from TR3, when hold behind the corner turn's gated clocks read +0.061 ns at global route and -0.041 ns at sign-off. At 0.15 ns it costs far more than that 0.1 ns suggests: the scan-data pins of the top's chains (Q of one flop to SI of the next, checked without a scan-enable condition) have 0.05 to 0.15 ns of slack after the tree, and each got a cell.

The top now repairs hold with 0.05 ns after the tree (func, then shift) and at global route, and once routed it extracts the wires at the sign-off command's scaling and repairs hold again where it is short, first in func and then in shift, with 0.04 ns (``flow/scripts/top_route_repair.tcl``, in the routing session, as the channel's repair does). TR9 is TR8's placement with the margin of 0.05 ns:

=================================  =======  =======  =======
hold cells                         TR7      TR8      TR9
=================================  =======  =======  =======
added at placement                 1,221    0        0
added by the tree's repair, func   1,573    1,573    123
added by the tree's repair, shift  248      13       140
added at global route              68       0        45
total at global route              3,108    1,586    308
=================================  =======  =======  =======

================================  ===========  ===========  ===========
at global route                   TR7          TR8          TR9
================================  ===========  ===========  ===========
setup, slow (scaled wires)        -0.174 ns    -0.209 ns    -0.330 ns
hold, fast                        +0.079 ns    +0.054 ns    +0.049 ns
standard cells                    28,319       26,800       25,514
cell area                         552,505 um2  527,649 um2  506,960 um2
overflow                          0            0            0
================================  ===========  ===========  ===========

TR9's worst setup path at global route runs from ``row_ready`` (4.3 ns of outside delay) to ``u_row_arbiter/row_data[50]`` through a ``nor4_2`` with 1.09 ns of slew. The stage's floor of -0.3 ns stopped it, and since the route stage now repairs setup on extracted wires as well, the floor is -0.5 ns (release 1.0's worst path read -0.174 ns there and +0.533 ns at sign-off).

Clock latency at the corner-turn SRAMs (TR11)
---------------------------------------------

The tree script pads each SRAM's clock pin up to the registers' latency. With the delay cells it has, the last one overshoots: in TR9 the four clock pins ended at 3.759 to 3.769 ns against a target of 3.516 ns, so the SRAMs were clocked 0.25 ns after the registers that feed them, which costs hold at their inputs. TR11 ran the tree with a copy of the script in which the SRAM clocks aim 0.15 ns before the target and no pad may pass that aim (not committed):

.. code-block:: text

   [INFO FLW-0973] u_corner_turn/u_bank0/u_macro clock: 3.431 ns, target 3.516 ns, 2 cells added (1.726 ns before)

==============================================  ===========  ===========
                                                TR9          TR11
==============================================  ===========  ===========
hold cells by the tree's repair, func + shift   123 + 140    77 + 189
hold cells at global route                      308          271
setup after the tree, slow (scaled wires)       -0.765 ns    -0.626 ns
setup at global route, slow (scaled wires)      -0.330 ns    -0.125 ns
clk_core skew after the tree, slow              0.479 ns     0.397 ns
clk_core insertion after the tree, slow         3.766 ns     3.595 ns
==============================================  ===========  ===========

Clocking the SRAMs 0.34 ns earlier took 46 cells off the func repair after the tree, but the shift repair then put in 49 more, and during the tree's setup repair the worst endpoints were the SRAMs' data inputs (``A_DIN``), at up to -0.302 ns. Which endpoints the extra shift cells protect was not broken down, since the breakdown needs a routed database with sign-off parasitics. At global route TR11 has 37 hold cells (about 600 um2) fewer than TR9, 0.1% of the cell area, and less skew. It was not taken into release 1.1, because its build (TR10) had been started from TR9's flow and another top build would not have fitted before the release build.

Planned buffer trees for scan_en and the core reset (P7)
--------------------------------------------------------

The placement step's repair puts 4,961 buffers in, and 3,815 fanout buffers stay to the end (the plan, Sizes). Traced from TR7's databases, ``scan_en`` (4,620 loads) takes 801 of them and the synchronized core reset (4,396 loads) 767; the next twelve nets are the row arbiter's, about 30 each, and the rest spread over 878 nets, 1,248 in the corner turn. P7 built the two nets as balanced trees of fanout 8 before the placement's repair, clustering the loads by recursive bisection and placing one buffer at each cluster's centre, and ran placement on to its timing repair (the trial script is not committed):

=====================================  ===========  ===========
placement                              TR7          P7
=====================================  ===========  ===========
buffers on scan_en and the reset       1,574        1,294
cells after timing repair              24,679       24,412
cell area after timing repair          483,541 um2  484,202 um2
slew, capacitance, fanout violations   0            0
=====================================  ===========  ===========

The trees take 280 fewer buffers, as the plan expected, but each is at least a ``buf_2`` where the repair uses ``buf_1``, so the area grows by 661 um2. Since release 1.1 aims at less area, the trees were not kept.

The final flow (TR10)
---------------------

TR10 is the committed flow of release 1.1 (commit d7caa62): TR8's placement repair, TR9's margins and the route-stage repair on extracted wires, with the top's stages at 8 threads. It was built in the main checkout from TR8's placement, which is the database that the committed placement scripts give. In the routing session the extraction read -0.001 ns of fast hold in func, and one round of repair took it to +0.037 ns:

.. code-block:: text

   [INFO FLW-0990] func extracted fast: setup 2.455 ns (TNS 0.000), hold -0.001 ns
   [INFO FLW-0991] 37 cells added or resized
   [INFO FLW-0992] 74 nets routed again
   [INFO FLW-0990] func round 1 fast: setup 2.455 ns (TNS 0.000), hold 0.037 ns

A first build of the route stage, whose repair also read the shift SDC in the same session, stopped there (``reg_req already has an input delay with a reference pin, which OpenSTA can't replace or unset``). A shift repair in a session of its own on the routed database was then tried on release 1.0's database: its detailed route of the four changed nets stayed at over 700 violations, mostly Metal1 spacing, with the routing layers set as well as without them. So shift hold is repaired only after the tree, and the route stage repairs func alone.

The sign-off run with ``--record`` (``signoff run signoff/sacc_top.toml --record``) passed the timing group at every corner in both modes:

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.53338 ns (at least 0), synth_ack to u_sequencer/state[0]$_DFFE_PN0P_/D
   pass hold/func/fast_1p32V_m40C: 0.028559 ns (at least 0), u_corner_turn/u_reorder/spec_data[62]$_DFF_PN0_/Q to u_corner_turn/gen_queue[2].entry[33]$_DFF_PN0_/SCD
   pass hold/shift/fast_1p32V_m40C_rcmin: 0.028533 ns (at least 0), u_corner_turn/u_reorder/spec_data[62]$_DFF_PN0_/Q to u_corner_turn/gen_queue[2].entry[33]$_DFF_PN0_/SCD
   pass total: 131.5 mW on the run test=workload, mode func, corner typ_1p20V_25C

``make hold-breakdown LEVEL=sacc_top`` on TR10, with the sign-off parasitics:

=========================================  =====  ===  =====  ===  =====  =====  =====
kind                                       place  cts  shift  grt  route  cells  um2
=========================================  =====  ===  =====  ===  =====  =====  =====
SRAM input                                     0   63      0   42      4    109  1,780
partition input                                0    9      0    2      0     11    180
scan data                                      0    5     52    1     32     90  1,470
data behind gate: queue entries                0    0     42    0      0     42    686
data behind gate: reorder output and skid      0    0      1    0      0      1     16
data without gate                              0   46     45    0      1     92  1,510
total                                          0  123    140   45     37    345  5,641
=========================================  =====  ===  =====  ===  =====  =====  =====

Every cell binds at the fast corner, 277 of them in func and 68 in shift. Of the 90 scan-data cells, 8 sit in front of registers behind the reorder slots' own clock gates, against 993 in TR7 (the ``gate`` column of the breakdown's ``cells.csv``).

=================================  ===========  ===========
top                                TR7          TR10
=================================  ===========  ===========
hold cells                         3,108        345
hold-cell area                     50,752 um2   5,641 um2
share of the cell area             9.18%        1.11%
standard cells                     28,373       25,605
cell area                          552,799 um2  507,858 um2
setup, func, slow (sign-off)       +0.533 ns    +0.533 ns
hold, fast (sign-off)              +0.022 ns    +0.029 ns
power, typical (sign-off)          132.2 mW     131.5 mW
=================================  ===========  ===========

What was not tried
------------------

Lock-up latches where a chain leaves one clock branch for another were not tried. The shift repair after the tree adds 140 cells in TR10, and each latch would cost a cell of its own at every hop that needs one. A common pad at each gate tap in place of the per-gate balance was not tried either, since with the margin of 0.05 ns only 8 hold cells are left at the scan-data pins behind the reorder slots' gates, where TR7 had 993.
