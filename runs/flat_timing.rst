Flat timing and hold by clock domain (F0 to F2, H1 to H5)
=========================================================

sacc_top holds four copies of the hardened channel (``u_chan0`` to ``u_chan3``), and sign-off times the top with the channel's Liberty views. A path inside a partition is then judged only in the channel's own run, against the channel's own port budgets, and a path from a top register into a partition register is judged at the view's pins. Two checks of ours time the real netlists instead, with the channel's netlist and parasitics in every instance.

How the checks work
-------------------

``make flat-timing`` writes each level's netlist from its ``6_final.odb`` (``openroad write_verilog``, fill and decap left out) into ``build/checks/flat_timing``, reads the top's and the channel's netlists into sta, and links ``sacc_top``, so that every ``sacc_channel`` instance takes the channel's netlist. The top's SPEF is read once, and the channel's SPEF once for each instance with ``read_spef -path u_chanN``. Each of func and shift is timed at the slow and the fast corner, one sta session per mode and corner, with 2 threads. The script prints setup and hold WNS, TNS and failing endpoints, the five worst endpoints of each, and the number of unconstrained endpoints. The worst path of each path group is written in full to ``build/checks/flat_timing/MODE_CORNER.rpt``. The check fails on negative slack, on a missing file, on a loaded net without parasitics, and on any sta error or a session over one hour.

``make hold-by-domain LEVEL=sacc_channel`` (or ``sacc_top``) loads a level the same way and gives, for each capturing clock, the worst hold slack and the number of endpoints with negative hold slack. The table is printed and written to ``build/checks/hold_by_domain/LEVEL.csv``, and the check fails on any negative slack or error. The top is timed flat, as by ``flat-timing``, and not with the channel's views.

Parasitics come from the flow. Its final report writes one ``6_final.spef`` from the kit's ``rcx_patterns.rules`` with OpenRCX. Those rules hold a single model, so there is no file per corner, and both corners read the same nominal extraction. Sign-off takes maximum RC at the slow corner and minimum RC at the fast one, so its wires are slower at the slow corner and faster at the fast one than ours. Where no SPEF lies beside the database, or an older one, ``timing_views.tcl`` extracts one from the routed database with the same rules. ``PARASITICS=estimated`` lets an unrouted database through with the placer's or global router's wire estimate. That setting is meant for development, and every such run prints ``ESTIMATED`` beside its SPEF.

Two settings made by the scripts matter for the figures:

- The SDC is read after the SPEF, as sign-off reads it, with ``::clock_tree_built`` set, because ``at_mean_arrival`` picks its reference register from the arrivals that it sees at that point.
- The top's SDC was written for the channel's view, which hides the channel's crossings between its ADC clock and clk_core. Flat, these crossings get the channel SDC's exception (``set_max_delay`` of one clk_core period with ``-ignore_clock_latency``, and no hold check) between every ``adc_clkN`` and clk_core. All 200 endpoints of paths between these clocks lie inside a partition (50 in each), so the exception covers no top-level path. Without it (F0), the func slow run read -5.50 ns in the ``adc_clk2`` group and -1.95 ns in the clk_core group, all on crossings inside the partitions timed against the clocks' common edge.

Runs
----

No routed top exists yet, so every top figure below comes from T4 (after the clock tree) with the placer's wire estimate. The routed channel is the first ``6_final.odb`` after C1. Each database was copied to ``build/checks/dev`` and named on the command line (``TOP_ODB``, ``CHANNEL_ODB`` or ``ODB``).

.. list-table::
   :header-rows: 1

   * - run
     - command
     - top database
     - channel database
   * - F0
     - one sta session at func slow, loaded as by ``flat-timing`` but without the crossing exceptions
     - T4, placement estimate
     - C1 at global route, global-route estimate
   * - F1
     - ``make flat-timing PARASITICS=estimated``
     - T4, placement estimate
     - C1 at global route, global-route estimate
   * - F2
     - ``make flat-timing PARASITICS=estimated``
     - T4, placement estimate
     - routed channel, the flow's ``6_final.spef``
   * - H1
     - ``make hold-by-domain LEVEL=sacc_channel PARASITICS=estimated``
     -
     - C1 at global route, global-route estimate
   * - H2
     - ``make hold-by-domain LEVEL=sacc_top PARASITICS=estimated``
     - T4, placement estimate
     - C1 at global route, global-route estimate
   * - H3
     - ``make hold-by-domain LEVEL=sacc_channel``
     -
     - routed channel, the flow's ``6_final.spef``
   * - H4
     - ``make hold-by-domain LEVEL=sacc_channel``
     -
     - routed channel without its SPEF, so extracted by the script
   * - H5
     - ``make hold-by-domain LEVEL=sacc_top PARASITICS=estimated``
     - T4, placement estimate
     - routed channel, the flow's ``6_final.spef``

