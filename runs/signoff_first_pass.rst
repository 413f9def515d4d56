First full sign-off pass
========================

Both levels went through detailed routing and GDS once, and the sign-off command ran every check on each. Neither is signed off. Every failed item stands in ``signoff/pending`` with its figure, and ``runs/signoff.csv`` holds the figures that these runs recorded.

Channel
-------

The run (``signoff run signoff/sacc_channel.toml -j 4 --record``, flow at commit dafaba7, database E1 of the run table) took 32 minutes and ended ``SIGNOFF FAIL sacc_channel (not signed off): 23 passed; failed: routing, antenna, drc, slack, electrical``. These checks passed: lock, design, size, structure, placement, equivalence, the RTL match, crossings, grid, power (21.97 mW on the workload run at the typical corner), IR drop, LVS, parasitics, corners, clocks, SDC, constrained, exceptions, macros, coverage, bench, gate-level bench and mutants.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - failed item
     - figure
     - cause
   * - slack setup/func/slow
     - -1.309 ns, 129 of 4,967 endpoints, from ``u_sample_fifo/read_pointer[1]`` to ``read_word[9]``
     - the 32-entry FIFO read multiplexer spans the north band with long wires. The routed ECO met it only at nominal RC (+0.069 ns), and the command's slow corner takes 1.12 times the capacitance.
   * - slack output_hold/shift, three corners
     - -0.415 ns slow, -0.262 ns typical, -0.181 ns fast, at 108 of 111 outputs
     - in shift the ADC-domain flops are clk_core sinks about 1.1 ns later than the core flops (DR-10), so the mean arrival that the port budgets count from moves later
   * - electrical capacitance
     - 6 pins over 300 fF at the slow corner (``u_binner/wire4615/X`` 372.4 fF), SRAM ``A_DOUT[24]`` 68.7 fF against 64 fF
     - ``u_binner/wire4615`` was added by the ECO's slew repair, and ``u_sample_fifo/hold4558`` is a hold buffer from the flow's tree stage. Both drive wires of the ECO's second route, which no repair saw.
   * - electrical port_buffers
     - ``scan_out[0]``, ``[3]``, ``[4]``, ``[5]`` with no buffer
     - the scan stitch hands each port to the last flop's Q net
   * - antenna nets
     - 4 nets, cumulative ratios 200.8 to 293.8 against 200
     - new long wires of the ECO's second route. One round of diodes was made.
   * - routing and drc
     - Min_Area on Metal2, Metal3 and Metal4 (7,164, 1,905 and 783 in the routing check; M2.d 10,681, M3.d 2,727 and M4.d 1,136 in the GDS), 10 Metal2 spacings (M2.b 4 in the GDS)
     - the ECO's second detailed route. The flow's own route of the same channel before the ECO (R1) passes the command's routing check, 6 of 6 items (``build/signoff_dev/r1_routing``, a copy of the configuration that names R1's database). We have not found why the second route leaves these faults while its own checker reports none.

The project's own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make clock-tree LEVEL=sacc_channel``
     - clk_core skew 0.533 ns in func at the slow corner and 0.797 ns in shift (limit 0.5 ns in a partition), missed. adc_clk 0.234 ns, and every insertion delay within its limit.
   * - ``make hold-by-domain LEVEL=sacc_channel``
     - func: adc_clk +0.317 / +0.098 ns and clk_core +0.189 / +0.086 ns (slow / fast). shift: clk_core -0.383 / -0.195 ns at 108 endpoints, the output hold above.
   * - ``make hold-buffers LEVEL=sacc_channel``
     - 336 hold buffers of 5,487 um2, 2.07% of the 265,292 um2 of standard cells (limit 10%)
   * - ``make scan-shift LEVEL=sacc_channel``
     - all six chains pass a pattern end to end, 361 to 429 flops
   * - ``make utilization LEVEL=sacc_channel``
     - 56.9% of the core outside the SRAMs, 4.9 points over the 52% target. The proposed outline in the plan gives 52.0%.

The flat-timing script needs the routed top and ran only on development inputs (``runs/flat_timing.rst``).

Top
---

