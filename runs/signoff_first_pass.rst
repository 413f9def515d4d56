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

What the channel needs next, before the RTL can be frozen: the FIFO read path (the plan allows ``FIFO_DEPTH`` 16, which halves the read multiplexer and frees about 42,000 um2, or a pipelined read), the scan-enable tree and the ``scan_out`` buffers at placement instead of in the ECO, a test-clock tap that brings the ADC-domain flops within 0.5 ns of the core flops in shift, a second round of antenna repair, and an ECO route that keeps the min-area rules. Then the partition is rebuilt at the outline that its routed area gives.
