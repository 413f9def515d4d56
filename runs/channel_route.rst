Channel detailed route and routed ECO (R1, E1)
==============================================

We took the channel from its clean global route (C1) to a routed, filled and streamed database, and found at the first extraction that setup, the scan-enable slew and a few antennas needed an ECO on the routed database.

Detailed route (R1)
-------------------

Run R1 started from C1's database with 8 threads. The router went from 10,052 violations after its first pass to 7 after the sixth and to 0 in the eighth, in 2,073 s (``[INFO DRT-0199]   Number of violations = 0.``). It left 1,044,498 um of wire and 113,052 vias. Layer jumpers at global route had cleared 21 nets, and the router's antenna check still named 17 nets (``[INFO ANT-0002] Found 17 net violations.``), each a long Metal5 run over the SRAMs, with cumulative ratios up to 555 against a limit of 200. The flow's own diode repair is left off, since it stopped with ``GRT-0229`` at global route.

At the first extraction the channel missed setup badly. The flow's stage check read a WNS of -2.341 ns at the slow corner with the kit's nominal RC, and the sign-off command's timing groups (``build/signoff/ch_timing1``, maximum RC) read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.2285 ns (at least 0), u_sample_fifo/read_pointer[1]$_DFFE_PN0N_/Q to u_sample_fifo/read_word[9]$_DFFE_PN0N_/D; 315 of 4966 endpoints miss, by 259.7 ns in all
   fail slew/func/slow_1p08V_125C: 2402 pins over; worst u_sample_fifo/g_entry[29].entry_word[7]$_DFF_PN0_/SCE 75.98 ns (at most 2.507)
   fail output_hold/shift/slow_1p08V_125C: -0.397 ns (at least 0), u_trace_ctrl/trigger_step[0]$_DFF_PN0_/Q to scan_out[3]; 108 of 111 endpoints miss

There were three causes.

- Global-route parasitics read about 25% less wire capacitance than the extraction. On the FIFO's read-select net ``u_sample_fifo/net1812`` the placer's estimate is 0.145 pF of wire and the extraction 0.184 pF. Repair at global route therefore met setup (+0.038 ns) with ``sg13g2_buf_1`` fanout buffers that cannot drive the real wires, and the FIFO read path took 10.3 ns.
- ``scan_en`` is held by case analysis in both modes' constraints, so the resizer never saw its 2,400 loads. The top's flow releases it before repair, and the channel's did not.
- The shift-mode output hold comes from the ADC-domain flops' late test clock (DR-10). In shift they count as clk_core registers, so the mean arrival against which the port budgets are taken moves about 0.4 ns later than the clk_core flops that launch the outputs.

ECO on the routed database (E1)
-------------------------------

``flow/scripts/route_eco.tcl`` runs as its own stage (``eco.done``) on the routed and filled database, which stays as ``5_3_fillcell.odb``. It extracts the routed wires with the kit's rules and scales the capacitance by 1.12, as the sign-off command does for its slow corner. Then it releases ``scan_en`` for ``repair_design``, and repairs setup with a margin of 0.05 ns and hold with a margin of 0.1 ns. It puts an ``sg13g2_antennanp`` beside each pin that the router's antenna report names, legalizes the new and resized cells with every other cell locked, and routes again. Before the ECO its extraction read the same slack as the sign-off command (``before slow setup -3.229 ns (TNS -259.688)``).

Three tries failed on the way, each read from the router's log:

- The first read no parasitics at all, because an extraction reaches timing only through a SPEF that is read back (``before slow setup 0.635 ns``, hold -0.426 ns). It was stopped before routing.
- The second cleared only the wires of the 921 nets on changed cells. The router then stopped on ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` in 30 untouched nets, each a path that starts on an extended point at an off-grid SRAM or port pin.
- The third also cleared the 1,484 nets with such points, and read 174,902 violations after its first pass, mostly shorts on Metal3 and min-area faults on Metal2 in wires that it had read back. It was stopped.

So the ECO clears every signal wire and routes the whole channel again on the updated guides. That took 14 passes, from 11,080 violations to 0, and about 55 minutes, single-threaded for the last passes on a few stubborn tiles.

.. list-table::
   :header-rows: 1

   * -
     - R1 (flow's extraction, nominal RC)
     - E1 (ECO's extraction, nominal RC)
   * - func setup WNS slow / fast (ns)
     - -2.341 / +2.636
     - +0.069 / +2.642
   * - func hold WNS slow / fast (ns)
     - +0.021 / +0.005
     - +0.143 / +0.059
   * - slew misses (sign-off command)
     - 2,402 pins
     - see the sign-off run
   * - antenna nets (router's check)
     - 17
     - 4
   * - DRC violations after routing
     - 0
     - 0
   * - cells, area, utilization
     - 13,534, 259,955 um2, 55.8%
     - 14,059, 265,292 um2, 56.9%
   * - wire, vias
     - 1,044,498 um, 113,052
     - 1,084,274 um, 117,796

The ECO added 429 buffers in the ``scan_en`` tree and 19 other nets (``RSZ-0038``), resized 194 cells for setup (``RSZ-0051``) and added 71 hold buffers and 25 diodes. Setup repair stopped at -0.508 ns on the scaled parasitics (``RSZ-0062``), in the readout's queue registers, and routing again recovered it. The four nets still over the antenna limit are new long wires of the second route, among them the FIFO write word and the read-select buffers.

What was not done: a second round of diodes, which costs another full route. The final database's own stage check reads -0.586 ns at the slow corner, on the same FIFO read path, against the ECO's +0.069 ns from its own extraction of the same wires. We have not found the cause of that difference. The sign-off run's figures are the ones that count.
