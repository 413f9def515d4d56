ECO rehearsal
=============

This is a rehearsal of the metal-only ECO flow on release 1.2's routed top, and not a change of the block. Release 1.2 keeps ``BLOCK_ID`` 0x5ACC0001 and has no ``sweep_seen`` flag. The patched RTL and testbench exist only in ``eco/rehearsal/`` and in the copy of the repository that ``make eco-rehearsal`` builds, and the rehearsal's layout is never handed off.

The rehearsal takes one functional change, of the size that a metal fix would carry, from the RTL through synthesis and a change list of spares to a full sign-off of the changed layout. It changes two registers of ``top_csr``:

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - register
     - bits
     - release 1.2
     - rehearsal
   * - ``BLOCK_ID`` (0x00)
     - 7:0
     - revision 0x01 (0x5ACC0001)
     - revision 0x02 (0x5ACC0002)
   * - ``SEQ_CONTROL`` (0x01)
     - 3
     - reads 0
     - ``sweep_seen``: 1 from the cycle after ``sweep_active`` is first high, until the core reset

Bit 2 of ``SEQ_CONTROL`` still reads 0, and a write does not reach bit 3.

Patches and bench
-----------------

``eco/rehearsal/rtl.patch`` sets ``REVISION`` to 8'h02 and adds the flag to the sequencer controls, whose registers reset on the core reset:

.. code-block:: systemverilog

   sweep_seen <= sweep_seen || sweep_active;
   ...
   REG_SEQ_CONTROL: top_read_value = {28'd0, sweep_seen, 1'b0, seq_continuous, sweep_active};

``eco/rehearsal/tb.patch`` expects 0x5ACC0002 at all five reads of ``BLOCK_ID``. In ``test_resets`` it reads bit 3 as 1 once the first sweep has run through the ADC reset and the cfg reset, and as 0 right after the core reset. Bit 3 after power-up is covered by ``test_registers``, which reads the whole of ``SEQ_CONTROL`` as 0 after its power-up. The patched bench passed on the patched RTL (20 of 20 runs) before any layout work, and its new checks failed on two bad RTL patches, each tried in a copy:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - RTL
     - first error, in both seeds of ``test_resets``
   * - ``REVISION`` 8'h02 alone, no flag
     - ``register 0001 reads 00000003, expected 00000008 under mask 00000008``
   * - the flag without its reset
     - ``register 0001 reads 00000008, expected 00000000 under mask 00000008``

A first version of the bench patch also read bit 3 right after the power-up of ``test_resets``. That one read made ``+test=resets +seed=1`` fail, and it fails the same way on release 1.2's own RTL with the locked bench and that read alone:

.. code-block:: text

   BENCH ERROR 36.906 us: channel 1 step 1: row matches no trace alignment (best hypothesis agrees up to position 358)

The read moves the run's random ADC reset to another point of the trace, where the bench's alignment hypotheses (or the channel) fail. We did not trace it further, and left the read out.

Derivation
----------

The patched RTL was synthesized with the top's own flow settings (``make eco-rehearsal-synth`` in the copy), and ``eco/rehearsal/cones.py`` compared the registers of ``top_csr`` in the base and patched netlists. ABC numbers the gates afresh in every run, so the script compares each register's support (the registers, tie cells and module inputs that reach its D pin) and not its gates:

.. code-block:: text

   changed register access_rdata[0]$_DFFE_PP_: support gains tie g_revision[0].u_low, loses tie g_revision[0].u_high
   changed register access_rdata[1]$_DFFE_PP_: support gains tie g_revision[1].u_high, loses tie g_revision[1].u_low
   changed register access_rdata[3]$_DFFE_PP_: support gains register sweep_seen$_DFF_PN0_, loses nothing
   new register sweep_seen$_DFF_PN0_: support input sweep_active, register sweep_seen$_DFF_PN0_
   422 registers in the base, 423 patched, 4 changed

