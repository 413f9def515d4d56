Spare cells at both levels (SP1, TS1, R12, R13, TR13)
=====================================================

Release 1.2 puts spare cells into the base layers of both levels, shares tie cells to pay for them in the channel, and adds the revision field of ``BLOCK_ID`` (Mbabane-SACC design plan, ECO readiness). These runs placed the spares, found what they cost, and built the two levels of the release.

Spares alone (SP1)
------------------

``flow/scripts/spare_cells.tcl`` puts 8 clusters of 21 cells into the channel and 16 into the top after global placement, on the free rows that keep the farthest free row nearest to a cluster. Run SP1 built the channel to GDS and the top to global route with the spares and nothing else, at 4 threads in a copy of the repository:

.. code-block:: text

   [INFO FLW-1105] 8 spare clusters of 19.20 by 15.12 um: 168 cells, 2322.4 um2, 1.30% of the 178319 um2 of other standard cells; no free row more than 369 um from a cluster

The spares' positions, orientation, status, dont_touch marks and connections were the same at every stored stage, from global placement to the final database, and no spare joined a scan chain or the clock tree. But the routed channel read 52.7% (213,573 um2), over the 52.4% that the specification's 52% allows, since the eight clusters add 0.57 points. Four clusters would have fitted, with about 545 um from a cell to the nearest spare.

At the top SP1 ran into a fragile step: the shift-mode hold repair after the tree put a delay cell on the ``row_ready`` input, and setup read -0.463 ns at the tree. Global route's repair brought it back to +0.065 ns.

Shared tie cells (TS1)
----------------------

The floorplan step's ``repair_tie_fanout`` gives every tied pin a tie cell of its own. In the channel 1,024 of the 1,039 tie cells tie off the SRAMs' BIST, byte-mask and port A data pins, 12 the constant output ports and 3 synchronizer inputs. At the top 444 of 669 are on the corner turn's SRAM pins, 162 on reset pins of flops without a reset and 53 on data pins. ``flow/scripts/share_ties.tcl`` now groups each kind's loads after global placement, at most 8 within 30 um of the group's first load and never across a macro, and keeps one tie cell a group at the loads' centre. TS1 compares the channel with and without it (no spares), at 4 threads:

============================  ================  ==============
channel                       without sharing   with sharing
============================  ================  ==============
tie cells                     1,039, 7,541 um2  199, 1,444 um2
utilization at placement      48.4%             46.9%
utilization at global route   52.0%             50.5%
setup after the tree, slow    +0.165 ns         +0.098 ns
hold after the tree, fast     +0.051 ns         +0.051 ns
setup at global route         +0.306 ns         +0.346 ns
hold cells at global route    247               247
global route wire length      1,050,580 um      1,023,033 um
longest tie net (placed box)  280 um            57 um
============================  ================  ==============

The drop in setup after the tree is a path in the trace control and the binner that no tie net touches, and it is still inside the tree's repair margin. At the top the ties fell from 669 (4,855 um2) to 169 (1,227 um2) at placement, with setup unchanged. Sharing also removed a defect of the baseline, a tie cell on the far side of an SRAM from its pin, whose net had taken a strip buffer.

The channel with both (R12, R13)
--------------------------------

R12 built the channel with the spares and the shared ties: 207,449 um2 of cells, 51.2%. Its hold cells, though, read 1.99% of the cell area without the spares, against release 1.1's 1.91%:

.. code-block:: text

   hold_buffers: 168 spare cells (spare_*) of 2322 um2 left out, of the hold buffers and of the cell area below
   hold_buffers: sacc_channel has 250 hold buffers of 4082 um2, 1.99% of 205127 um2 of standard cells (limit 10%)
   MISS hold buffers 1.99% of sacc_channel's cell area, over the target of 1.91%

The hold cells were three more than in R10, but the shared ties had taken 6,100 um2 out of the area below them. ``make hold-breakdown`` put 81 of the 250 at placement, 120 at the tree, 4 in the shift repair and 45 at global route, where the channel kept 0.1 ns of hold margin, twice the tree's. The routing session repairs hold once more on the extracted wires with 0.05 ns, so global route now keeps the tree's 0.05 ns as well (``flow/scripts/channel_grt.tcl``). R13 is R12 with that change, and it is release 1.2's channel:

.. code-block:: text

   [INFO FLW-0970] extracted fast: setup 2.634 ns (TNS 0.000), hold -0.003 ns
   [INFO FLW-0971] 35 cells added or resized
   [INFO FLW-0970] round 1 slow: setup 0.177 ns (TNS 0.000), hold 0.121 ns
   [INFO FLW-0970] round 1 fast: setup 2.634 ns (TNS 0.000), hold 0.054 ns

   hold_buffers: sacc_channel has 234 hold buffers of 3821 um2, 1.86% of 204904 um2 of standard cells (limit 10%)
   utilization 51.2% meets the target of 52% within 1 point
   SIGNOFF PASS sacc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A copy of the repository ran the same change at 4 threads first (GM1), with the same figures.

