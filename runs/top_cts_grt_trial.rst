Top clock tree and global route trial (T1 to T4)
================================================

After placement (P4) the top had 857 logic cells in the 30 um channels between the partitions and a high routability estimate (``GPL-0042 Number of overflowed tiles: 75109 (67.43%)``). We put hard blockages over the channels, found from the partitions' boxes, leaving a 60 um pocket at the north end of each channel for the ADC port buffers, and held the row arbiter's output registers above the ``row_`` pins during global placement. Run T1 placed with only the 124 ADC buffers outside the top strip, 3.5% of tiles over capacity, and a WNS of -0.000 ns at the slow corner (22,944 cells, 450,699 um2). A fence round the whole arbiter (T2) stopped the placer with GPL-0307, since the placer counts every partition into the fence's fixed area.

The clock tree (T4, on T1's placement) is the planned one: a trunk from the southwest pin along the strip to its centre, a two-level H to the four partition pins and the top's leaves, clock gates moved to their registers, and the test input of the cfg_clk mux tapped from the balanced level. Moving each clock gate to its registers took the skew from 1.09 to 0.82 ns and the hold buffers from 486 to 327.

.. list-table::
   :header-rows: 1

   * - T4 after the tree, placement parasitics
     - slow
     - fast
   * - func setup WNS / TNS (ns)
     - +0.088 / 0
     - +2.042 / 0
   * - func hold WNS / TNS (ns)
     - +0.150 / 0
     - +0.049 / 0
   * - shift setup WNS (ns)
     - +25.5
     - +28.0
   * - shift hold WNS / TNS (ns)
     - +0.150 / 0
     - +0.049 / 0
   * - clk_core insertion, pin to any top sink (ns)
     - 4.07
     - 2.09
   * - clk_core skew over the top's sinks (ns)
     - 0.82
     - 0.50

Cells after the tree: 24,931 (495,170 um2), of which 327 hold buffers of 5,340 um2 (1.1% of the cell area). The registers alone span 3.45 to 4.07 ns at the slow corner; the four SRAM clock pins arrive at 3.25 to 3.29 ns and take the skew to 0.82 ns, over the 0.8 ns limit. The channel views used here are from the placed channel, so the partitions count with no insertion delay of their own.

Global route failed. The best try (T3, with Metal5 opened over the SRAM row by straps 20 um apart instead of 5 um) still had 7,800 overflowed edges at iteration 25 of 30, and earlier tries stayed near 19,000 to 20,500; all were stopped. About 70% of the overflow, 92% of it horizontal, lies over corner-turn SRAMs 0 and 1 and the band above them (x 1,580 to 2,500 um, y below 350 um), where the corner turn's buses to its four SRAMs meet the row, register and trigger nets of partitions 2 and 3. Over the SRAM row only Metal5 runs horizontally, and the 140 um band above the SRAMs lacks the tracks.

.. image:: images/sacc_top_grt_overflow.png
   :width: 640

What followed: the top strip's floorplan has to change before routing (a taller strip, another SRAM row arrangement, or the corner-turn logic centred over its SRAMs). Not run: detailed routing, IR drop with the sparser SRAM straps, and sign-off at the top. The partition pitch of 850 um is not a multiple of the 0.48 um track, so partitions 1 to 3 sit off the track grid (DRT-0419 on 218 pins of each).
