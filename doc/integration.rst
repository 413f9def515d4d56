Mbabane-SACC integration notes
==============================

Mbabane-SACC is delivered as one hard macro, ``sacc_top``, 3,600 by 1,800 um, with the four channel partitions already placed inside it. It has one supply pair (``VDD``, ``VSS``) on TopMetal2, four asynchronous ADC interfaces on its north edge, the DMA and fitting-engine streams on its south edge, and the register port and synthesizer controls on its west edge. Ports, registers, protocols and resets are specified in Mbabane-SACC interface. How the block works inside is described in Mbabane-SACC design plan.

Placement
---------

The block is placed in R0 so that its north edge faces the four ADC interfaces, its west edge the housekeeping processor and the synthesizer controller, and its south edge the DMA engines and the fitting engine. ``clk_core`` enters within 30 um of the southwest corner, so the chip clock pad should be near that corner. The LEF delivered with the block gives the outline and every pin position.

The outline was fixed at the RTL freeze. The figures below are those of release 1.1, with the channel of run R10 and the top of run TR10, and the pins and straps are as ``make pin-summary`` reads them from TR10's hand-off LEF:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - the specification
     - as built
   * - block outline
     - at most 6,480,000 um2 (3,600 x 1,800 um, 2:1)
     - 3,600 x 1,800 um, 6,480,000 um2 (sign-off goal passed)
   * - partition outline
     - at most 1,028,280 um2 (820 x 1,254 um)
     - 820 x 1,254 um, 1,028,280 um2, four in a row 20 um below the north edge at a pitch of 849.6 um
   * - north edge pins
     - the four ADC interfaces
     - 128 on Metal2, 32 above each partition: ``adcN_rst_n``, ``adcN_data[27:0]``, ``adcN_ovr[1:0]``, ``adcN_clk``, from x = 361 um (channel 0) to x = 3,030 um (channel 3)
   * - south edge pins
     - the DMA streams, the fitting engine and test
     - 325 on Metal2: ``scan_in`` and ``scan_out`` from x = 187 to 2,718 um, below the partitions whose chains they serve (east of x = 1,827 um in the 30 um gaps between the corner-turn SRAMs), ``test_mode`` and ``scan_en`` at x = 1,369 um, ``row_*`` from x = 1,420 to 1,541 um, ``spec_*`` from 1,562 to 1,683 um and ``tile_*`` from 1,685 to 1,806 um, west of the SRAM row
   * - west edge pins
     - clocks, resets, register port, synthesizer controls
     - 97 on Metal3 from y = 20.2 um (``clk_core``) to 307.9 um: ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``reg_*`` and ``synth_*``
   * - supply
     - chip power on TopMetal2
     - 36 ``VDD`` and 36 ``VSS`` straps on TopMetal2, 4 um wide at a 50 um pitch each, east to west from x = 15.36 to 3,584.64 um, ``VSS`` centres from y = 34.75 um and ``VDD`` centres 6 um above them

The block routes signals on Metal1 to TopMetal1 everywhere inside its outline and carries its power straps on TopMetal2, so no chip-level signal may cross it. Channel N's ADC pins sit on the north edge directly above partition N, from channel 0 at the west end to channel 3 at the east end.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 18 36

   * - interface
     - edge
     - clock
     - outside delay
     - notes
   * - ``adcN_*`` (N = 0..3)
     - north
     - ``adcN_clk``
     - window at the pins
     - route each ADC's clock and data together, see the data sheet below
   * - ``row_*`` (write DMA)
     - south
     - clk_core
     - 4.3 ns
     - near the centre of the edge
   * - ``tile_*`` (read DMA)
     - south
     - clk_core
     - 4.3 ns
     - east of the ``row_*`` pins
   * - ``spec_*`` (fitting engine)
     - south
     - clk_core
     - 3.9 ns
     - beside the ``tile_*`` pins
   * - ``synth_*``
     - west
     - clk_core
     - 4.8 ns
     - the controller is across the die
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - west
     - cfg_clk
     - 10 ns of 20 ns
     - four-phase handshake
   * - ``clk_core``, ``core_rst_n``
     - west
     -
     -
     - at the southwest corner
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - clk_core
     -
     - scan ports below the partition whose chains they serve

The outside delays are the time that the chip's own logic and wiring may use at each pin, counted from the mean clk_core (or cfg_clk) arrival at the block's port registers. The block's clk_core insertion delay is therefore part of the chip's clock balancing. It is planned at about 4.1 ns and may be up to 5.1 ns, and the measured value is in the table of boundary figures below.

