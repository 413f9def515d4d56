Top placement and the channel's tied-off pins (P3, P4)
======================================================

The first top placement (P3) met timing within the issue's bound (WNS -0.057 ns at the slow corner), but its functional place check reported unconstrained endpoints: the 48 top flops that captured ``csr_rdata[31:22]`` and ``row_pos[1:0]`` of each channel. The channel drives those pins with constants (its widest register has 22 bits, and a row beat starts at a multiple of 4), so its timing view has no arc to them.

``sacc_top`` no longer captures those bits. P4, on the same floorplan, has a clean functional place check and these figures:

.. code-block:: text

   cells 22126
   cell_area_um2 445203
   wns_slow_ns -0.032
   tns_slow_ns -0.069
   wns_fast_ns 1.769

The worst path runs from the row arbiter's channel select through the output multiplexer to ``row_data``, with about 2 ns in one long select net (``fanout3398``), because each channel's row buffer is placed near its partition and the output register near the ``row_`` pins at the centre.

.. code-block:: text

   Startpoint: u_row_arbiter/current[0]$_DFFE_PN0P_
   Endpoint: u_row_arbiter/row_data[39]$_DFFE_PN0P_
      4    0.46    1.18    0.66    1.87 ^ u_row_arbiter/fanout3399/X (sg13g2_buf_2)
      8    0.12    0.40    1.99    3.86 ^ u_row_arbiter/fanout3398/X (sg13g2_buf_2)
                                  -0.03   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - run
     - WNS slow (ns)
     - TNS slow (ns)
     - unconstrained endpoints (func)
   * - P3
     - -0.057
     - -0.069
     - 48
   * - P4
     - -0.032
     - -0.069
     - 0

What failed: the shift-mode place check of P4 reports 148 findings, all on the partitions' pins (``u_chanN/adc_clk`` unclocked, the ADC and scan pins of the partitions unconstrained). The top has only a functional timing view of the channel, so shift timing at the top cannot be judged from it yet. The global placer's routability estimate is high (``GPL-0042 Number of overflowed tiles: 75109 (67.43%)``), and the placer put some top logic into the 30 um channels between the partitions; both are to be judged at global routing, which has not been run.
