Channel timing closure (R5a, R5b, R6, R8)
=========================================

These runs took the channel from the setup miss of R3 (-0.809 ns in the readout) to a sign-off run with setup met. Each changed one cause that the run before it showed, and the outline and band heights of R3 were kept.

Row settings and extraction (R5a)
---------------------------------

R3's 24 failing endpoints all started at the readout's ``shift`` register, a setting that is loaded at ``row_start`` and then holds for the whole row. R5a gives the path from ``shift`` and ``empty_row`` to the scaled registers two cycles, with an assertion in ``chan_readout`` that checks in every bench run that neither changed in the cycle before a load (Mbabane-SACC design plan, Readout). The bench passed with the assertion, and synthesis gave the same 8,040 cells as S3.

R5a also extracts the routed channel in a second OpenROAD on a copy of the database. In R3 the extraction ran in the routing session and dropped the router's patch wires, which left 8,331 Min_Area faults on Metal2 in the GDS. R5a's routing and DRC checks are clean. The scan inputs without a port buffer got one in the scan stitch, and that check passes too.

The readout still missed setup at sign-off, on other paths:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.80748 ns (at least 0), u_lane_odd/readout_select2$_DFF_PN0_/Q
        to u_readout/odd_scaled[11]$_DFFE_PN0P_/D; 8 of 4019 endpoints miss, by 4.797 ns in all
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst strip_buffer_118/X 317.9 fF (at most 300)

The worst paths ran through strip buffers of ``sg13g2_buf_1`` at 0.6 to 1.8 ns of slew, and the scaled-valid flag reached ``even_rounded`` through five of them. Global route had shown +0.335 ns and extraction -1.824 ns. We compared the wire capacitance of every net at global route with the sign-off SPEF (nominal, before the 1.12 factor):

=================================  ======================
nets                               extracted / estimated
=================================  ======================
all 6,557 nets over 5 fF           1.11 in total, 0.88 median
214 nets over 80 fF                1.30
219 strip nets                     1.46
worst readout nets                 2.4 to 2.9
=================================  ======================

Repair at global route had used the kit's capacitance times 1.2, well short of 1.46 times 1.12.

Lower lane bands (R5b)
----------------------

R5b tried the band heights that review row RF-4 asked for, with 59 um lane bands instead of 70, which gave the north band 115.7 um. It was stopped after the clock tree:

===============================  ========  ========
figure (slow)                    R5a       R5b
===============================  ========  ========
WNS after placement repair       +0.115    -0.210
WNS after the tree               +0.105    -0.523
===============================  ========  ========

The readout's shifters sit in the lane bands next to the capture flops, and in R5b they were pushed out of them. The band heights stay as in R3.

Capacitance at global route (R6)
--------------------------------

R6 starts every signal strip buffer at ``sg13g2_buf_4`` and repairs at global route on the kit's capacitance times 1.6 at the slow corner. Global route read +0.306 ns and extraction -0.972 ns, half of R5a's miss. The repair on extraction then stopped with ``GRT-0013`` (``Net net2229 is not present in FastRouteCore structures``), because an unbuffer move merges two nets that the incremental global route does not know. With buffer removal left out of that repair, the rerun read -0.179 ns at sign-off at 5 endpoints, against the +0.080 ns that the repair had estimated for the nets that it changed. Capacitance passed, but a 485 um net in the north band (``u_sample_fifo/_1224_/Y``, ``sg13g2_nor3_1``, 136 fF) read 2.62 ns of slew against 2.507 ns.

Repair rounds on extraction (R8)
--------------------------------

R8 repairs slew and capacitance as well as setup and hold on the extracted wires, and repeats the round on fresh extraction while any of them is missed, three rounds at most. One round was enough:

.. code-block:: text

   [INFO FLW-0970] extracted slow: setup -0.972 ns (TNS -10.380), hold 0.308 ns
   [INFO FLW-0971] 17 cells added or resized
   [INFO FLW-0972] 46 nets routed again
   [INFO FLW-0970] round 1 slow: setup 0.213 ns (TNS 0.000), hold 0.318 ns
   [INFO FLW-0970] round 1 fast: setup 2.625 ns (TNS 0.000), hold 0.063 ns
   [INFO FLW-0977] round 1: 0 slew and 0 capacitance violations

R7 (4b495c6) started from an empty build folder with one kind of repair fewer, and it was stopped in detailed routing once R8's change was written. R8 reran the routing stage on R7's global route, whose figures equal R6's. The assertion behind the two-cycle path was written again without ``$past`` afterwards (d8af4db), since Icarus cannot compile it. Synthesis of that RTL gives the same netlist as R8's, apart from source line attributes.

============================  ==============  ==============  ==============
figure                        R3              R5a             R8
============================  ==============  ==============  ==============
setup WNS, sign-off (ns)      -0.809          -0.807          +0.213
failing endpoints             24              8               0
slew, capacitance             3 pins over     3 pins over     none
Min_Area faults in the GDS    10,938          0               0
cells                         11,152          11,065          11,102
utilization                   51.7%           51.6% (flow)    52.1%
hold cells                    1.98%           not measured    1.91%
============================  ==============  ==============  ==============

Sign-off of R8
--------------

``signoff run signoff/sacc_channel.toml --record`` on R8 ended ``SIGNOFF PASS sacc_channel: 27 passed``, and runs/signoff.csv holds its figures. The lock check was not applicable in that run, since it ran in a second work tree of the same commit, where the locked limits are not beside the checkout; the same limits passed the lock check in R5a's run.

==========================  =================================
figure                      R8, sign-off
==========================  =================================
setup slack                 +0.213 ns (func, slow)
hold slack                  +0.069 ns (shift, fast), +0.076 ns (func, fast)
clock skew                  0.277 ns (sign-off), 0.251 ns func and 0.379 ns shift (``make clock-tree``)
IR drop                     0.044%
power                       19.72 mW (workload run, typical)
DRC, routing, antennas      none
==========================  =================================

The project's own checks on R8 pass: utilization 52.1% (``make utilization``), hold cells 4,033 um2, 1.91% of 211,167 um2 (``make hold-buffers``), six scan chains of 190 to 445 flops shifted end to end (``make scan-shift``), hold by domain at both corners in both modes (``make hold-by-domain``), and the clock trees above.

What was not run
----------------

Sign-off ran on R8 alone among these runs, besides R5a and R6. The outline was confirmed by ``make utilization`` on R8, which met timing. R5b was not routed.