In the patched netlist the flag's next state is a nand2b of ``sweep_active`` and the inverted flag, and bit 3 gains the term ``nor2(inv(sweep_seen), _0934_)``, where ``_0934_`` is the inverted select of ``SEQ_CONTROL``. Bit 1 reads ``seq_continuous`` through the same form in the base (the nor2 ``_1457_`` with the inverted select ``_0925_``). In both netlists ``top_hit`` is applied only after a bit's terms are combined, in the gate that chooses top or channel data. In the base, the top registers' bit 3 (X below) is the nand4 ``u_csr/_1439_``, whose terms include revision bit 3, and it feeds pin B2 of the a22oi ``u_csr/_1440_`` that makes that choice. The patch is therefore X | (select & ``sweep_seen``) on that pin, and ``sweep_seen`` | ``sweep_active`` into the flop.

Change list
-----------

``eco/rehearsal/sacc_top.tcl`` finds every pin by query in the routed database, from the instance names that synthesis gave and the layout kept. It walks from the register ``u_csr/access_rdata[3]`` through the o21ai ``_1442_`` and the a22oi ``_1440_`` to the nand4 ``_1439_`` and checks that one of its terms reads revision bit 3. It takes the inverted select from bit 1's read gate ``_1457_`` (driven by the nand2 ``_1111_``, with ``seq_continuous`` through the inverter ``_1456_``) and ``sweep_active`` from the ``SEQ_STATUS`` gate ``_1383_``. Each cell's type and each connection is checked on the way, past any buffer that layout put in, and any difference stops the ECO with an error. The list then takes the unused cluster nearest to ``_1440_``, and the nearest clk_core leaf buffer and core-reset buffer that drive fewer than 8 pins, and checks that ``sweep_active`` and the select have a free load. No coordinate is written in it.

.. code-block:: text

   [INFO FLW-1161] rehearsal: cluster spare_c14, 192.8 um from u_csr/_1440_
   [INFO FLW-1162] rehearsal: clk_core leaf buffer clkbuf_leaf_29_clock_local_tap0_net, 7 pins, 97.7 um from spare_c14_dff_0
   [INFO FLW-1162] rehearsal: core-reset buffer fanout3292, 4 pins, 52.7 um from spare_c14_dff_0

