Hold cells of release 1.0 by stage and endpoint (R10, TR7)
==========================================================

The top of release 1.0 carries 3,108 hold cells of 50,752 um2, 9.18% of its standard-cell area against the 10% limit, and the channel 247 cells of 4,033 um2 (``make hold-buffers``). This record breaks both counts down by the stage of the flow that added each cell and by the timing endpoint that it protects, so that we know which padding the flow could do without.

What was run
------------

``make hold-breakdown LEVEL=sacc_top`` and ``make hold-breakdown LEVEL=sacc_channel`` on the release build (runs R10 and TR7), with ``HOLD_RESULTS`` set to a copy of each level's results folder that holds its five stage databases (``3_place.odb``, ``4_1_cts.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``6_final.odb``), each the same byte for byte as the release build's. The stage lists were those of release 1.0's flow, in which the top's route stage repairs nothing (``HOLD_STAGES``, with ``route=6_final.odb:none`` at the top). A cell belongs to the first of these databases that holds its name. Cells found only in ``6_final.odb`` belong to route. The count is the same as that of ``hold_buffers.py``, which the script runs on the final database and compares.

The final database of each level was timed in sta with the parasitics of the level's sign-off run, in ``func`` and ``shift`` at both corners, with the top as a level and the channel's views of each mode in its partitions. A cell's endpoints are found by following its output through any further hold cells to the first pins of other cells. Where such a pin has no check of its own, the endpoints in its fanout are used. A cell binds at the endpoint, mode and corner with the least hold slack, and that endpoint gives its kind and capturing clock. The top took 79 s and the channel 25 s, with two sta sessions of two threads side by side.

Top (TR7)
---------

By the stage that added the cells:

======  ===============  =======  =====  ======
stage   database         repairs  cells  um2
======  ===============  =======  =====  ======
place   ``3_place.odb``  func     1,221  19,938
cts     ``4_1_cts.odb``  func     1,572  25,670
shift   ``4_cts.odb``    shift      247   4,033
grt     ``5_1_grt.odb``  func        68   1,110
route   ``6_final.odb``  none         0       0
total                             3,108  50,752
======  ===============  =======  =====  ======

By binding mode, corner and capturing clock:

=====  ======  ========  =====  ======
mode   corner  clock     cells  um2
=====  ======  ========  =====  ======
func   fast    adc_clk0      3      49
func   fast    adc_clk1      3      49
func   fast    adc_clk2      3      49
func   fast    adc_clk3      3      49
func   fast    cfg_clk      47     767
func   fast    clk_core  2,818  46,017
shift  fast    clk_core    231   3,772
total                    3,108  50,752
=====  ======  ========  =====  ======

By endpoint kind, with the final hold slack of the endpoints at which cells bind (each endpoint once, at its binding mode and corner):

=========================================  =====  ======  =========  ========  =========
kind                                       cells  um2     endpoints  mean, ns  worst, ns
=========================================  =====  ======  =========  ========  =========
SRAM input                                   162   2,645         58  0.377     0.203
partition input                               12     196         12  0.330     0.192
output port                                  118   1,927        100  0.477     0.325
scan data                                  1,412  23,057      1,411  0.357     0.209
data behind gate: queue entries               73   1,192         73  0.306     0.238
data behind gate: reorder output and skid     12     196          9  0.285     0.146
data without gate                          1,319  21,539        550  0.856     0.153
total                                      3,108  50,752      2,213
=========================================  =====  ======  =========  ========  =========

The SRAM inputs are those of the corner turn's four single-port SRAMs. No cell binds at a clock-gate enable, at a register data pin behind the reorder slots' gates or behind any other gate, or at an endpoint of the kind ``other``.

By endpoint kind and stage, in cells:

=========================================  =====  =====  =====  ===  =====  =====
kind                                       place  cts    shift  grt  route  total
=========================================  =====  =====  =====  ===  =====  =====
SRAM input                                     0    132      0   30      0    162
partition input                                0     12      0    0      0     12
output port                                   33     10     73    2      0    118
scan data                                      0  1,285    117   10      0  1,412
data behind gate: queue entries                0     48     25    0      0     73
data behind gate: reorder output and skid      0      1     11    0      0     12
data without gate                          1,188     84     21   26      0  1,319
total                                      1,221  1,572    247   68      0  3,108
=========================================  =====  =====  =====  ===  =====  =====

Channel (R10)
-------------

All 247 cells bind at the fast corner on clk_core, 174 of them (2,841 um2) in ``func`` and 73 (1,192 um2) in ``shift``. By endpoint kind and stage, in cells, with the area and the final hold slack of the endpoints at which cells bind:

=================  =====  ===  =====  ===  =====  =====  =====  =========  =========  =========
kind               place  cts  shift  grt  route  cells  um2    endpoints  mean, ns   worst, ns
=================  =====  ===  =====  ===  =====  =====  =====  =========  =========  =========
SRAM input            81   50      3   37      0    171  2,792         94  0.236      0.076
scan data              0    4      0    0      0      4     65          4  0.280      0.248
data without gate      0   63      5    4      0     72  1,176         70  0.286      0.238
total                 81  117      8   41      0    247  4,033        168
=================  =====  ===  =====  ===  =====  =====  =====  =========  =========  =========

The 171 SRAM cells sit on 94 input pins of the two lanes' row buffers (two-port SRAMs), 64 of them ``B_DIN``. The ungated data pins are mostly those of the ADC capture registers (29 cells), the channel's CSR (26) and trace control (10), and all but three of the 72 cells bind in ``shift``, where the ADC pins are timed against clk_core.

What the tables show
--------------------

The figures in this section that the tables do not show come from the same runs' ``cells.csv`` and endpoint files. Two kinds hold 88% of the top's hold area. The scan-data pins take 1,412 cells (23,057 um2), and 993 of them (16,215 um2) sit in front of registers behind the reorder slots' gates, each of which has been padded on its own since TR6. The ungated data pins take 1,319 cells (21,539 um2), and 1,188 of these (19,400 um2) were added at placement, with ideal clocks, in front of 420 registers of ``u_row_arbiter``, ``u_csr`` and ``u_sequencer``. After the tree those 420 endpoints keep at least 0.824 ns of hold slack at the fast corner and 2.132 ns at the slow corner. One ``sg13g2_dlygate4sd3_1`` gives about 0.3 ns at the fast corner, so most of these cells look surplus. Every other kind at the top keeps a mean of 0.29 to 0.48 ns, at most about one cell beyond the repair's margin of 0.15 ns. In the channel the means of 0.24 to 0.29 ns are less than one cell beyond its margin of 0.05 ns, and the SRAM inputs keep only 0.076 ns at worst.

Every cell binds at the fast corner. At 98% of the top's binding clk_core endpoints the ``func`` and ``shift`` slacks at that corner are within 5 ps of each other, because the scan-data checks have no scan-enable condition and both modes reach the registers through the same tree, so the split between the modes in the clock table says little. No cell was removed and timed again, and setup was not looked at, so the surplus above is an estimate from the final slack alone.