The top (TR13)
--------------

TR13 built the top on R13's views with 16 clusters and the shared ties. Its tie cells fell from 661 to 168, and its cell area, spares included, is 505,862 um2, below release 1.1's 507,858 um2. Sign-off passed every check but one of the project's own goals:

.. code-block:: text

   PASS  slack        31 of 31 items passed, 1326 s
   hold/func/fast_1p32V_m40C: 0.000278 ns (at least 0), u_corner_turn/u_reorder/skid_beat[9]$_DFF_PN0_/Q to u_corner_turn/gen_queue[2].entry[65]$_DFF_PN0_/SCD
   power_mw: 131.57 (at most 131.5)
   SIGNOFF FAIL sacc_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

The goal holds the top's power at typical to release 1.1's 131.5 mW (TR10 read 131.519) plus the spares' leakage, 55 nW at 3.4 nW a cluster. TR13 reads 131.568 mW, 0.049 mW (0.04%) over TR10. The spares do not switch, since every input is tied and the flops take no clock. The channels' power fell from 19.722 to 19.709 mW each, so the rise is in the top's own cells, among which the fanout repair (3,852 cells against 3,815) and the long-wire repair (1,174 against 1,129) grew with the new placement. TR10's sign-off report is not kept, so the power check alone was run on a rebuild of release 1.1's top (``signoff run signoff/sacc_top.toml --only power``). Without the channel's full sign-off report it counts the partitions by their Liberty alone (52.63 mW in all), but its parts for the top's own cells compare with TR13's:

=========================  ===================  ==============  ===========
top's own cells, mW        release 1.1 rebuilt  TR13            change
=========================  ===================  ==============  ===========
clock network              12.230               12.338          +0.108
sequential                 17.870               17.891          +0.021
combinational              8.079                8.051           -0.028
leakage                    0.066                0.066           0
=========================  ===================  ==============  ===========

So the rise is in the top's clock network, whose tree was built again around the new placement (1,441 cells from the tree builder and 181 from the project's scripts, against 1,479 and 165 in TR10). No fix was tried, and the miss is open in the README.

Hold at the fast corner is +0.0003 ns, on a scan-data pin of the corner turn's reorder queue, against +0.029 ns in TR10. The top repairs hold with 0.05 ns of margin after the tree and with 0.04 ns on the extracted wires in func (Top hold cells recovered), and this path met both there. It passes sign-off with no margin left.

``make spare-cells`` on TR13 lists, for each cluster, a clock leaf with a free load 35 to 339 um away and a core-reset buffer with a free load 19 to 372 um away. Every cell of the strip (24,711 of the 24,839 placed cells below the partitions, spares aside) lies within 352 um of each kind of spare but the diodes, which a short query of TR13's final database measured (between cell centres, Manhattan), and the 128 ADC port buffers above the partitions within 1,593 um. The placed pictures show the clusters in navy (``runs/images/sacc_channel_placed.png``, ``runs/images/sacc_top_placed.png``).

Before and after
----------------

============================  ==================  ==================  =================  =================
figure                        channel, 1.1 (R10)  channel, 1.2 (R13)  top, 1.1 (TR10)    top, 1.2 (TR13)
============================  ==================  ==================  =================  =================
spare cells                   none                168, 2,322 um2      none               336, 4,645 um2
tie cells                     1,039, 7,541 um2    199, 1,444 um2      661, 4,797 um2     168, 1,219 um2
placed cells                  11,153              10,492              25,605             25,298
cell area                     211,167 um2         207,226 um2         507,858 um2        505,862 um2
utilization                   52.1%               51.2%               26.3% of the core  26.1% of the core
hold cells (spares left out)  247, 1.91%          234, 1.86%          345, 1.11%         265, 0.86%
setup slack, slow             +0.213 ns           +0.177 ns           +0.533 ns          +0.642 ns
hold slack, fast              +0.069 ns           +0.065 ns           +0.029 ns          +0.0003 ns
power, typical                19.72 mW            19.71 mW            131.52 mW          131.57 mW
static IR drop                0.044%              0.036%              0.073%             0.100%
============================  ==================  ==================  =================  =================

Figures are the sign-off command's, ``make hold-buffers``'s and ``make utilization``'s, on each run's final database.

What was not run
----------------

- The channel's sign-off was not run on R12, which R13 replaced within the hour.
- No spare flop was tried at the two channel clusters whose band has no clock leaf with a free load nearby (c00 and c03, 401 and 279 um).
- The ADC port buffers above the partitions have no spare within 1,580 um, since that band holds no free row. No ECO there was tried.
- The kit's extra DRC rules were not run on release 1.2's layouts.