Five spares of cluster c14 carry the patch:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - cell
     - kind
     - pins after the ECO
   * - ``spare_c14_dff_0``
     - ``sg13g2_sdfrbpq_1``
     - D ``u_csr/sweep_seen_next``, Q ``u_csr/sweep_seen``, CLK ``clknet_leaf_29_clock_local_tap0_net``, RESET_B ``net3291``; SCD and SCE stay on ``spare_c14_low_0``
   * - ``spare_c14_mux2_0``
     - ``sg13g2_mux2_1``
     - A0 ``u_csr/sweep_seen``, A1 ``spare_c14_high_0`` (the cluster's tie-high), S ``sweep_active``, X ``u_csr/sweep_seen_next``
   * - ``spare_c14_inv_0``
     - ``sg13g2_inv_1``
     - A ``u_csr/sweep_seen``, Y ``u_csr/sweep_seen_n``
   * - ``spare_c14_inv_1``
     - ``sg13g2_inv_1``
     - A ``u_csr/_0439_`` (X), Y ``u_csr/top_read_value_3_n``
   * - ``spare_c14_oai21_0``
     - ``sg13g2_o21ai_1``
     - A1 ``u_csr/_0925_`` (the inverted select), A2 ``u_csr/sweep_seen_n``, B1 ``u_csr/top_read_value_3_n``, Y ``u_csr/top_read_value_3``

The o21ai gives !((select_n | !sweep_seen) & !X), which is X | (select & ``sweep_seen``), and ``u_csr/_1440_/B2`` moves from ``u_csr/_0439_`` to ``u_csr/top_read_value_3``. The revision field moves one pin a bit: ``u_csr/_1469_/B1`` (an a221oi) from ``u_csr/revision[0]`` of ``g_revision[0].u_high`` to ``u_csr/revision_low[0]``, and ``u_csr/_1459_/A2`` (an a22oi) from ``u_csr/revision[1]`` of ``g_revision[1].u_low`` to ``u_csr/revision_high[1]``. The ECO flow lifts the dont_touch marks of the spares, their tie nets and the revision nets for the edits, and sets them again. The flop's Q net is named after the RTL's register, so that ``equiv`` and ``rtl`` can pair it by name.

The list can put the cluster's delay cell between the mux and the flop (``delay_flag_input``). It was not needed: hold on the flop's D is +0.245 ns at the fast corner, from the flop's own Q through the mux.

Commands
--------

.. code-block:: text

   make eco-rehearsal

was run in the checkout at commit 17563b1, whose working tree also held uncommitted edits to ``README.md``, ``doc/integration.rst``, ``doc/verification.rst`` and ``signoff/sacc_top.eco_rehearsal.toml`` and the untracked ``eco/rehearsal/`` and ``runs/eco_null.rst`` (``build/rehearsal/source.txt``). ECO_CORES and SIGNOFF_CORES were 4. The target copies the checkout's tracked and untracked files into ``build/rehearsal/tree`` and applies both patches there. The copy's build folder links the build's routed top (``6_final.odb`` and ``6_final.sdc``), the channel's views and GDS, and the channel's sign-off folder, and only reads them. In the copy the target then runs

.. code-block:: text

   signoff run signoff/sacc_top.toml --only design,bench -j 4 --out build/signoff/bench_rehearsal
   make eco-top ECO=rehearsal ECO_CORES=4
   make eco-rehearsal-synth NUM_CORES=4
   python3 eco/rehearsal/cones.py <base 1_2_yosys.v> <eco_rehearsal 1_2_yosys.v> --depth 2
   signoff run signoff/sacc_top.toml -D eco=rehearsal -D flow_variant=eco_rehearsal -j 4 --out build/signoff/eco_rehearsal

and last ``signoff lock`` in the checkout itself. ``make eco-top`` empties its variant folder first, so the patched netlist is synthesized into ``eco_rehearsal`` after the ECO. ``files.synth`` names the base folder, so in the copy ``base/1_2_yosys.v`` is a link to the variant's netlist. The whole target took 48 minutes 43 seconds: 33 s for the copy and the bench, 15 minutes 12 seconds for ``make eco-top`` (11 minutes 41 seconds of detailed route), 17 s of synthesis and 32 minutes of sign-off.

Results
-------

The ECO route and its check:

.. code-block:: text

   [INFO FLW-1139] 19 nets routed again: u_csr/revision\[0\], u_csr/revision_low\[0\], ...
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1141] 185 non-default-rule nets kept, 0 of them moved by the router
   cells: 115131 at the start, 115131 after the ECO
   PASS 0 cells added
   PASS 0 cells removed
   PASS 0 cells resized
   PASS 0 cells moved
   PASS 0 router violations
   PASS every net routed
   PASS 0 antenna nets

Of the 19 nets, 14 carry the patch and five are the cluster's tie nets, which lost pins (``spare_c14_high_0`` also takes the mux's A1). No spare diode was needed.

``[frozen]`` keeps the base layers, placement, pins, pin order, outline, ports and clock tree of the build's ``6_final.odb``. The clock tree's item excepts ``spare_c14_dff_0``, which joins a clk_core leaf. A first run of the target in a scratch copy failed that item on exactly this flop (``clock_tree: 1 changes: spare_c14_dff_0 (was on spare_c14_tielo_0.L_LO, is on clkbuf_leaf_29_clock_local_tap0_net.X)``), before the exception was written.

=====================  ======
``[frozen]`` figure    value
=====================  ======
cells_added            0
cells_removed          0
cells_resized          0
cells_moved            0
nets_rerouted          19
=====================  ======