Each flat session took about one minute at 2 threads (4 minutes for the four sessions of F1 or F2), and a channel session about 10 s. No run found an unconstrained endpoint, and every loaded net was annotated. H4's extracted SPEF has the same size as the flow's (17,230,900 bytes) and gave the same table as H3, which checks the script's own extraction.

Channel
-------

.. list-table::
   :header-rows: 1

   * - worst hold (ns), failing endpoints
     - H1 slow
     - H1 fast
     - H3 slow
     - H3 fast
     - flow's stage check of the routed channel, worst of all clocks, slow / fast
   * - func adc_clk
     - +0.252, 0
     - +0.059, 0
     - +0.228, 0
     - +0.057, 0
     -
   * - func clk_core
     - +0.066, 0
     - +0.043, 0
     - +0.021, 0
     - +0.012, 0
     - +0.021 / +0.005
   * - shift clk_core
     - -0.413, 108
     - -0.207, 108
     - -0.368, 108
     - -0.192, 108
     - +0.021 / +0.005

The routed channel misses hold in shift by 0.368 ns at the slow corner, while the flow's own check of the same database (``6_final_shift.rpt``) shows +0.021 ns. The cause is the order in which the SDC and the parasitics are read. The flow's stage checks read the SDC first, and ``at_mean_arrival`` then measures arrivals without wires. In shift the ADC-domain registers are clk_core sinks 1.14 ns later than the core registers (DR-10, from C1), so the mean lies between the two groups. With the parasitics loaded first, the reference becomes a late ADC-domain register, and outputs launched from core registers miss hold (H1, slow):