The LEF abstract of the block carries no antenna figures. Every input is buffered near its pin, and a chip-level net long enough to break the kit's antenna ratio needs its own diode.

Hand-off views
--------------

``make handoff`` builds every view of both levels into ``build/handoff/LEVEL`` from the databases that ``make signoff`` left, with a ``MANIFEST`` that gives each file's size, its SHA-256 checksum, the commit and the file it came from. The views of release 1.3 come from the release build (runs R17 and TR20, ``runs/release_1_3.rst``), and their manifests, which name commit 3036187, the clone's commit when the views were written, are kept in ``runs/handoff_1_3/`` so that a rebuild can be compared with them view by view. They were first written at commit 374490d with the flow's ``6_final.v`` as the netlist, which has no antenna diodes and no supply pins. The second writing changed the netlists alone. The LEF of each level is the same, byte for byte, as release 1.2's and release 1.1's, so chip integration sees the same macro. Release 1.3 changes the RTL of both levels (the reset-domain and row-stream repairs) and no port, and adds antenna diodes at the partitions' edges inside the top. Release 1.2's views came from the release build of commit 69856cd (runs R14 and TR14, ``runs/release_1_2.rst``, manifests in ``runs/handoff_1_2/``), and release 1.1's from commit 0893241 (runs R11 and TR12). The figures elsewhere in these notes were measured on release 1.1 (runs R10 and TR10) unless they name a run of a later release. Release 1.3's own figures are in the README.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - view
     - for
     - from
     - checked against
   * - routed database (``LEVEL.odb``)
     - ECOs and any further work in OpenROAD
     - ``6_final.odb`` of the flow's final stage
     - the sign-off run of the level, which reads this database
   * - GDS (``LEVEL.gds``)
     - the chip's tape-out merge; the top's GDS holds the four partitions
     - ``6_final.gds``, written by KLayout from the routed database
     - the sign-off command's DRC and LVS of the level
   * - LEF (``sacc_top.lef``, ``sacc_channel.lef``)
     - chip floorplanning and routing: outline, signal pins, supply pins and obstructions on every layer up to TopMetal1
     - ``write_abstract_lef`` of the routed database; the channel's LEF blocks every layer over its whole outline
     - ``make pin-summary`` (pins by edge and layer, straps), and the top's own build, which places the channel from its LEF
   * - Liberty, ``func`` (``LEVEL_CORNER.lib``)
     - chip timing in functional mode at the slow, typical and fast corners
     - ``write_timing_model`` of the routed database in a session of its own for each mode and corner, with the level's sign-off extraction of that corner
     - ``make view-figures`` against the sign-off figures: the ADC pins' setup and hold, and the clock insertion against ``make clock-tree``
   * - Liberty, ``shift`` (``LEVEL_shift_CORNER.lib``)
     - chip timing in scan shift: the ADC-domain and cfg_clk pins on ``clk_core``
     - the same, with the shift constraints; the top's shift views with the channel's shift views
     - the top's sign-off in shift, which reads the channel's shift views
   * - netlist (``LEVEL.v``)
     - gate-level simulation and chip timing; scan stitched
     - ``write_verilog`` of the routed database, without the fill and decap cells
     - the netlist of the sign-off command's gate-level simulation (every bench run from four start states), byte for byte; ``make scan-shift``, which reads the flow's ``6_final.v``
   * - netlist with supply pins (``LEVEL.pg.v``)
     - chip-level LVS
     - ``write_verilog -include_pwr_gnd`` of the routed database, without the fill and decap cells
     - the netlist that the sign-off command's LVS compared, byte for byte
   * - SPEF (``LEVEL_CORNER.spef``)
     - chip-level timing with the block's own parasitics
     - the level's sign-off extraction at each corner: slow with maximum RC, fast with minimum RC
     - the sign-off timing of the level, which reads the same files, and ``make flat-timing``
   * - SDC (``LEVEL.func.sdc``, ``LEVEL.shift.sdc``)
     - the constraints under which the block was signed off
     - ``constraints/``
     - the sign-off command's SDC checks in both modes

The Liberty model is written from an SDC without the clock port's driving cell, so that the cell's delay is not counted into every arc a second time. It leaves out the clock uncertainty (0.26 ns for setup, 0.05 ns for hold), which the chip's own timing adds. The SRAM timing inside the views rests on the kit's SRAM Liberty.

