Top hold, fanout and DRC (TR3, TR4)
===================================

TR2 missed hold at the fast corner by 41 ps at seven endpoints of the corner turn's skid queue, and the root buffer of the cfg_clk tree drove 16 loads against the kit's limit of 8. Its DRC had not been run. TR3 and TR4 start from TR2's placement, since the top's placement scripts did not change.

Causes and fixes
----------------

The hold paths run from ``u_corner_turn/in_beat`` into ``gen_queue[0].entry``, whose clock comes through the queue entry's clock gate and eight levels of tree below it. Global route read +0.061 ns on them and sign-off -0.041 ns. The estimate takes the clock's leaf wires at Metal5's figures, so the gated branch arrived later once routed. The top now repairs hold to 0.15 ns past zero instead of 0.05 ns.

The tree builder gave the small cfg_clk tree one root buffer for all 16 of its leaf buffers. The top's tree script now gives any tree buffer over 8 loads a twin on the same input, each taking up to eight loads in order of x, so that every load keeps its depth:

.. code-block:: text

   [INFO FLW-0979] clkbuf_0_cfg_clk_root split into 2 buffers for 16 loads

DRC of the top leaves out the kit's extra rules, as a release run does above 10,000 cells. With them, the deck had not ended after three hours on the first pass's top. Without them, it ran 72 minutes on TR2's layout and found only four ``M2.b`` markers, one inside each copy of the R3 channel.

TR3 was built against R3's channel views to try the two changes, and reached global route at -0.113 ns of setup and +0.097 ns of fast hold. TR4 was built against R6's views, and its GDS was then merged with R8's channel, whose LEF is the same file.

Sign-off of TR4
---------------

The first ``signoff run signoff/sacc_top.toml --record`` on TR4 with R8's channel passed every check but one, in 30 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 1714 s
   FAIL  levels       0 of 1 items passed
         fail sacc_channel: build/signoff/sacc_channel/report.json says PASS, but changed since: rtl/chan_readout.sv

The channel's passing run had been made before the readout's assertion was written again without ``$past``. The channel's sign-off was run again on that RTL (``SIGNOFF PASS sacc_channel: 27 passed``), and then the top's, also with ``--record``, which ended ``SIGNOFF PASS sacc_top: 29 passed`` in 30 minutes (DRC 1,618 s). runs/signoff.csv holds the figures of these two runs.

======================  ==================  ==================
figure                  TR2                 TR4
======================  ==================  ==================
setup slack (slow)      met                 +0.600 ns
hold slack (fast)       -0.041 ns           +0.087 ns (shift), +0.101 ns (func)
cfg_clk root fanout     16                  8
hold cells              4.34%               7.27%
DRC                     not run             0
IR drop                 0.07%               0.069%
======================  ==================  ==================

The project's own checks on TR4 pass: hold cells 39,222 um2, 7.27% of 539,281 um2 (``make hold-buffers``), 34 scan chains of 90 to 499 flops shifted end to end (``make scan-shift``), TopMetal2 spacing with no line over 5 um wide (``make tm2-spacing``), hold by domain at both corners in both modes (``make hold-by-domain``), and flat timing of the whole block from both levels' netlists and SPEF in both modes at both corners (``make flat-timing``: func slow setup +0.248 ns, shift fast hold +0.058 ns). ``make clock-tree`` reads 0.625 ns of block-wide clk_core skew at the slow corner and 0.274 ns at the fast one, 0.220 ns inside each partition, and at most 3.149 ns of insertion.

What was not run
----------------

The kit's extra DRC rules and the density rules were not run on the top. TR4's layout was built against R6's channel views and is timed at sign-off with R8's, which differ only in timing. ``make signoff`` had not run end to end from a clean checkout at the time. It ran later, with a new top layout (TR5), as recorded in Sign-off from a clean checkout.