.. code-block:: text

                   0.052    0.001    1.851 ^ u_trace_ctrl/trigger_step[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                   0.144    0.002    2.245 v scan_out[3] (out)
                   0.072    0.016    2.608 ^ u_sample_fifo/u_read_pointer_sync/sync_out[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                    -0.413   slack (VIOLATED)

H3 on the routed channel takes the same reference register. C1's database in openroad, at one corner with the global-route estimate read before the SDC, gave -0.458 ns with that register too. Read the other way round, it picked ``u_binner/odd_value[0]`` and gave +0.083 ns, the flow's figure for C1. The 108 failing endpoints are outputs: 80 ``row_*``, 22 ``csr_rdata``, 3 ``scan_out``, and ``csr_ack``, ``chan_busy`` and ``chan_free``. The fix belongs to the shift clock tree (DR-10) or to the stage checks' reading order, not to these scripts.

The routed channel also misses setup at the slow corner in func (-2.341 ns, TNS -109.73 ns in the flow's ``6_final_func.rpt``). These checks do not judge the channel's setup alone, but F2 shows the same WNS in each partition, from ``u_sample_fifo/read_pointer[1]`` to ``u_sample_fifo/read_word[9]``.

Top, flat
---------

.. list-table::
   :header-rows: 1

   * - WNS / TNS (ns), failing endpoints
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - F1 setup
     - -0.101 / -0.640, 26
     - +1.748 / 0
     - +24.587 / 0
     - +27.456 / 0
   * - F1 hold
     - +0.066 / 0
     - -0.112 / -7.074, 161
     - -0.508 / -61.474, 205
     - -0.315 / -49.785, 222
   * - F2 setup
     - -2.341 / -438.854, 1092
     - +1.871 / 0
     - +24.795 / 0
     - +27.608 / 0
   * - F2 hold
     - +0.021 / 0
     - -0.001 / -0.001, 1
     - -0.320 / -24.466, 179
     - -0.178 / -21.119, 204

F2's setup figure is the routed channel's own miss, four times over (TNS -438.854 ns against 4 x -109.73 ns). In F1, all 26 setup misses are paths from the input ports ``row_ready``, ``synth_ack`` and ``spec_ready`` into top registers, which T4 showed at +0.088 ns with the channel's views. The hold misses are almost all at output ports (``reg_rdata``, ``spec_data``, ``scan_out``). Port delays count from the reference register that ``at_mean_arrival`` picks, and flat, the partitions' registers count towards the mean arrival. In F1's shift run at the slow corner, clk_core's reference register lies inside a partition (``u_chan2/u_lane_even/bank0_capture[2]``).

Two kinds of miss are seen only flat. In F1 at the fast corner, 12 endpoints inside the partitions miss hold by up to 18 ps, all on paths from a top register into a partition's south-port registers (for example ``u_csr/csr_wdata[14]`` to ``u_chan0/u_csr/request_data[14]``). With the routed channel (H5), hold in the ADC domains at the fast corner is 10 to 21 ps worse than in the channel alone (H3, +0.057 ns). The worst of these paths run between registers inside a partition, and their launch and capture clocks part at the partition's clock mux. That mux is now driven through the top's wire on ``adcN_clk`` (0.234 pF on ``adc3_clk`` in T4's estimate) instead of the channel SDC's driving cell. Its late output slew rises from 0.097 to 0.180 ns, and the reconvergence credit falls from 0.055 to 0.034 ns. The mux output on the launch and capture clock of the worst ``adc_clk3`` path in F2 (``func_fast.rpt``), then of the worst adc_clk path in H3:

.. code-block:: text

     2    0.065    0.095    0.181    0.321 ^ u_chan3/u_adc_clock_mux/u_cell/X (sg13g2_mux2_2)
     2    0.065    0.180    0.201    0.355 ^ u_chan3/u_adc_clock_mux/u_cell/X (sg13g2_mux2_2)
                           -0.034    1.122   clock reconvergence pessimism
                                     0.036   slack (MET)

     2    0.065    0.093    0.178    0.313 ^ u_adc_clock_mux/u_cell/X (sg13g2_mux2_2)
     2    0.065    0.097    0.197    0.346 ^ u_adc_clock_mux/u_cell/X (sg13g2_mux2_2)
                           -0.055    1.060   clock reconvergence pessimism
                                     0.057   slack (MET)


.. list-table::
   :header-rows: 1

   * - H5, worst hold (ns), failing endpoints
     - slow
     - fast
   * - func adc_clk0 / 1 / 2 / 3
     - +0.228 each, 0
     - +0.041 / +0.047 / +0.040 / +0.036, 0
   * - func cfg_clk
     - +0.433, 0
     - +0.149, 0
   * - func clk_core
     - +0.021, 0
     - -0.001, 1
   * - shift clk_core
     - -0.320, 179
     - -0.178, 204

Tests
-----

``make test-checks`` now also runs ``test-flat-timing`` and ``test-hold-by-domain`` on a small top with two ``sacc_channel`` instances (``tests/cases/checks/flat_top.v`` and ``flat_channel.v``, with hand-written SPEF). At a clk_core period of 1.0 ns, ``flat_timing.tcl`` fails with ``FAIL func slow setup WNS -0.381 ns``, and its worst paths lie inside ``u_chan0`` and ``u_chan1``. With the partition's SPEF missing, it stops with ``missing file``. ``hold_by_domain.tcl`` fails on the case whose ADC capture register is clocked through three delay cells, with ``FAIL func slow adc_clk hold -1.687 ns at 2 endpoints``, while clk_core keeps +0.234 ns. These and the earlier cases all passed.

Not run
-------

- Flat timing of a routed top. All top figures use T4 with the placer's estimate, and T4 was built against the placed channel's views, whose partitions have no insertion delay of their own.
- The typical corner, and maximum or minimum RC. Both corners use the nominal extraction.
- A comparison with sign-off's own figures for either level.
- In sta, ``at_mean_arrival`` counts the SRAMs' clock pins towards the mean arrival, whereas in openroad it leaves them out. With about 2,400 register clock pins in the channel and several times that at the top, this moves the mean very little, but the chosen register can differ from sign-off's.