A ``shift`` model is needed because the clock muxes change the picture. In ``shift`` the ADC and cfg_clk registers are clocked from ``clk_core``, so the ``adcN_data`` and scan pins of the ADC-domain chains are timed against ``clk_core`` there, and ``adcN_clk`` has no arc. The functional model cannot show this. The channel's own views come in the same two modes, and the top's flow and its sign-off read the ``shift`` ones in shift.

Spare cells and metal-only ECOs
-------------------------------

From release 1.2 on, the base layers of both levels carry spare cells, so that a fix found after the base masks are made can be made in the metal layers alone. Each partition has 8 clusters and the top 16, every cluster the same 21 cells: two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a buffer, a delay cell, two reset flops with scan, two antenna diodes, four tie-low cells and one tie-high cell. Their inputs are tied, their outputs open, and the diodes unconnected. All of them are named ``spare_cNN_KIND_N`` and are placed FIXED (Mbabane-SACC design plan, ECO readiness, for where the clusters stand and how far each kind is from the logic). ``make spare-cells LEVEL=...`` lists them by kind, how many are still unused, and for each cluster the nearest clock leaf and core-reset buffer with a free load.

Bits 7:0 of ``BLOCK_ID`` are the revision, 0x01 in release 1.2. Each bit is wired to one of a tie-high and a tie-low cell of its own beside the register read logic, so a revision change moves one short wire a bit.

A metal-only change is made and judged as follows:

#. Patch the RTL and, where the change is visible, the testbench in ``eco/NAME/`` as unified diffs, which make applies to a copy of the repository. Synthesize the patched RTL, find the changed cones against the release's synthesis, and map them by hand onto unused spares near the logic that they join.
#. Write the change list ``eco/NAME/sacc_top.tcl`` (or ``sacc_channel.tcl``) with ``eco_connect CELL PIN NET``, ``eco_disconnect CELL PIN`` and ``eco_create_net NET``. A spare flop takes its clock from a leaf buffer that drives fewer than 8 pins and its reset from a core-reset buffer that does, because the kit's fanout limit of 8 holds on every net. An antenna on a rerouted net is mended by a spare diode, never by a new one.
#. Run ``make eco-top ECO=NAME``. It reroutes only the touched nets on the release's routed database and writes the flow variant ``eco_NAME``, and it stops on any cell added, removed, resized or moved, any router violation, any unrouted net and any antenna.
#. Sign off with ``signoff run signoff/sacc_top.toml -D eco=NAME -D flow_variant=eco_NAME``, with a ``signoff/sacc_top.eco_NAME.toml`` that holds the ``[frozen]`` table against the release's routed database (at least ``base_layers``, ``placement``, ``pins``, ``pin_order`` and ``outline``). Only metal and via layers may then differ from the release, and the macro's LEF and pins stay the same.

A change inside a partition is made on the channel in the same way (``make eco-channel``). The top then takes the channel's new GDS and timing views and is signed off again, with no change of its own layout. Note that one channel macro is placed four times, so a channel ECO changes all four.

The flow was run with a null change on both levels of release 1.1 and release 1.2 (a tied input moved to another tie cell), and rehearsed on release 1.2's top with a revision change and a small register patch of one spare flop and four spare gates (run records Metal-only ECO flow and the null ECO, and ECO rehearsal). The rehearsal is not part of the block.

Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - clock
     - frequency
     - relation
     - inside the block
   * - ``clk_core``
     - 115 MHz
     - from the chip clock pad, the test clock in ``shift`` at 20 MHz
     - insertion at most 5.1 ns, skew at most 0.8 ns
   * - ``adcN_clk``
     - 80 MHz
     - forwarded by ADC N, asynchronous to every other clock
     - insertion at most 2.7 ns, skew at most 0.5 ns
   * - ``cfg_clk``
     - 50 MHz
     - from the housekeeping processor, asynchronous
     - local tree for the register port

Every crossing between these clocks is inside the block, so the chip needs no timing relation between them.

Each clock domain has its own active-low reset pin (``core_rst_n``, ``cfg_rst_n``, ``adc0_rst_n`` to ``adc3_rst_n``). A reset is taken asynchronously and released through the block's own synchronizers, so the chip's reset controller can drive the pins from any clock. Any low pulse is a reset, so the nets must be free of glitches. The minimum length of each reset and what each side of the block sees during it are specified in Mbabane-SACC interface, Resets. An ADC reset affects only its own channel, and the other channels and the sequencer carry on.

