Channel clock tree and global route (C1)
========================================

From the placed channel we took the clock tree and global route to a clean result, and stopped in detailed routing. Four causes were found on the way, each read from the tool's reports.

The stock tree did not legalise (``DPL-0036``). The north band holds the ADC capture, the 32-entry FIFO (about 93,000 um2 of it) and trace control, and was 79% full before the tree and 95% after a tree of ``sg13g2_buf_16``. A tree of ``sg13g2_buf_8`` fitted. The stock clk_core tree also crossed the SRAM column and gave 1.5 ns of skew, so the tree script now places one root buffer for each band in the west strip, which gave 1.85 to 2.17 ns of insertion at the slow corner (0.32 ns of skew).

The first global route left 4,052 gcells over capacity, all on the zero-capacity gcells over the SRAMs, because the router took nets between bands straight across the SRAM column instead of up the west strip. A buffer in the strip on every net that crosses bands ("strip buffers", 163 of them) moved those nets into the strip. With layer adjustments of 0.3 on Metal2 and Metal3 and 0.05 on Metal4 and Metal5, 62 gcells were still over, all on one net driven from the strip with loads in two bands; a buffer for each band brought the overflow to 0.

.. list-table::
   :header-rows: 1

   * - C1 at global route, global-route parasitics
     - slow
     - fast
   * - func setup WNS / TNS (ns)
     - +0.038 / 0
     - +2.607 / 0
   * - func hold WNS (ns)
     - +0.083
     - +0.050
   * - shift setup WNS (ns)
     - +27.2
     - +28.6
   * - shift hold WNS (ns)
     - +0.083
     - +0.050

Cells: 13,534 (259,955 um2) after global route, which is 55.8% of the core outside the SRAMs, against 50.8% (236,923 um2) at placement (the utilization report, ``make utilization``, on both databases). Hold buffers: 265 (4,327 um2), against about 26,000 um2 allowed. adc_clk insertion 1.89 to 2.28 ns at the slow corner. Setup repair after the tree stopped at -0.40 ns (``RSZ-0062``), and global route recovered it. The placement of this configuration alone reads WNS -0.347 ns, worse than P2's +0.125 ns, because the strip buffers lengthen the nets between bands until the tree and global route repair them.

What failed or stayed open:

- Shift mode does not meet the plan's clocking (DR-10): the ADC-domain flops arrive at 2.90 to 3.30 ns against the core flops' 1.85 to 2.17 ns, 1.14 ns late at the slow corner and 0.48 ns at the fast one. Shift hold is repaired, so this costs hold buffers, but the skew limit of 0.5 ns in a partition is missed in shift.
- Antenna repair crashed once it reached diodes (``GRT-0229``, edge usage 65535); with jumpers alone 15 nets still break the rule.
- Detailed routing was stopped at 50% of its second pass (pass 0 ended with 10,052 violations, mostly Metal2 and Metal3 shorts and spacing, pass 1 was at 8,419). No GDS, no abstract from the routed channel and no full sign-off run yet.
- The north band's density comes from the FIFO. A depth of 16 would free about 42,000 um2 there.
