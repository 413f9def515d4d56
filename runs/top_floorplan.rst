Top floorplan for global route (F1 to F3)
=========================================

The top now has a die of 3,600 by 1,800 um. The four partitions stand 20 um below the north edge, flush with the west core edge (x = 15.36 um) at a pitch of 849.6 um, which is 1,770 tracks of 0.48 um and leaves 29.6 um channels. The core runs from (15.36, 11.34) to (3,584.64, 1,776.60) um, on the site grid in x and ending at the last row below the partitions' north edge. The strip below the partitions is 439 um tall, and the corner turn's SRAM row spans x = 1,827.36 to 3,584.64 um, flush with the south and east core edges, which leaves about 240 um of rows above it.

The trial at 3,400 by 1,700 um (runs T1 to T4, Top clock tree and global route trial) failed in global route over SRAMs 0 and 1. The placer had put most of the corner turn west of its SRAM row, near the ``tile_`` and ``spec_`` pins, so its buses to SRAMs 1 to 3 ran east over SRAM 0, where only Metal5 runs horizontally. In T1 only 38% of the corner turn's 207,300 um2 of cells stood over the SRAM row. The partition pitch of 850 um also put partitions 1 to 3 off the track grid (``DRT-0419`` on 654 pins in T3's global route).

What we changed
---------------

- Die, core, pitch and pins as above. The scan ports of each partition are placed in the nearest free stretch of the south edge below it, clear of the SRAMs and of the stream and test pins, which now lie partly below u_chan2. u_chan2's ports sit in the gap between SRAMs 0 and 1 and u_chan3's between SRAMs 1 and 2.
- During global placement, every cell on an SRAM signal pin is held FIRM over that pin in the first rows above the SRAM row, and released after it like the row arbiter's output registers. That is 222 cells, the 128 read-data capture registers and the last gates of the address, write-data and control cones (``FLW-0957 222 cells anchored over the corner-turn SRAMs, 2.7 um from their pins on average``). The corner turn has no per-bank input registers. Synthesis shares each write-data bit between SRAMs 0 and 2 (and 1 and 3) and most address bits within a pair, so those gates stand midway between their two SRAMs. The corner turn now has 60% of its cell area over the SRAM row.
- The gaps between the SRAMs and the core east of u_chan3 are closed to cells, like the channels.
- The ADC port buffers are taken out after global placement (``FLW-0959 124 ADC port buffers removed``), and the channels are closed over their whole height. Each ADC pin stands straight above the partition pin that it feeds. The buffers only drew their nets into a channel's north end and along the 20 um gap above the partitions, two nets for each of the 31 buffered inputs of a partition (F2).
- ``PLACE_DENSITY`` is 0.45 instead of 0.60. At 0.60 the placer packed the corner turn at 60 to 68% in 200 um bins over SRAMs 0 and 1 and left the band over SRAMs 2 and 3 nearly empty (F1), while the strip as a whole is about 40% full.
- After the tree, each SRAM clock pin is padded to the leaves' latency like the other sides of a leaf. The tree builder gives the SRAMs a short tree of their own, which put their clock pins at 2.74 to 2.87 ns against 3.2 to 3.7 ns for the registers, and the skew at 0.985 ns (F1).

The power grid, the clock trunk and H and the layer adjustments find their objects by query and needed no change. The TopMetal2 straps stay 4 um wide, so the 5 um spacing rule for wider lines does not apply.

Runs
----

Each run started from the synthesized top of the trial and the placed channel views, and ran placement, timing repair, the clock tree and global route with 4 threads.

F1 had the new outline and anchors, ``PLACE_DENSITY`` 0.60 and the ADC pockets. Placement read ``GPL-0042 Number of overflowed tiles: 1229 (0.98%)`` and a WNS of -0.043 ns after repair. Global route went from 1,579 gcells over capacity at iteration 5 to none (``Total 1556457 376264 24.17% 0 / 0 / 0``), but the repair after it stopped on three wire buffers that found no legal site (``[ERROR DPL-0036] Detailed placement failed.`` on ``wire5678``, ``wire5679`` and ``u_row_arbiter/wire5680``). We did not look into where they stood. An earlier try of F1's placement, with the core east of u_chan3 closed and no pocket there, stopped in legalization on ten of u_chan3's ADC port buffers.