Test mode
---------

``test_mode`` is static. It is 0 in functional operation and 1 throughout a scan test. With it at 1, clk_core clocks every flop of the block through muxes at the ADC and cfg_clk roots, so the ``adcN_clk`` and ``cfg_clk`` pins are ignored. Every reset synchronizer then passes its pin straight through, and the tester must hold all reset pins high. ``scan_en`` selects shift. The ``shift`` constraints time every path at 20 MHz on ``clk_core``, so capture cycles may run at that rate too.

The block has 34 scan chains, each of one clock domain and at most 500 flops (planned at 450).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - scan ports
     - chains of
     - clock domain
   * - 6N to 6N+2
     - ``u_chanN``
     - ``adcN_clk``
   * - 6N+3 to 6N+5
     - ``u_chanN``
     - clk_core
   * - 24 to 32
     - the top
     - clk_core
   * - 33
     - the top
     - cfg_clk

The SRAMs have no BIST connection, and their BIST inputs are tied off inside the block. Memory test uses functional access. A tile written through ``tile_*`` and read back through ``spec_*`` covers the corner-turn SRAMs, and ADC data with known rows covers the channel SRAMs.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.20 V typical (1.08 to 1.32 V over the corners). The SRAMs' array supply is joined to ``VDD`` inside the block. The supply pins are TopMetal2 straps running east to west across the whole outline, and the chip's power grid joins them on TopMetal2 at the block's east and west edges. Width, pitch and positions of the straps are in the LEF.

The kit's TM2.bR rule applies at the boundary as well as inside. A TopMetal2 line wider than 5 um keeps 5 um from any neighbour that runs beside it for more than 50 um, so the chip's straps and rings next to the block's straps must keep that spacing.

The block is signed off for a static IR drop of 3% a rail from its TopMetal2 pins to any cell, split into 1.5% at the top level and 1.5% inside each partition. The drop in the chip's own grid up to those pins comes on top. The block draws about 150 mW (estimate), about 125 mA at 1.20 V, and the measured power is in the table below.

ADC port data sheet
-------------------

Each channel's ADC port is ``adcN_clk``, ``adcN_data[27:0]`` and ``adcN_ovr[1:0]``, with the two samples of a word and their overrange flags as specified in Mbabane-SACC interface, Ports of sacc_top. Data is sampled on the rising edge of ``adcN_clk`` by capture flops in the channel's north band, below a port buffer at each pin.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - specified at the block pins
     - value
   * - clock period
     - 12.5 ns (80 MHz)
   * - data valid before each rising edge
     - 4.5 ns
   * - data valid after each rising edge
     - 1.0 ns
   * - input delay against the clock at the pin
     - 8.0 ns max, 1.0 ns min
   * - corners
     - slow (1.08 V, 125 C) and fast (1.32 V, -40 C), 5% derate, setup uncertainty 0.26 ns, hold uncertainty 50 ps

