Mbabane-SACC integration notes
==============================

Mbabane-SACC is delivered as one hard macro, ``sacc_top``, 3,600 by 1,800 um, with the four channel partitions already placed inside it. It has one supply pair (``VDD``, ``VSS``) on TopMetal2, four asynchronous ADC interfaces on its north edge, the DMA and fitting-engine streams on its south edge, and the register port and synthesizer controls on its west edge. Ports, registers, protocols and resets are specified in Mbabane-SACC interface. How the block works inside is described in Mbabane-SACC design plan.

Placement
---------

The block is placed in R0 so that its north edge faces the four ADC interfaces, its west edge the housekeeping processor and the synthesizer controller, and its south edge the DMA engines and the fitting engine. ``clk_core`` enters within 30 um of the southwest corner, so the chip clock pad should be near that corner. The outline is 3,600 by 1,800 um for the first full pass and is fixed from the routed cell area once the RTL is frozen. The LEF delivered with the block gives the final outline and every pin position.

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

The Makefile builds every view from a clean checkout (``make handoff``). The figures below come from the signed-off channel (run R8, built again without change as R9) and the top built around it by ``make signoff`` (run TR5).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the full layout of ``sacc_top`` with the four partitions merged in
   * - LEF
     - outline, signal pins, TopMetal2 supply pins and obstructions on every layer up to TopMetal1
   * - Liberty
     - timing models of the block in ``func`` and in ``shift`` at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, each written in a session with that mode and corner alone (``sacc_top_CORNER.lib`` and ``sacc_top_shift_CORNER.lib``)
   * - netlist
     - final Verilog of ``sacc_top`` and ``sacc_channel`` with scan stitched
   * - SPEF
     - extracted parasitics of each level at each corner, slow with maximum RC and fast with minimum RC
   * - SDC
     - constraints of the block's pins for ``func`` and ``shift``
   * - databases
     - the routed partition and top databases
   * - RTL
     - the frozen RTL, for simulation of the block in the chip testbench

The Liberty model is written from an SDC without the clock port's driving cell, so that the cell's delay is not counted into every arc a second time. The SRAM timing inside the views rests on the kit's SRAM Liberty.

A ``shift`` model is needed because the clock muxes change the picture. In ``shift`` the ADC and cfg_clk registers are clocked from ``clk_core``, so the ``adcN_data`` and scan pins of the ADC-domain chains are timed against ``clk_core`` there, and ``adcN_clk`` has no arc. The functional model cannot show this. The channel's own views come in the same two modes, and the top's flow reads the ``shift`` ones in its shift-mode checks and hold repair.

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

The figures below are taken from the sign-off timing of the top (run TR5, with the channel's timing views of run R9), with setup and hold at the pins derived from the slack against the window (setup needed = 4.5 ns - setup slack, hold needed = 1.0 ns - hold slack). The clock figures come from ``make clock-tree``, which reads the channel's registers from its timing view, so they cover every ADC-domain register and not the capture flops alone. The planned column is an estimate from the design plan, with 0.7 ns of clock insertion to the capture flops and 0.1 ns of data path.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - as built, worst of the four channels
     - planned
     - slow corner
     - fast corner
   * - setup needed at the pins (data valid before the edge)
     - 0.05 ns
     - 0.58 ns
     - 0.35 ns
   * - hold needed at the pins (data valid after the edge)
     - 0.47 ns
     - 0.54 ns
     - 0.31 ns
   * - setup slack against the window
     - 4.45 ns
     - 3.916 ns
     - 4.148 ns
   * - hold slack against the window
     - 0.53 ns
     - 0.460 ns
     - 0.691 ns
   * - clock insertion to the capture flops, min and max
     - 0.7 ns
     - 1.32 to 1.47 ns (every ADC-domain register)
     - 0.57 to 0.65 ns (every ADC-domain register)
   * - clock insertion to any ADC-domain sink, max
     - at most 2.7 ns
     - 1.466 ns
     - 0.652 ns
   * - spread of the capture flops' clock arrivals
     -
     - 0.144 ns (every ADC-domain register)
     - 0.082 ns (every ADC-domain register)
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

Boundary figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - ``func``
     - ``shift``
   * - clk_core insertion, min, mean and max
     - max 5.1 ns
     - 2.528 to 3.150 ns slow, 1.099 to 1.371 ns fast (mean not computed)
     - the same
   * - clk_core skew, block-wide
     - 0.8 ns
     - 0.622 ns slow, 0.272 ns fast
     - the same
   * - clk_core skew, within a partition
     - 0.5 ns
     - 0.251 ns slow, 0.109 ns fast
     - 0.379 ns slow, 0.171 ns fast
   * - hold slack, slow and fast corner
     - 0
     - +0.232 ns, +0.040 ns
     - +0.228 ns, +0.039 ns
   * - power at the typical corner
     -
     - 131.3 mW, each channel 19.7 mW of it
     -
   * - static IR drop, top and partition
     - 1.5% each
     - 0.076% and 0.044%
     -

The clock figures come from ``make clock-tree`` on the top of run TR5 (block-wide, with each partition's registers from its timing view of the same mode) and on the channel of run R8 (within a partition). Hold slack, power and IR drop come from the sign-off runs of TR5 and R9.