F2 was F1's floorplan at a density of 0.45. The strip was clean, and the only overflow was at the north end of the channel between u_chan0 and u_chan1, on ``adc0_`` and ``adc1_`` nets (``Total 1556457 385132 24.74% 1 / 3 / 7`` and ``[ERROR GRT-0116] Global routing finished with congestion``). u_chan0 has no channel to its west, so its 31 port buffers shared that pocket with u_chan1's.

F3 is the configuration described above. It passed the global-route stage of the flow (``grt-top``), and a rerun with the scripts as they now stand, whose comments and one variable name had changed since, gave the same figures at every stage.

.. list-table::
   :header-rows: 1

   * -
     - T1, T3, T4 (3,400 x 1,700 um)
     - F3 (3,600 x 1,800 um)
   * - placement, GPL-0042 overflowed tiles
     - 3.5% (T1)
     - 1,499 (1.20%)
   * - placement, WNS after repair (ns)
     - -0.000 (T1)
     - +0.005
   * - after the tree, func setup WNS slow / fast (ns)
     - +0.088 / +2.042 (T4)
     - +0.097 / +2.023
   * - after the tree, func hold WNS slow / fast (ns)
     - +0.150 / +0.049 (T4)
     - +0.139 / +0.052
   * - clk_core insertion, slow / fast (ns)
     - 4.07 / 2.09 (T4)
     - 4.199 / 2.071
   * - clk_core skew, slow / fast (ns)
     - 0.82 / 0.50 (T4)
     - 0.461 / 0.270
   * - global route
     - 7,800 overflowed edges at iteration 25, stopped (T3)
     - ``Total 1556457 371260 23.85% 0 / 0 / 0``
   * - at global route, func setup WNS slow / fast (ns)
     - not reached
     - +0.050 / +2.184
   * - at global route, func hold WNS slow / fast (ns)
     - not reached
     - +0.120 / +0.027
   * - at global route, shift setup / hold WNS slow (ns)
     - not reached
     - +25.1 / +0.120
   * - at global route, clk_core insertion / skew slow (ns)
     - not reached
     - 4.252 / 0.429
   * - cells (um2) and hold buffers (um2)
     - 24,931 (495,170) and 327 (5,340) after the tree (T4)
     - 24,254 (481,215) and 204 (3,331) at global route
   * - ``DRT-0419`` warnings in global route
     - 654 (T3)
     - 0

The figures at global route are the stage checks' with global-route parasitics. The flow's own repair at global route ended at a setup WNS of +0.097 ns and a hold WNS of +0.050 ns at the slow corner, and inserted 45 hold buffers and 146 antenna diodes. Global route itself took 80 seconds.

.. image:: images/sacc_top_floorplan.png
   :width: 640

What was not run or stays open
------------------------------

- Detailed routing, IR drop on the new grid, and sign-off at the top were not run.
- The router's ``congestion.rpt`` of F3 lists nine gcells over SRAM 0 that are one or two tracks over capacity. It was written during the repair's reroutes and not at the end, as a fresh route shows. A global route of the final database outside the flow also ended with no overflow, and read a setup WNS of +0.017 ns and a hold WNS of -0.027 ns at the slow corner, so hold has little margin left for detailed routing.
- The channel views are from the placed channel and carry no insertion delay. Before the leaf balance the partition pins were at 3.45 ns, and the gated registers under leaf 3 (the reorder buffer's slots) set the balance target to 3.98 ns. With the routed channel's tree of about 2 ns behind each pin, the partitions would set the target, and the top's registers would be padded to about 5.5 ns, over the 5.1 ns limit. The trunk and H reach the partition pins in well over the 2.3 ns planned for them.
- The power grid leaves 19 ``PDN-0110`` warnings, Metal1 rails in the gap between SRAMs 0 and 1 that the TopMetal1 strap at x = 2,246.4 um does not reach. No cells stand there, since the gaps are closed.
- Scan chains are unchanged, nine clk_core chains of 497 to 499 flops and one cfg_clk chain of 90.