The sign-off of the rehearsal:

.. code-block:: text

   SIGNOFF FAIL sacc_top (not signed off): 29 passed; failed: levels, goals; not applicable: lock, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - checks
     - verdict
     - note
   * - design, bench (20 runs), gatesim (24), coverage, mutants
     - pass
     - the patched bench on the patched RTL, on the patched synthesis and on the ECO's netlist
   * - rtl, equiv
     - pass
     - the ECO's netlist against the patched RTL and against the patched synthesis, with ``scan_en`` at 0
   * - frozen
     - pass
     - 8 of 8 items, one exception in ``clock_tree``
   * - slack, corners, parasitics, clocks
     - pass
     - func at slow, typical and fast, shift at slow with maximum RC and fast with minimum RC
   * - electrical, sdc, constrained, exceptions
     - pass
     - the leaf and the reset buffer drive 8 and 5 pins
   * - structure, crossings, size
     - pass
     -
   * - placement, macros, grid, routing, antenna
     - pass
     -
   * - drc, lvs
     - pass
     - the release deck; the channel and the SRAM as black boxes
   * - ir, power
     - pass
     -
   * - record
     - pass
     - within 2% of ``runs/signoff.csv`` (release 1.2's top)
   * - levels
     - fail
     - ``build/signoff/sacc_channel/report.json says PASS, but changed since: rtl/top_csr.sv``
   * - goals
     - fail
     - ``power_mw: 131.58 (at most 131.5)``
   * - lock
     - N/A
     - no lock folder beside the copy, so nothing was compared

There is no lock beside the copy, since its testbench and RTL are patched, and the sign-off command reports that as not applicable rather than as a failure. The checkout itself, at the same commit, passed its lock check in the same target:

.. code-block:: text

   pass files: 0 of 16 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

``levels`` fails because the channel's own run is tested where it stands, by the top's bench on the top's RTL, so its report names ``rtl/top_csr.sv`` among its inputs, and the rehearsal changes that file. Only a run of the channel's sign-off in the copy, with the patched RTL and bench, would clear it; the channel's layout is not touched. ``goals`` fails on power, as the release's own top does (run TR13, 131.568 mW against 131.5 mW, in the run record Spare cells at both levels). The rehearsal adds 0.008 mW to it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (TR13)
     - rehearsal
   * - power, typical (mW)
     - 131.568
     - 131.575
   * - clock power (mW)
     - 12.338
     - 12.341
   * - setup slack, worst (ns)
     - +0.642
     - +0.647
   * - hold slack, worst (ns)
     - +0.0003
     - +0.0003
   * - ``access_rdata[3]`` setup, slow (ns)
     - +2.680
     - +2.693
   * - ``spare_c14_dff_0/D`` hold, fast (ns)
     -
     - +0.245
   * - cell area (um2)
     - 505,862
     - 505,862
   * - wire length (um)
     - 2,579,173
     - 2,579,932
   * - vias
     - 208,643
     - 208,667
   * - timed endpoints
     - 24,111
     - 24,114
   * - cells in files.synth
     - 18,684
     - 18,543

The worst setup path (``synth_ack`` to ``u_sequencer/completed_sweeps[15]``) and the worst hold path (a scan-data pin of the corner turn) are the release's, and neither passes through a cell of the patch. The patched synthesis has 141 cells fewer than the base, since ABC maps the whole top again. That count is the ``size`` check's alone; the layout keeps every cell of the base.

What was not run
----------------

- The channel's sign-off was not run in the copy, so ``levels`` stays failed.
- The full DRC deck (``-D decks=full``) and the kit's stricter antenna deck were not run on the rehearsal's GDS.
- The delay cell on the flop's D and the spare diodes were not exercised, since neither was needed.
- ``make eco-rehearsal`` ends with make's error status, because the sign-off's verdict is FAIL.