The figures below are taken from the sign-off timing of the top of run TR10 (with the channel's views of run R10 timed with its sign-off extraction), with setup and hold at the pins derived from the slack against the window (setup needed = 4.5 ns - setup slack, hold needed = 1.0 ns - hold slack). The slack includes the 0.26 ns setup and 0.05 ns hold uncertainty. The clock figures come from ``make clock-tree`` flat through the partitions' netlists with the sign-off parasitics, so they cover every ADC-domain register and not the capture flops alone. The planned column is an estimate from the design plan, with 0.7 ns of clock insertion to the capture flops and 0.1 ns of data path.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - as built, worst of the four channels
     - planned
     - slow corner
     - fast corner
   * - setup needed at the pins (data valid before the edge)
     - 0.05 ns
     - 0.61 ns
     - 0.34 ns
   * - hold needed at the pins (data valid after the edge)
     - 0.47 ns
     - 0.52 ns
     - 0.31 ns
   * - setup slack against the window
     - 4.45 ns
     - 3.887 ns
     - 4.157 ns
   * - hold slack against the window
     - 0.53 ns
     - 0.478 ns
     - 0.689 ns
   * - clock insertion to the ADC-domain registers, min and max
     - 0.7 ns
     - 1.498 to 1.657 ns
     - 0.593 to 0.673 ns
   * - spread of those arrivals
     -
     - 0.155 ns
     - 0.079 ns
   * - hold cells on the ADC inputs
     - none
     - one at each of a channel's 30 inputs, inside the channel
     - the same cells
   * - input capacitance, data and overrange pins
     -
     - 2.1 fF (one sg13g2_buf_1 input, wire not counted)
     - 2.4 fF (the same)
   * - input capacitance, ``adcN_clk``
     -
     - 3.5 fF (one sg13g2_buf_4 input, wire not counted)
     - 4.0 fF (the same)

At the ADC pins the top's hand-off Liberty of run TR10 asks 0.353 ns of setup and 0.427 ns of hold at the slow corner, and 0.082 and 0.245 ns at the fast one (``make view-figures``). That is the same window less the uncertainty, which a view leaves to the chip's timing. Setup gives 0.61 - 0.26 = 0.35 ns, and hold 0.52 - 0.05 = 0.47 ns, which the view's 0.427 ns misses by 0.045 ns because a view carries no derate. The view's ``adcN_clk`` insertion (0.161 to 0.188 ns at the slow corner) reaches only the partition's pin, while its ``clk_core`` insertion (3.045 to 3.723 ns) covers the top's own registers.

Boundary figures
----------------

Figures of release 1.1, the channel of run R10 and the top of run TR10. The clock figures come from ``make clock-tree LEVEL=sacc_top`` flat through the partitions' netlists, with each level's sign-off extraction at each corner (slow with maximum RC, fast with minimum RC), and count late arrivals with the SDC's 5% derate. ``clk_core`` enters at the west edge, 20.2 um above the southwest corner, on Metal3.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - figure
     - the specification
     - ``func``
     - ``shift``
   * - clk_core insertion to a partition's ``clk_core`` pin
     -
     - 1.456 to 1.482 ns slow
     - the same
   * - clk_core insertion to any sink, min and max
     - max 5.1 ns
     - 3.254 to 3.829 ns slow, 1.433 to 1.663 ns fast
     - the same, with the ADC-domain and cfg_clk registers among the sinks
   * - clk_core mean arrival at the port registers (sign-off ``clock_arrival``)
     -
     - 3.320 ns slow, 1.449 ns fast
     - 3.317 ns slow, 1.448 ns fast
   * - clk_core skew, block-wide
     - 0.8 ns
     - 0.575 ns slow, 0.230 ns fast
     - the same
   * - clk_core skew, within a partition
     - 0.5 ns
     - 0.234 ns slow, 0.098 ns fast
     - 0.290 ns slow, 0.098 ns fast
   * - adcN_clk insertion, min and max; skew
     - max 2.7 ns; 0.5 ns
     - 1.498 to 1.657 ns and 0.155 ns slow, 0.593 to 0.673 ns and 0.079 ns fast
     - no clock (held low)
   * - cfg_clk insertion; skew
     -
     - 0.724 to 0.734 ns and 0.010 ns slow
     - on clk_core
   * - hold slack, slow and fast corner (sign-off)
     - 0
     - +0.159 ns, +0.029 ns
     - +0.159 ns, +0.029 ns
   * - hold cells, top and partition (``make hold-buffers``, routed netlists)
     - at most 10% of the standard-cell area
     - 345 cells, 5,641 um2, 1.11% of 507,858 um2 at the top; 247 cells, 4,033 um2, 1.91% of 211,167 um2 in a partition
     -
   * - power at the typical corner (sign-off)
     -
     - 131.5 mW, each channel 19.7 mW of it
     -
   * - static IR drop, top and partition (sign-off)
     - 1.5% each
     - 0.073% and 0.044%
     -

Hold slack by clock domain
~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst hold slack of the paths captured by each clock, with each level's sign-off SPEF at each corner. The channel rows come from ``make hold-by-domain LEVEL=sacc_channel`` on the channel of run R10 (the scripts of commit d38d878), and the top rows from ``make hold-by-domain LEVEL=sacc_top`` on run TR10 (the same scripts at commit d7caa62). "Top, views" times the top as a level, with the channel's Liberty view of each mode for the partitions, as the sign-off command does; "flat" reads the channel's netlist and SPEF into each partition. No path fails in any row.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - level
     - capturing clock
     - func slow, ns
     - func fast, ns
     - shift slow, ns
     - shift fast, ns
   * - channel
     - adc_clk
     - 0.318
     - 0.107
     - no clock
     - no clock
   * - channel
     - clk_core
     - 0.327
     - 0.076
     - 0.327
     - 0.069
   * - top, views
     - adc_clk0
     - 0.478
     - 0.195
     - no clock
     - no clock
   * - top, views
     - adc_clk1
     - 0.479
     - 0.214
     - no clock
     - no clock
   * - top, views
     - adc_clk2
     - 0.479
     - 0.191
     - no clock
     - no clock
   * - top, views
     - adc_clk3
     - 0.478
     - 0.243
     - no clock
     - no clock
   * - top, views
     - cfg_clk
     - 0.424
     - 0.142
     - no clock
     - no clock
   * - top, views
     - clk_core
     - 0.159
     - 0.029
     - 0.159
     - 0.029
   * - top, flat
     - adc_clk0
     - 0.343
     - 0.107
     - no clock
     - no clock
   * - top, flat
     - adc_clk1
     - 0.340
     - 0.107
     - no clock
     - no clock
   * - top, flat
     - adc_clk2
     - 0.342
     - 0.107
     - no clock
     - no clock
   * - top, flat
     - adc_clk3
     - 0.342
     - 0.107
     - no clock
     - no clock
   * - top, flat
     - cfg_clk
     - 0.424
     - 0.142
     - no clock
     - no clock
   * - top, flat
     - clk_core
     - 0.159
     - 0.029
     - 0.159
     - 0.029

Port budgets
~~~~~~~~~~~~

The outside delay of each port group is the specification's; what the block leaves of the cycle is the worst slack of the paths from or to those ports, from ``make port-budgets LEVEL=sacc_top`` on run TR10 (the top with the channel's views and its sign-off SPEF). In ``shift`` every port has 20 ns outside of the 50 ns test cycle. ``test_mode`` and ``scan_en`` are held by case analysis and so have no timed path, and the reset pins are bounded by ``set_max_delay`` alone.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - ports
     - outside delay in func (the specification's)
     - func: setup slow / hold fast, ns
     - shift: setup slow / hold fast, ns
   * - adc inputs (120)
     - 1 to 8 ns against the clock at the pin
     - 3.887 / 0.689
     - 27.777 / 0.169
   * - row inputs (1)
     - 0 to 4.3 ns
     - 0.657 / 0.092
     - 26.265 / 0.090
   * - row outputs (84)
     - 0 to 4.3 ns
     - 3.424 / 0.134
     - 29.026 / 0.136
   * - tile inputs (84)
     - 0 to 4.3 ns
     - 2.036 / 0.083
     - 27.644 / 0.081
   * - tile outputs (1)
     - 0 to 4.3 ns
     - 3.328 / 0.214
     - 28.930 / 0.215
   * - spec inputs (1)
     - 0 to 3.9 ns
     - 1.922 / 0.307
     - 27.130 / 0.306
   * - spec outputs (84)
     - 0 to 3.9 ns
     - 3.873 / 0.116
     - 29.075 / 0.118
   * - synth inputs (1)
     - 0 to 4.8 ns
     - 0.535 / 0.116
     - 26.643 / 0.114
   * - synth outputs (9)
     - 0 to 4.8 ns
     - 1.725 / 0.144
     - 27.827 / 0.145
   * - reg inputs (50)
     - 0 to 10 ns
     - 6.720 / 0.142
     - 26.327 / 0.091
   * - reg outputs (33)
     - 0 to 10 ns
     - 9.073 / 0.145
     - 29.218 / 0.086
   * - scan inputs (34)
     - 0 to 3.5 ns
     - 2.470 / 0.081
     - 26.215 / 0.080
   * - scan outputs (34)
     - 0 to 3.5 ns
     - 2.142 / 0.138
     - 25.847 / 0.140
   * - test inputs (2)
     - -
     - unconstrained / unconstrained
     - unconstrained / unconstrained
   * - resets inputs (6)
     - -
     - 6.260 / unconstrained
     - unconstrained / unconstrained
   * - clocks inputs (5)
     - -
     - - / -
     - unconstrained / unconstrained

The two tables were written by ``scripts/checks/csv_table.py`` (unchanged since commit 73c6662) from the reports' CSV files of R10 and TR10. The "clocks" rows in ``shift`` are ``adcN_clk`` and ``cfg_clk``, which are no clocks there. ``make port-budgets`` fails if any other port has no timed path, leaving aside the unread inputs and constant outputs that the sign-off configuration allows (``tile_pos[1:0]``, ``spec_step[1:0]``).