The top was routed from run F3's global route (its rerun F4, with the placed channel's views) by the flow's own detailed route, which converged to 0 violations in 8 passes and then added 60 antenna diodes and routed again. The GDS merges the channel's E1 GDS. The run (``signoff run signoff/sacc_top.toml -j 5 --record``, with the routed channel's views named in the configuration) gave these failures, the first two of which were configuration and are mended:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - failed item
     - figure
     - cause
   * - structure
     - constant ``spec_step[1:0]``, unread ``tile_pos[1:0]``
     - both are multiples of four by the interface. Listed under ``[[allow]]`` with that reason, and the check then passed (``build/signoff_dev/top_cross``).
   * - crossings
     - 99 crossings with no entry
     - the top's configuration listed none. With the register port's synchroniser and qualified entries, the reset entries and the partitions' reset pins, the check passed (7 of 7) on the same netlist.
   * - slack setup/func/slow
     - -2.141 ns, 537 endpoints, from ``u_corner_turn/queue_read_index`` to the SRAMs' ``A_DIN``
     - the corner turn's write path, which the placed views and the flow's global-route parasitics showed as met (+0.050 ns in F3)
   * - slack hold
     - func -0.198 ns at the fast corner, ``scan_in[1]`` to ``u_chan0/scan_in[1]``, 6 endpoints; shift -0.034 ns at the corner turn's SRAM inputs, 2 endpoints
     - the scan inputs reach the partition pins with no cell between
   * - electrical
     - slew on 241 pins (the corner turn's queue clock gate at 4.7 ns), capacitance on 66 pins (the register read-data bus, up to 497 fF), 135 ports without a buffer
     - repair at global route saw the placed views and estimated wires; the ADC port buffers were taken out by the floorplan
   * - grid and ir
     - 19 Metal1 rails cut off in the gap between SRAMs 0 and 1, so VDD is not in one piece and the drop was not measured
     - the top grid has no strap over that gap
   * - lvs
     - 26,592 places where a wire touches the inner Metal1 of a corner-turn SRAM, and the channel not yet signed off
     - the top grid's Metal1 rails run across the SRAM row
   * - macros
     - the channel's LEF differs from the one the top was built with, in its obstructions
     - the top was built with the placed channel's views

These passed at the top: lock, design, size, placement, equivalence, antenna, parasitics, corners, clocks, SDC, constrained, exceptions, routing, coverage, the RTL match, power, bench, the gate-level bench and mutants. The kit's DRC deck was still running on the top's GDS after 25 minutes when this record was written, so the top has no DRC verdict here, and the levels, goals, faults and record checks come after it.

The project's own scripts on the routed top:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make flat-timing``
     - func setup -1.247 ns at the slow corner (686 endpoints), func hold -0.024 ns at the fast corner (23 endpoints), shift hold -0.357 ns slow and -0.227 ns fast (about 210 endpoints), all four partitions read flat with the channel's netlist and extraction
   * - ``make clock-tree LEVEL=sacc_top``
     - clk_core skew 1.182 ns over the top's sinks and the four partition pins at the slow corner, against 0.8 ns, missed. This script times the partitions by their views, so their own insertion delay is not added; the flat figure is open.
   * - ``make hold-buffers LEVEL=sacc_top``
     - 204 hold buffers of 3,331 um2, 0.69% of 482,353 um2 (limit 10%)
   * - ``make scan-shift LEVEL=sacc_top``
     - all 34 chains pass a pattern end to end, 90 to 499 flops
   * - ``make tm2-spacing``
     - passes on the top's GDS
   * - ``make utilization LEVEL=sacc_top``
     - the channels between the partitions are 29.6 um. The top's own 29.6% is reported but carries no target, since the 52% holds for the partitions.

What the channel needs next, before the RTL can be frozen: the FIFO read path (the plan allows ``FIFO_DEPTH`` 16, which halves the read multiplexer and frees about 42,000 um2, or a pipelined read), the scan-enable tree and the ``scan_out`` buffers at placement instead of in the ECO, a test-clock tap that brings the ADC-domain flops within 0.5 ns of the core flops in shift, a second round of antenna repair, and an ECO route that keeps the min-area rules. Then the partition is rebuilt at the outline that its routed area gives.
