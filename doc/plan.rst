Mbabane-SACC design plan
========================

Mbabane-SACC accumulates Brillouin gain traces for the four fibers of the interrogator and turns the stored rows into per-position gain spectra. Each fiber has its own channel partition. A channel takes two 14-bit samples per 80 MHz ADC cycle, lines every trace up with the pump trigger and the range offset, bins the samples along the fiber and keeps a signed 32-bit running sum for each of 1,024 positions. When a frequency step ends, the channel rounds its row to 16 bits and sends it towards DRAM. The DRAM later returns tiles of 64 steps by 32 positions, and the corner turn at the top level sends each position's 64-step spectrum to the fitting engine.

The block is built in IHP SG13G2 with the kit's SRAMs and runs at 115 MHz (clk_core, 8.695 ns). One hardened channel macro is placed four times, and the top level around it holds the register port, the step sequencer, the row arbiter and the corner turn. What is seen at the ports and registers is specified in Mbabane-SACC interface, and this document does not repeat it.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 26 18

   * - level
     - module
     - instances
     - SRAMs
     - planned cells
   * - channel partition
     - ``sacc_channel``
     - ``u_chan0`` to ``u_chan3``
     - four two-port 512x32
     - 10,200 each (12,000 first planned)
   * - top
     - ``sacc_top``
     - the block
     - four single-port 512x32
     - 17,000 (15,000 first planned)

The channel is instantiated without parameter overrides and placed in R0 from the same LEF, GDS and Liberty views, so it does not know its own number. The row arbiter adds the channel tag.

Data flow and throughput
------------------------

Samples enter each channel at its north edge, cross into clk_core through a FIFO, and are binned into contributions for two accumulate lanes. Each lane owns the even or the odd positions of both row buffers. At the end of a step the readout reads the finished buffer and sends the row through the south edge to the top's row arbiter, which interleaves the four channels onto the write-DMA stream. Tiles come back on the read-DMA stream into the corner turn and leave as spectra.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - path
     - needed
     - provided
   * - channel input
     - 160 MSa/s, which is 160/115 = 1.39 samples per core cycle
     - one FIFO word of two samples per core cycle, 2.0 samples per cycle, 44% headroom
   * - accumulate lanes
     - at bin 1, two contributions per word
     - one contribution per lane per cycle
   * - channel readout
     - 256 beats a row
     - one beat every two cycles, 512 cycles a row
   * - row stream
     - 4 x 256 = 1,024 beats a step
     - up to one beat a cycle at the pins, fed by four readouts of one beat every two cycles
   * - corner turn
     - 512 beats a tile each way
     - one beat a cycle each way, 16 cycles a spectrum

The testbench measures the channel input as ``channel_samples_per_cycle`` (at least 2.0) and the corner turn as ``spectrum_cycles`` (at most 16.0).

The rows of one step need at least 1,024 cycles (8.9 us) on the row stream. A step at the register reset values (``TRACES_PER_STEP`` of 2, ``TRIGGER_INTERVAL`` of 1,024 cycles) lasts about 1,770 cycles, which is the interval to the second trigger, that trace's 736 cycles at bin 1 and the synthesizer handshake. A shorter step is held back by ``chan_free`` until the rows before it have left, so a slow row stream lengthens the sweep and never loses data.

A trace lasts (``RANGE_OFFSET`` + 1,024 B) samples at 160 MSa/s, where B is the bin size. With no offset that is 6.4 us (736 core cycles) at bin 1 and 51.2 us (5,888 cycles) at bin 8. A trigger interval shorter than the trace makes every trigger wait for ``chan_busy`` to fall and count an interval error, so software scales the interval with the bin.

Channel partition
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - clock
     - job
   * - ``chan_adc_capture``
     - adc_clk
     - registers the 30 ADC pins in flops beside them and adds the synchronized trigger count to every word
   * - ``chan_sample_fifo``
     - adc_clk to clk_core
     - asynchronous FIFO of 32-bit words with Gray pointers, drops and counts a word that finds it full
   * - ``chan_trace_ctrl``
     - clk_core
     - trigger port and descriptor queue, trace start by trigger count, range offset, bin and position counting, row buffer swap, status port
   * - ``chan_binner``
     - clk_core
     - realigns odd offsets, adds the two samples of a word that fall in one bin, sends at most one contribution per lane per cycle
   * - ``chan_accum_lane``
     - clk_core
     - two instances (``u_lane_even``, ``u_lane_odd``), each with its two banks, read, add or subtract, saturate and write with same-bin forwarding
   * - ``chan_readout``
     - clk_core
     - reads the finished buffer, shifts, rounds, saturates to 16 bits, packs four positions a beat, drives the row port
   * - ``chan_csr``
     - clk_core
     - channel registers on the ``csr_*`` bus

ADC capture and sample FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture unit writes one word every ADC cycle, laid out as ``{count[1:0], ovr[1:0], data[27:0]}``. The count is the channel's 2-bit Gray trigger count. It is kept in a clk_core flop in ``chan_trace_ctrl`` and crosses into the ADC domain through one ``bit_synchronizer`` a bit. After the ADC domain leaves reset the capture unit writes nothing for four ADC cycles, so that this synchronizer holds a settled count before the first word.

The FIFO stores ``FIFO_DEPTH`` words in flops, with one ``clock_gate`` per entry on the write clock. Both pointers are Gray coded and cross through ``bit_synchronizer`` chains. The read side has no ready input. It hands over one word in every cycle in which it holds one, two cycles after the word leaves storage, and ``chan_trace_ctrl`` takes it. Dropped words are counted on the write side in a Gray-coded counter that crosses to clk_core and feeds ``DROPPED_WORDS``.

The read side is cleared only by the core reset. An ADC reset reaches it as a level through ``u_adc_state_sync``, a two-flop ``bit_synchronizer`` in clk_core that the core reset sets to "ADC side in reset". While that level is high the read side flushes itself on clock edges: pointers, select and output go back to their reset values, and the drop count's change is held at zero. The ADC reset clears the storage and the write pointer at once, and the write pointer's jump to zero is not a Gray step, so a word read in the two or three cycles before the level shows can be torn. The two settling registers between the read multiplexer and the output hold every such word until the flush discards it, and the drop count's change waits one cycle longer than the level for the same reason. A word from the FIFO therefore never changes a register of trace control, the binner or the channel registers in the middle of a cycle.

Since clk_core drains words faster than the ADC writes them, the FIFO only holds the words in flight through the two pointer crossings. A written word is seen by the read side within three core cycles (26 ns), and the read of it is seen by the write side within three ADC cycles (37.5 ns). With one read cycle that is about 72 ns, so the write side sees at most about six words. Eight entries is therefore the least that never drops a word at the rated clocks. ``FIFO_DEPTH`` must be a power of two for the Gray pointers, and the specification allows 8 to 32. It is 16, as first planned, which leaves more than twice the crossing's round trip. Each entry costs about 2,600 um2 (32 scan flops of 63.5 um2, the entry's clock gate and its part of the read multiplexer), so 16 entries take about 42,000 um2.

The read side keeps a one-hot copy of the read pointer, which rotates with it, and the read multiplexer is an AND-OR of the storage flops under that select. An assertion checks in every cycle that the copy matches the binary pointer. With 32 entries and a binary select, the first full sign-off run of the channel missed setup on this path by 1.309 ns at the slow corner (``u_sample_fifo/read_pointer[1]`` to ``read_word[9]``), most of it in the buffer tree that spread the select bits over 1,024 flops. That report is why the depth went back to 16 and the select became one-hot.

Trace control and binning
~~~~~~~~~~~~~~~~~~~~~~~~~

Trace control turns the trigger port into descriptors and matches them to FIFO words by trigger count, as specified in Mbabane-SACC interface, Trigger alignment. Every word read from the FIFO goes to the binner one cycle later, split into its earlier and later sample. The first word of a trace comes with a start flag and the trace's parameters (bin select, range offset, first flag, pump state and buffer), which the binner latches. Trace control also cuts an active trace in the cycle in which ``u_adc_state_sync`` shows that the ADC domain is in reset, the same cycle in which the FIFO starts its flush. The binner's ``trace_active`` falls in the cycle in which the trace takes its last word, so that trace control can retire the descriptor and, for the last trace of a step, hand the buffer to the readout once both lanes are idle. A count change in the very next word can already start the next trace.

Position k of a row is kept in lane k mod 2 at address k/2 of that lane's bank for the current buffer. The numbering of samples and positions is the one in Mbabane-SACC interface, Accumulation. For an odd range offset the binner holds one sample back, so that the samples of one bin are always added together. The lanes then see this pattern:

===  ======================  ==========================  =====================================
bin  contributions per word  words that reach each lane  contributions in a row to one address
===  ======================  ==========================  =====================================
1    2, one in each lane     every word                  1
2    1, the pair sum         every other word            1
4    1                       2 of every 4 words          2
8    1                       4 of every 8 words          4
===  ======================  ==========================  =====================================

A contribution carries the sample or pair sum sign-extended to 16 bits, the lane address, the buffer, and flags for subtract (pump-off trace) and first (first trace of the step, or the trace that inherited the first flag).

Accumulate lane
~~~~~~~~~~~~~~~

Each lane is a four-stage pipeline around its two ``sram_2p_512x32`` banks, one per row buffer. Port A of each bank only reads and port B only writes.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - C0
     - The address goes to port A of the bank for the contribution's buffer. Port A is enabled only when the contribution neither forwards nor belongs to a first trace.
   * - C1
     - The bank reads. Its output is captured in a flop at the SRAM pins at the end of the cycle, because the slow-corner read takes 6.56 to 6.69 ns of the 8.695 ns cycle.
   * - C2
     - ``old`` is chosen, and the sum register takes ``sat32(old + value)`` for a pump-on trace or ``sat32(old - value)`` for a pump-off trace.
   * - C3
     - The sum register is written through port B at the contribution's address.

``old`` is chosen with this priority:

#. the lane's sum register, when the previous valid contribution of this lane had the same address and buffer (forwarding)
#. zero, when the contribution belongs to a first trace
#. the captured read data

C2 is a one-cycle loop by design. A 32-bit add or subtract, the saturation and the select feed the sum register, which feeds the select again. It cannot be pipelined without losing back-to-back contributions to one address, so it is placed in the lane's band beside the SRAM pins.

Take bin 8 with no range offset. Position 8 is in the even lane at address 4 and gets four contributions, c0 = x64 + x65, c1 = x66 + x67, c2 = x68 + x69 and c3 = x70 + x71, from four FIFO words in four consecutive cycles. Before them the lane's last contribution was position 6 at address 3. In a trace that is not the first of its step this happens (M[4] is the stored sum and S the sum register):

=====  =======================  ================  ================  ===================================
cycle  C0, port A               C1                C2, sum register  C3, port B
=====  =======================  ================  ================  ===================================
t      c0 reads address 4
t+1    c1 forwards, port A off  c0 captures M[4]
t+2    c2 forwards, port A off  c1                S = M[4] + c0
t+3    c3 forwards, port A off  c2                S = S + c1        c0 writes address 4
t+4                             c3                S = S + c2        c1 writes address 4
t+5                                               S = S + c3        c2 writes address 4
t+6                                                                 c3 writes M[4] + c0 + c1 + c2 + c3
=====  =======================  ================  ================  ===================================

The read for c1 would return M[4] before c0's result is written, which is why c1 to c3 take the sum register. Port A is also left off for them. At t+3, a read by c3 would meet c0's write to the same address in the same cycle. The kit's two-port SRAM has no conflict handling, and its simulation model shows nothing wrong in that case, so the design must never do it. The wrapper asserts in every simulation that no cycle reads and writes one address.

In the first trace of a step, c0 takes zero in place of M[4] and port A stays off for it too, because the stored value belongs to an earlier step. c1 to c3 still forward. If the zero ranked above forwarding, position 8 would end up holding c3 alone.

Forwarding compares with the previous valid contribution however long ago it came, so FIFO bubbles between c1 and c2 change nothing, because the sum register holds its value until the next valid contribution. A complete trace ends at address 511 of each lane and the next one starts at address 0, so consecutive traces never match. A trace cut by an ADC reset can end anywhere, so trace control then pulses ``clear_history``, after which no contribution forwards from the ones before it. Without that, a first trace that follows the cut one could pick up the cut trace's partial sum in place of its zero. A buffer swap waits until both lanes report that no contribution is left in any stage.

Each data bit has its port A output and port B input within 10 um of each other on the SRAM's pin edge, and bit i of the two banks lines up across the lane band. The loop is therefore laid out as 32 bit slices about 17.7 um apart, with the address and control pins in the middle of the edge. Hold cells needed on port B's data go on the branch from the sum register to the SRAM only, so that they add nothing to the loop.

Readout
~~~~~~~

The readout starts when trace control hands it a finished buffer, with the step number and a flag for a row in which no trace completed, which reads out as zeros. A beat carries positions 4b to 4b+3. The even lane holds positions 4b and 4b+2 at addresses 2b and 2b+1 of its bank, and the odd lane holds 4b+1 and 4b+3 at the same addresses. So one beat takes two reads from each lane, and the readout makes them over two cycles. Read data comes back two cycles after the request through the lane's capture flops. The readout reads port A of the bank that is not being accumulated. The lane's own reads have priority if the two ever meet on one bank, and an assertion checks that they never do.

Each sum becomes ``sat16((sum + r) >>> READOUT_SHIFT)``, where r is 2 to the power (``READOUT_SHIFT`` - 1), or 0 for a shift of 0. It is computed in 33 bits, so the rounding never overflows. The shift, the rounding and the saturation take one pipeline stage each. The rounded value is registered with a flag that says whether it fits in 16 bits, and the saturation is then a 2:1 select in front of the output FIFO. In one stage, rounding and saturation missed setup by 0.76 ns at 120 endpoints in the first full sign-off run (``u_readout/even_scaled[1]`` to ``queue_lower[7]``). The shift amount and the empty-row flag are loaded when the row starts and hold for the whole row, while the first read data reach the scaled registers four cycles later. The path from these two settings through the shifter to the scaled registers therefore has two cycles in the functional constraints, and an assertion in ``chan_readout`` checks in every bench run that neither setting changed in the cycle before a load of the scaled registers. Without it the path missed setup by 0.809 ns in run R3, where the shifter's select lines were buffered across the west strip to cells in both lane bands. With a shift of 4, a sum of 1,000 gives 63 and a sum of -1,000 gives -62, since -62.5 rounds up. A sum of 2^31 - 1 saturates to 32,767 at any shift up to 16.

Beats go into an output queue of four beats, and the reads of a beat start only when the queue has room for it and for every beat already read. A beat takes about six cycles from its first read to the queue, so at one beat every two cycles about three beats are on their way and the queue has one beat of slack. The loop from a credit through the queue to the next read therefore has no spare cycle, and the readout keeps its rate of 512 cycles a row only while the top gives a credit in every cycle in which the queue could send. The row port uses credits instead of valid/ready, as specified in Mbabane-SACC interface, Row port of sacc_channel.

Channel registers
~~~~~~~~~~~~~~~~~

``chan_csr`` holds the registers listed in Mbabane-SACC interface, Channel registers, registers the ``csr_*`` bus on both sides, and hands bin select and range offset to trace control (taken at trace start) and the readout shift to the readout (taken at row start). Its counters take one-cycle event pulses from the units, and ``CHAN_STATUS`` reads their status levels.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - clock
     - job
   * - ``top_cfg_port``
     - cfg_clk to clk_core
     - four-phase register port, crossing by a synchronized request and acknowledge
   * - ``top_csr``
     - clk_core
     - top registers and the decode onto each channel's ``csr_*`` bus
   * - ``top_sequencer``
     - clk_core
     - sweeps of 64 steps, traces per step with on and off alternating, trigger interval, the synthesizer handshake, triggers to ``synth_trig`` and the channels
   * - ``top_row_arbiter``
     - clk_core
     - credits to the four row ports, round robin in segments of eight beats, adds ``row_chan``
   * - ``top_corner_turn``
     - clk_core
     - tiles in and spectra out through four ``sram_1p_512x32``

Register port
~~~~~~~~~~~~~

The cfg_clk side of ``top_cfg_port`` takes a request into held words and raises a request level, which crosses into clk_core through a ``bit_synchronizer``. The core side copies the held address, direction and data once the synchronized level has shown for two cycles, performs the access, and raises an acknowledge level that comes back the same way with the read data held beside it. The held words and the read data have no reset, because they are read only while the request or acknowledge that qualifies them is up, so a reset never changes them under the other side.

Each side sees the other side's reset only as a level, through a ``bit_synchronizer`` that its own reset clears (``u_cfg_state_sync`` in clk_core, ``u_core_state_sync`` in cfg_clk). The enables that copy a transfer, on either side, therefore change only on clock edges, and a reset of one side can never take a copy half-way. The price is that a side learns of the other side's reset two or three of its own cycles late. An access that the core side has copied before a cfg reset completes with its own words, and an acknowledge that had crossed before a core reset can still be given in the first two or three cfg_clk cycles of that reset. The cases are specified in Mbabane-SACC interface, Resets.

Three details keep the held words whole around a cfg reset. The acknowledge synchronizer has no reset, so after a cfg reset it still shows the acknowledge of an earlier request and no new request is taken until that level has fallen. The held words load only while no request, acknowledge or request of the last two cycles is up, so they are not replaced while the core side may still copy them. And since a cfg reset can cut the request level to a pulse shorter than a core cycle, the core side takes only a request that it has seen in two cycles in a row.

Sequencer and row arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer follows Mbabane-SACC interface, Sequencer and synthesizer handshake. It starts a step only when all four channels report ``chan_free``, and a trigger only when none reports ``chan_busy``. The trigger goes to all four channels in the same cycle from the top's port registers.

The row arbiter keeps a four-beat buffer for each channel behind the channel's input register. A credit given in cycle c brings its beat into the input register in cycle c+3, so the credit for the next cycle is given when the beats that the buffer will hold then, after this cycle's input and pop, and the credits of the last three cycles leave room. A credit that the channel did not use frees its place as soon as the input register shows no beat for it. A beat can leave straight from the input register when its buffer is empty.

The output sends one channel's segment of eight beats at a time, takes the channels in round-robin order, and adds ``row_chan``. The output beat's 83 word flops load through a ``clock_gate`` that the pop opens, because ``row_ready`` comes late through its port budget and could not drive their selects in time (review row RD-5). A segment starts in the cycle in which its channel is chosen. While one segment leaves, the other channels fill their buffers, and the readout's queue fills behind a full buffer, so the next channel holds all eight beats of its segment when its turn comes. The first segment of a row waits until four of its beats are held, for the same reason. A channel sends its rows whole and in order, so one flag a channel, set by the pop of a row's last beat, tells the choice that the head beat starts a row, with no read of the buffer. A beat's position is a multiple of four, and the buffer keeps bits 9:2 alone. Waiting before later segments would hold back the credits of a lone row, whose readout needs one in every cycle in which its queue could send (see Readout). With ``row_ready`` held high, the four rows of a step leave in 1,024 cycles from the first beat to the last, and a lone row in 506 (bench, ``+test=tiles``).

Corner turn
~~~~~~~~~~~

The corner turn holds two tiles, one in each SRAM pair (SRAMs 0 and 1, and SRAMs 2 and 3). One pair is written with the incoming tile while the other is read out as spectra. A 32-bit word holds two neighbouring positions of one step, the even one in bits 15:0, so it is one half of a tile beat unchanged. With q = (p mod 32)/2 the index of the position pair and s the step, the word is stored in SRAM (q + s) mod 2 of the pair at address 8s + q/2 (integer division). A tile of 64 steps by 16 words a step fills both SRAMs of the pair exactly.

Take the tile beat of step s = 5 that carries positions 44 to 47 (``tile_pos`` = 44, so ``tile_pos[9:5]`` = 1 and p mod 32 = 12):

==========  =  ====================  =================  ==============
positions   q  beat bits             SRAM of the pair   address
==========  =  ====================  =================  ==============
44 and 45   6  ``tile_data[31:0]``   (6 + 5) mod 2 = 1  8 x 5 + 3 = 43
46 and 47   7  ``tile_data[63:32]``  (7 + 5) mod 2 = 0  8 x 5 + 3 = 43
==========  =  ====================  =================  ==============

Every beat writes one word into each SRAM of the pair. For step 6 the same positions go to SRAM 0 and SRAM 1 the other way round, at address 51.

On the read side the corner turn takes one position pair at a time. For q = 6 the first cycle reads step 0 from SRAM 0 at address 3 and step 1 from SRAM 1 at address 11, and the second cycle reads step 2 from SRAM 0 at address 19 and step 3 from SRAM 1 at address 27. Steps s and s + 1 of one pair are always in different SRAMs, so each cycle reads one word from each. After these two cycles the corner turn holds steps 0 to 3 of positions 44 and 45, which is the first beat of each of their spectra. Position 44 leaves as 16 consecutive beats while position 45's beats wait in a reorder buffer, and then position 45 follows. The buffer holds 16 or 17 beats in steady state and has 20 slots, so that the reads in flight are covered when ``spec_ready`` falls. A position pair takes 32 cycles to read and yields 32 beats, so one beat leaves every cycle, 16 cycles a spectrum and 512 cycles a tile.

The pairs swap when a tile is complete and the previous tile has been read. A three-beat skid on the write side takes the first beats of the next tile while the last reads of the previous one are made, so the swap costs neither stream a cycle. ``tile_ready`` falls only when the next tile would overrun a pair that is still being read.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - macro
     - per level
     - use
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` behind ``sram_2p_512x32``
     - 4 a channel
     - buffer 0 and buffer 1 of the even lane and of the odd lane, port A reads, port B writes
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` behind ``sram_1p_512x32``
     - 4 at the top
     - corner-turn pairs 0 and 1

Figures from the kit's datasheets, LEF and Liberty:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - two-port 512x32
     - single-port 512x32
   * - outline (w x h)
     - 685.49 x 219.77 um
     - 416.64 x 191.34 um
   * - area
     - 150,650 um2
     - 79,720 um2
   * - signal pins
     - Metal2, all on one long edge
     - Metal2, all on one long edge
   * - supply pins
     - ``VDD!``, ``VSS!``, ``VDDARRAY!`` on Metal4, upright
     - the same
   * - clock to output, slow (1.08 V, 125 C)
     - 6.56 to 6.69 ns
     - 6.38 to 6.51 ns
   * - clock to output, fast (1.32 V, -55 C)
     - 2.39 to 2.44 ns
     - 2.34 to 2.40 ns
   * - input hold, slow, at 0.1 to 0.2 ns clock slew
     - data 1.0 to 1.1 ns, address 0.8 to 1.0 ns
     - data 0.9 to 1.0 ns, address 0.8 to 1.0 ns
   * - input hold, fast
     - up to 0.43 ns
     - up to 0.43 ns

The read times cover clock slews up to 0.2 ns and loads up to 34 fF. Hold is quoted for sharp data, which is the worst case.

The wrappers tie ``A_DLY`` and ``B_DLY`` to 1, as the datasheet requires, and hold every BIST input inactive. The block has no memory BIST. The two-port wrapper ties port A's write inputs and port B's read input off, and writes all 32 bits through the bit mask. The fast Liberty of the SRAMs is characterized at -55 C while the standard cells' fast corner is at -40 C. We time the fast corner with both as they are.

Wrappers
--------

Every SRAM, clock gate, clock mux and synchronizer stands behind a wrapper module, so that the RTL above them holds no kit cell.

======================  ===================================  ============================================================================
wrapper                 contains                             notes
======================  ===================================  ============================================================================
``sram_2p_512x32``      ``RM_IHPSG13_2P_512x32_c2_bm_bist``  port A reads, port B writes, asserts that no cycle reads and writes one address
``sram_1p_512x32``      ``RM_IHPSG13_1P_512x32_c2_bm_bist``  one enable and a write flag, all 32 bits written
``clock_gate``          ``sg13g2_slgcp_1``                   test enable on ``scan_en``
``clock_mux``           ``sg13g2_mux2_2``                    test clock select at a clock root, ``test_mode`` is static
``bit_synchronizer``    two flops a bit                      ``WIDTH`` bits, each crossing on its own
``reset_synchronizer``  two flops                            asserts at once, releases on the second edge, passes the pin when ``test_mode`` is 1
======================  ===================================  ============================================================================

The revision field's tie cells are the one exception: ``top_csr`` instantiates them by name (see ECO readiness), because the design's file list has been fixed since release 1.0 and a wrapper would need a file of its own.

Note that ``sg13g2_slgcp_1`` is on the platform's list of cells that synthesis and repair must not choose. The wrapper instantiates it by name, so it is kept, and the kit has no other size of it to swap to.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 26 18

   * - clock
     - source
     - sinks
     - tree
     - limits
   * - clk_core, 8.695 ns
     - west pin within 30 um of the southwest corner
     - the top, and each partition through its south ``clk_core`` pin
     - trunk along the top strip to its centre, then a balanced two-level H to the four partition pins and the top's local trees
     - insertion 5.1 ns, skew 0.8 ns block-wide and 0.5 ns in a partition
   * - adc_clkN, 12.5 ns
     - north pin above partition N
     - capture flops and the FIFO write side, in the partition's north band
     - local tree from the clock mux at the pin, capture flops on a short branch
     - insertion 2.7 ns, skew 0.5 ns
   * - cfg_clk, 20 ns
     - west pin
     - ``top_cfg_port``
     - local tree
     -

Every partition has its ``clk_core`` pin at the middle of its south edge. The four pins are then 849.6 um apart, with their mean at x = 1,699.76 um, and a two-level H centred on that mean reaches them with equal wire. The top's own sinks hang on the same H and are delayed to the partitions' latency, which the tree script reads from the channel's timing view. Inside a partition the tree climbs the west strip to the north band and the two lane bands. The SRAM clock pins hang on the register tree next to their capture flops, not on a separate macro tree. The kit's Liberty limits fanout to 8, on clock nets too, so each entry's clock gate in the FIFO drives its 32 flops through a small tree of its own.

Insertion delay of clk_core, pin to any sink, at the slow corner, planned and as built in release 1.1 (run TR10, ``make clock-tree`` flat through the partitions with the sign-off parasitics, late arrivals with the 5% derate):

==================================================  =======  ==========  =========================================
part                                                planned  as built    basis
==================================================  =======  ==========  =========================================
trunk and H, pin to a partition's ``clk_core`` pin  2.3 ns   1.482 ns    estimate; measured to the latest pin
inside a partition                                  1.8 ns   2.18 ns     estimate; latest register less its pin
total                                               4.1 ns   3.829 ns    measured: the latest sink, an SRAM clock pin of the corner turn
with 5% late derate                                 4.3 ns   (included)
limit                                               5.1 ns   5.1 ns      the specification's
margin                                              0.8 ns   1.27 ns
==================================================  =======  ==========  =========================================

The first full pass measured 3.45 ns for the trunk and H to the partition pins (run F3, with placed channel views) and 1.5 to 1.9 ns inside the routed channel (the stage check of run E1), about 5.3 ns in all, which was over the limit (review row F-1). The trunk and H on Metal4 to TopMetal1 with double width brought the partition pins to about 1.47 ns. In TR10 every register of a partition arrives 1.9 to 2.2 ns after its pin, and the top's own registers are padded to the same latency, the earliest of them (a flop of the row arbiter's buffer) at 3.254 ns.

The block-wide skew limit of 0.8 ns is split into 0.5 ns among the sinks of one partition, which is that partition's own limit, and 0.3 ns among the four partition pins and the top's own sinks. As built (TR10, slow corner) the block-wide skew is 0.575 ns, and 0.234 ns in a partition in ``func`` and 0.290 ns in ``shift``. The top's balance step pads each side of an H leaf to the latest one: the top's registers under each local tap, each clock gate under a gate tap with its own registers, each partition pin with the insertion of the channel's view, each corner-turn SRAM clock pin, and the cfg_clk mux's test input (``runs/clock_figures.rst``).

In ``shift`` mode the adc_clk and cfg_clk sinks become clk_core sinks, and the insertion and skew limits of clk_core hold in both modes. The test input of each partition's adc_clk mux therefore comes from a dedicated branch of the partition's clk_core tree up its west strip, tapped so that the ADC-domain flops arrive within 0.5 ns of the partition's core flops. The test input of the cfg_clk mux is taken from the top's balanced level and padded to the block's latency. Functional paths between domains are timed in ``shift`` as well, because the scan flops' data checks have no scan-enable condition, and their hold is repaired from the same budget.

Resets
------

Each domain has its own reset pin (``core_rst_n``, ``cfg_rst_n``, ``adcN_rst_n``), asserted asynchronously and released through a ``reset_synchronizer`` in each domain that it reaches. The partitions synchronize their own resets. In a channel there are two:

===================  ================  ===============================  ====================================================
instance             clock             asserted by                      resets
===================  ================  ===============================  ====================================================
``u_core_rst_sync``  clk_core          ``core_rst_n``                   every clk_core flop
``u_adc_rst_sync``   ADC domain clock  ``adc_rst_n`` or ``core_rst_n``  capture and FIFO write side
===================  ================  ===============================  ====================================================

An ADC reset clears the FIFO's write side at once and flushes its read side two or three clk_core cycles later, when ``u_adc_state_sync`` shows the reset (see ADC capture and sample FIFO). No register of one reset feeds a register of the same clock that another reset clears asynchronously, except where ``make reset-domains`` gives the written reason (Verification, Reset domains). What each reset clears, what the other side sees, and each reset's minimum length are specified in Mbabane-SACC interface, Resets. With ``test_mode`` at 1 each synchronizer passes its pin straight through and the pins are held inactive, so a bit shifted through a synchronizer's flops never resets a domain.

Modes and scan
--------------

The SDC has two modes. ``func`` has clk_core, ``adc_clk0`` to ``adc_clk3`` (``adc_clk`` in the channel) and, at the top, cfg_clk. In ``shift`` the only clock is clk_core at 50 ns on the ``clk_core`` pin, and ``test_mode`` selects it at every other clock root through a ``clock_mux``. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on ``scan_en``.

Every flop is a scan flop (``sg13g2_sdfrbpq_1``, 63.5 um2, is the smallest). Chains hold one clock domain each, so no shift path crosses domains, and are planned at 450 flops at most against the specification's 500.

=======  ========  ======  =====================  ===============  =====================
level    domain    chains  scan ports             capacity at 450  flops (stitched)         
=======  ========  ======  =====================  ===============  =====================
channel  adc_clk   3       0 to 2 of the channel  1,350            577 (197, 190, 190)
channel  clk_core  3       3 to 5 of the channel  1,350            1,316 (445, 436, 435)
top      clk_core  9       24 to 32               4,050            about 4,480 (497 to 499)
top      cfg_clk   1       33                     450              90
=======  ========  ======  =====================  ===============  =====================

At the top level the ports of ``u_chanN`` are scan ports 6N to 6N+5. The flop counts are those of the stitched chains after placement (runs P6 for the channel and P4 for the top). In the ADC domain 512 of them are FIFO storage. The top's clk_core chains, most of whose flops are in the corner turn's reorder buffer and the row arbiter's buffers, are at 497 to 499 flops. That passes the planned 450 but stays within the specification's 500, with no room for more top registers on these nine chains.

Floorplan
---------

The die is a 2:1 rectangle of 3,600 by 1,800 um. It was first sized 3,400 by 1,700 um, which left a strip of 350 um below the partitions, and the top's global route failed there over the corner-turn SRAMs (runs T1 to T4 and F1 to F3 in the run table). The outline is fixed from the routed cell area once the RTL is frozen (see Outline below).

The four partitions, 820 by 1,254 um each, sit in a row along the north edge, 20 um below it, with 29.6 um channels between them. The pitch of 849.6 um is a whole number of 0.48 um tracks, so that every partition's pins lie on the top's tracks. The row takes 4 x 820 + 3 x 29.6 = 3,368.8 um from the west core edge at x = 15.36 um, and the core east of the last partition is closed to cells. Below the partitions, 1,800 - 20 - 1,254 = 526 um of height is left for the top strip.

==============  ====  ==================================  =====================================================================================
edge            pins  placement                           contents
==============  ====  ==================================  =====================================================================================
top, west       97    along the strip's 526 um            ``clk_core`` at the southwest corner, resets, register port, synthesizer controls
top, north      128   32 above each partition             ``adcN_*``
top, south      325   west of x = 1,827 um and the gaps   row, tile and spectrum streams west of the SRAM row, test pins below the partition whose chains they serve or in the 30 um gaps between SRAMs
channel, north  32    4.0 um pitch, centred               ``adc_*``, with ``adc_clk`` in the middle of its bus
channel, south  186   2.4 um pitch, about 450 um centred  test, trigger, status and ``csr_*`` to the west, ``clk_core`` and ``core_rst_n`` in the middle, row port to the east
==============  ====  ==================================  =====================================================================================

Top strip layout
~~~~~~~~~~~~~~~~

From west to east the strip holds the register port, the top registers and the sequencer near the west pins, the row arbiter near the centre above the ``row_`` pins, and the corner turn. The corner turn's four SRAMs (4 x 416.64 = 1,667 um) stand in a row flush with the south and east core edges, 30 um apart, mirrored (MX) so that their pins face north to the corner-turn logic. That leaves about 315 um of height above them. The corner-turn logic belongs over its SRAMs, so that its buses to each bank are short and vertical, and during global placement every cell on an SRAM signal pin is held over that pin. The ``tile_`` and ``spec_`` pins lie west of the SRAM row. Each ADC pin stands straight above the partition pin that it feeds. Its port buffer stands between the two, in the rows that the core keeps in the 20 um above the partitions, which are closed to every other cell.

Every port of a partition except clocks and resets is registered inside the partition, and the top registers its side too, so a path between levels is flop, wire, flop. The longest is the trigger from the sequencer at the west end to ``u_chan3``, about 3 mm of buffered wire in one cycle. Top-level signals cannot cross a partition, because the partitions block every layer the top routes on. They run in the strip and in the 29.6 um channels.

The partition's LEF carries no antenna figures, so the router cannot see the gate behind a partition input or the driver behind a partition output. Before the top's global route an antenna diode is placed beside each partition input pin, just outside the partition, and beside each top gate that a partition output drives (``flow/scripts/partition_diodes.tcl``). The router joins each diode on the lowest layers near its pin, so the gate is protected before the long wire of a higher layer is etched (review row RD-7). Clock pins have none, because each is driven from within 13 um of the pin, by the tree's partition tap or the ADC port buffer.

Inside a partition
~~~~~~~~~~~~~~~~~~

The core is inset 4.8 um from the west edge, 4.96 um from the east edge and 3.78 um (one row) from the north and south edges. A strip of at least 115 um along the west side carries every vertical route, because the SRAMs block Metal1 to Metal4 and Metal5 runs horizontally. The SRAM column (685.49 um) stands flush with the east core edge, from x = 129.12 um, and every bank has a 4 um keep-out ring. The floorplan script takes the south band, lane band and gap heights (120, 65 and 10 um) and snaps each SRAM to a row, which gives this stack from north to south:

===================  ===========  ===========  =====================================================
row                  height (um)  from y (um)  contents
===================  ===========  ===========  =====================================================
north band           97.75        1,149.65     ADC capture, FIFO, trace control, binner, north pins
even bank, buffer 0  219.77       929.88       R0, pins down
even lane band       67.51        862.37       even lane loop and the capture flops of both banks
even bank, buffer 1  219.77       642.60       MX, pins up
gap                  10.81        631.79       no cells
odd bank, buffer 0   219.77       412.02       R0, pins down
odd lane band        67.51        344.51       odd lane loop and the capture flops of both banks
odd bank, buffer 1   219.77       124.74       MX, pins up
south band           120.96       3.78         readout, row output, registers, south pins
===================  ===========  ===========  =====================================================

The SRAMs take 4 x 219.77 = 879.08 um of the 1,243.62 um core height (329 rows), and the bands and gap take the other 364.54 um. The north band holds the FIFO, whose 512 storage flops alone are about 32,500 um2, and it is the fullest band (review row RF-4). Up to release 1.2 it was 90.19 um tall, with lane bands of 71.29 um. Release 1.3's FIFO has two settling registers more, and at that height the band was 88.4% full after the tree, so the legalizer moved FIFO cells across the top SRAM at global route, whose column has no vertical track (review row RD-4). One row less in each lane band gives the north band two rows more: after the tree it is 84.0% full and the lane bands 58% and 62%. Trace control and the binner still spill into the lane band below it.

The west strip's vertical layers are Metal2 and Metal4, with tracks on the cells' 0.48 um site pitch rather than the platform's 0.42 um. At the minimum width of 115 um that is 239 tracks a layer, 479 in all. As placed, the strip is 124.32 um wide, 259 tracks a layer and 518 in all, of which the via stacks under the three TopMetal1 straps that cross it take about 50. The busiest horizontal line is the one through the lowest bank. It is crossed by the readout's requests and read data for both lanes (43 signals each), about 70 signals between the north and south bands, and the clock branches, about 170 in all. The line through the top bank carries the binner's two contribution buses (31 signals each) in place of the readout's, about 140. So at most 36% of the free tracks are needed (estimate).

Outline
~~~~~~~

The outline is fixed at the RTL freeze from the channel's cell area, so that each partition lands at the 52% target. The first full pass (run E1 in the run table) ended with 265,292 um2 of cells at 32 FIFO entries, 56.9% of an 820 by 1,330 um partition, and the plan then proposed a wider partition. The frozen RTL, with 16 entries, is about 20% smaller (run S3), so the partition became lower instead of wider. The width stays at 820 um, since the SRAM column and the 115 um west strip set it. Every band but the north one keeps its height, and the north band, which lost half of the FIFO, gives up the difference.

The height comes from the frozen RTL's global route. At 820 by 1,280 um (run G1) the cells took 209,066 um2, 49.0% of the 426,469 um2 outside the SRAMs. Each um of height adds 810.24 um2 of free core (the core's width), and routing adds about 1% to the global route's area (diodes and the last hold cells), so 52% needs about 209,066 x 1.01 / 0.52 = 406,100 um2. That is 1,254 or 1,255 um of height, and 1,254 um, whose 329 rows leave 405,030 um2 outside the SRAMs, was taken. Run G2 at that size reached global route with 208,734 um2 (51.5%), and the routed channel (run R3) ended at 209,355 um2, 51.7%. R3 missed setup, and lower lane bands, which would have given the north band room, made setup worse (run R5b, review row RF-4). Run R8 meets timing at sign-off at this outline and these band heights with 211,167 um2 of cells, 52.1%, which confirms the outline. Release 1.2's channel, with its spare cells and shared tie cells, has 207,226 um2, 51.2% (run R13, ECO readiness).

The top keeps its 2:1 die of 3,600 by 1,800 um, and its 849.6 um pitch and 29.6 um channels. The partitions' row still starts 20 um below the north edge, so the strip below them grows from 450 to 526 um.

=========================  ======================  ==========================
item                       first full pass         outline at RTL freeze
=========================  ======================  ==========================
die                        3,600 x 1,800 um        3,600 x 1,800 um
partition                  820 x 1,330 um          820 x 1,254 um
channels between them      29.6 um                 29.6 um
partition pitch            849.6 um                849.6 um
north band                 169.01 um               90.19 um
channel utilization        56.9% (run E1)          52.1% (runs R8 and R10)
=========================  ======================  ==========================

Power grid
----------

A partition has Metal1 rails under the cells, vertical TopMetal1 straps over the whole partition (3.2 um wide every 37.8 um), which are its supply pins, and horizontal Metal5 straps across the SRAMs' upright Metal4 supply pins (2.0 um wide every 10 um). The SRAMs' ``VDD!`` pins cover only the 47 um of periphery next to the signal edge, so the Metal5 pitch is kept well below that. ``VDDARRAY!`` is joined to ``VDD``. The top has its own Metal1 rails and TopMetal1 straps in the strip, with Metal5 straps across the corner-turn SRAMs. TopMetal2 is chip power. Its straps run east to west across the whole block and reach the partitions' TopMetal1 pins through TopVia2 at every crossing. Any TopMetal2 line wider than 5 um keeps 5 um from a neighbour that runs beside it for more than 50 um, power straps and rings included (the kit's TM2.bR). The project's own script (``make tm2-spacing``) measures this on the top's GDS, and ``make test-checks`` shows it failing on a pair that breaks it.

Via1 to Via4 are 20 ohm a cut in the kit's LEF, against 4 ohm for TopVia1 and 2.2 ohm for TopVia2, so every connection from a rail or an SRAM pin up to the straps is a via array.

The specification's static IR-drop limit of 3% a rail is split between the levels, since their drops add: 1.5% inside a partition, measured from its TopMetal1 pins, and 1.5% at the top, measured from the TopMetal2 straps. At the 1.20 V typical supply each part is 18 mV. From the SRAM datasheet's typical power of 47.6 uW/MHz a macro and a rough figure for the cells, a channel draws about 30 mW and the block about 150 mW (estimate), so a partition carries about 25 mA a rail.

Timing budgets
--------------

SRAM read path
~~~~~~~~~~~~~~

Every SRAM output goes straight into a capture flop beside the pins. At the slow corner:

================================================================  =====  ===================
item                                                              ns     basis
================================================================  =====  ===================
clock to ``A_DOUT``, clock slew up to 0.2 ns, load up to 34 fF    6.69   kit Liberty
5% late derate on it                                              0.33
wire to the capture flop                                          0.05   estimate
capture flop setup (``sg13g2_sdfrbpq_1``)                         0.35   kit Liberty
setup uncertainty                                                 0.26   the specification's
total                                                             7.68
cycle                                                             8.695
================================================================  =====  ===================

About 1.0 ns is left. With the datasheet's 6.62 ns at nominal load the total is 7.6 ns. Nothing else fits in that cycle, which is why the capture flop is a stage of its own. The single-port read is 0.18 ns shorter. The SRAM figures rest on the kit's Liberty model.

SRAM input hold
~~~~~~~~~~~~~~~

The SRAM inputs need 0.8 to 1.1 ns of hold at the slow corner, while a launching flop's clock to output is about 0.4 ns. With the 50 ps hold uncertainty each input needs about 0.7 ns of padding at the slow corner. One ``sg13g2_dlygate4sd3_1`` (16.3 um2) gives 0.54 to 0.73 ns there, so we budget two a pin. Setup at the SRAM inputs is negative for address and data, so the padding costs nothing on those paths. At the fast corner the SRAM needs at most 0.43 ns and the padding scales down with the cells, so the slow corner sets the count.

ADC window
~~~~~~~~~~

Data at the ADC pins is valid from 4.5 ns before to 1.0 ns after each rising edge of the forwarded clock. Against the clock at the pin that is an input delay of 12.5 - 4.5 = 8.0 ns max and 1.0 ns min. At the capture flop, with L the clock's insertion from the ``adc_clk`` pin and d the data path from the pin:

=====  ==========================================  =====================================
check  slack at the slow corner, in ns             at L = 0.7 ns, d = 0.1 ns (estimate)
=====  ==========================================  =====================================
setup  12.5 - 8.0 - 0.26 - 0.35 + 0.95 L - 1.05 d  4.45 ns
hold   1.0 - 0.05 + 0.22 + 0.95 d - 1.05 L         0.53 ns
=====  ==========================================  =====================================

Here 0.35 ns and -0.22 ns are the capture flop's setup and hold. The window leaves 4.24 ns for setup and 0.95 ns for hold before the flop's own needs, and every nanosecond of capture-clock insertion moves one to the other. The window is late-biased, so hold is the edge to watch. The plan put the capture flops on a short branch right after the clock mux (L of 0.7 ns). Beyond about 1.2 ns of L each ADC input needs hold cells, and at the specification's 2.7 ns insertion limit about 1.6 ns of them. As built, the capture flops share the domain's balanced tree, and every ADC-domain register sees the clock 1.37 to 1.52 ns after the partition's pin at the slow corner (``make clock-tree`` on the channel with its sign-off parasitics, runs R9 and R10, late arrivals with the 5% derate), and 1.50 to 1.66 ns after the block's pin (run TR10, flat through the partitions). Each of the 30 ADC inputs therefore starts with a hold cell. At the block's pins, behind the top's port buffers, the sign-off timing of run TR10 leaves 3.887 ns of setup slack and 0.478 ns of hold slack against the window at the slow corner, and 4.157 and 0.689 ns at the fast corner, so the data must be valid 0.61 ns before and 0.52 ns after the edge at worst. Mbabane-SACC integration notes give the port as built.

Ports
~~~~~

The other ports are timed against the mean clock arrival at their registers. What the specification leaves inside the block is the cycle less the outside delay and the 0.26 ns setup uncertainty:

============================  =============  ===========  =====================================
ports                         outside delay  left inside  as built: worst setup slack (slow) and hold slack (fast), func
============================  =============  ===========  =====================================
``row_*``, ``tile_*``         4.3 ns         4.1 ns       0.657 ns (``row_ready``) and 0.083 ns (``tile_data``)
``spec_*``                    3.9 ns         4.5 ns       1.922 and 0.116 ns
``synth_*``                   4.8 ns         3.6 ns       0.535 and 0.116 ns
``reg_*`` (cfg_clk, 20 ns)    10 ns          9.7 ns       6.720 and 0.142 ns
``scan_*`` in func            3.5 ns         4.9 ns       2.142 and 0.081 ns
============================  =============  ===========  =====================================

Every port is planned with a register near its pin, so 3.6 ns is ample. The as-built column is that of release 1.1 (run TR10, ``make port-budgets LEVEL=sacc_top``, the top with the channel's views and its sign-off parasitics), the worst over inputs and outputs of each group. In ``shift`` every port has 20 ns outside of the 50 ns test cycle, and the worst slack is 25.847 ns of setup (``scan_out``) and 0.080 ns of hold (``scan_in``). The integration notes give the table by group and direction.

Hold-buffer budget
~~~~~~~~~~~~~~~~~~

Hold cells may take at most 10% of the standard-cell area at each level, in both modes and at both corners.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 30 18

   * - level
     - standard-cell area
     - budget
     - SRAM input padding (estimate)
     - left
   * - channel
     - 243,800 um2 at 52%
     - 24,400 um2
     - 216 pins x 2 x 16.3 = 7,050 um2
     - 17,350 um2
   * - top
     - about 300,000 um2 (15,000 cells at 20 um2)
     - 30,000 um2
     - 176 pins x 2 x 16.3 = 5,750 um2
     - 24,250 um2

As built (``make hold-buffers``, the spare cells left out), a channel of run R13 has 234 hold cells of 3,821 um2, 1.86% of its 204,904 um2, and the top of run TR13 has 265 of 4,327 um2, 0.86% of its 501,217 um2. In release 1.1 the channel (R10) had 247 cells, 1.91%, and the top (TR10) 345, 1.11%. The top's estimate of 300,000 um2 of cells was low by about 40% (see Sizes), but its hold cells now take less than the 5,750 um2 planned for SRAM padding. Release 1.0's top (run TR7) had 3,108 hold cells of 50,752 um2, 9.18% of its cell area. Its placement step repaired hold against ideal clocks and put 1,221 cells on paths that had ample hold once the tree was built. Its repair after the tree kept a margin of 0.15 ns, which put a cell on every scan-data pin with 0.05 to 0.15 ns of slack. Release 1.1 repairs hold only once the tree is built, with a margin of 0.05 ns, and once more in ``func`` on the extracted wires of the routed top, as the run record Top hold cells recovered (TR8 to TR11, P7) describes.

A two-port SRAM has 54 driven inputs (port A address and two enables, port B address, data and two enables), and a single-port SRAM has 44. The rest of the budget covers the ADC capture path into the FIFO, the long clk_core paths into the partitions and the shift paths between domains. The top's area is an estimate from the planned cell count.

Utilization
~~~~~~~~~~~

Utilization here is the standard-cell area (every placed cell except fill and decap) over the core area outside the macros' outlines. The target is 52% in each partition. A partition's core is 810.24 x 1,243.62 = 1,007,630 um2, and outside its SRAMs 1,007,630 - 4 x 150,650 = 405,030 um2. So 52% is 210,620 um2 of cells, about 19 um2 for each of the 11,000 cells that the frozen RTL places. The sign-off command's ``utilisation_pct`` counts the macros as cells, and would read (210,620 + 602,600) / 1,007,630 = 81% for the same partition. Our own script measures the plan's figure.

Sizes
-----

==============  =============  ==============================
item            planned        bound
==============  =============  ==============================
channel cells   about 8,000    24,000 in the sign-off limits
top cells       about 17,000   30,000 in the sign-off limits
block cells     about 49,000
``FIFO_DEPTH``  16             8 to 32
==============  =============  ==============================

The planned counts are those of synthesis without buffers and ties: 8,040 cells for the channel with 16 FIFO entries (run S3, at RTL freeze) and 17,054 for the top (run P4). The channel stays below the first estimate of 12,000, and the top is above its 15,000 because of the row arbiter's four-beat buffer for each channel and the corner turn's 20-slot reorder buffer, both of which the streams need.

Placed cells by kind
~~~~~~~~~~~~~~~~~~~~

``make cell-kinds`` puts every placed cell of a level's routed database in one kind: a cell whose name the synthesized netlist holds is logic from synthesis (kept, resized, or swapped for its scan twin), and every other cell is put in a kind by the name that the tool or script that added it gives. The totals equal the sign-off command's placed counts. Channel of run R13 and top of run TR13, the builds of release 1.2, with the spare cells as a kind of their own:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - kind
     - channel cells
     - channel um2
     - top cells
     - top um2
     - planned
   * - logic from synthesis, cell kept
     - 5,612
     - 52,968
     - 12,239
     - 104,767
     - 8,040 and 17,054 in all, as synthesized
   * - logic from synthesis, resized
     - 20
     - 263
     - 309
     - 4,721
     -
   * - flops swapped for their scan twins
     - 1,893
     - 120,222
     - 4,571
     - 290,533
     - every flop
   * - hold cells
     - 234
     - 3,821
     - 265
     - 4,327
     - about 7,050 and 5,750 um2 of SRAM input padding (Hold-buffer budget)
   * - clock tree, tree builder
     - 313
     - 7,002
     - 1,441
     - 31,645
     -
   * - clock tree, the project's scripts
     - 125
     - 2,948
     - 181
     - 3,981
     -
   * - port buffers
     - 186
     - 1,372
     - 545
     - 4,095
     - one at each switching port, which sign-off asks for
   * - SRAM strip buffers
     - 221
     - 3,253
     -
     -
     -
   * - repair: fanout over 8
     - 1,358
     - 10,025
     - 3,852
     - 29,034
     -
   * - repair: long wires, slew and capacitance
     - 61
     - 889
     - 1,174
     - 24,641
     -
   * - repair: timing buffers
     - 22
     - 261
     - 94
     - 1,584
     -
   * - antenna diodes
     - 80
     - 435
     - 123
     - 670
     -
   * - tie cells
     - 199
     - 1,444
     - 168
     - 1,219
     - shared, at most 8 pins a tie (ECO readiness)
   * - spare cells
     - 168
     - 2,322
     - 336
     - 4,645
     - 8 and 16 clusters of 21 (ECO readiness)
   * - placed standard cells
     - 10,492
     - 207,226
     - 25,298
     - 505,862
     - about 10,000 and 22,000 after repair (runs P5, P4)

The top places 35% more cells than it synthesizes (18,692 in TR13, macros aside, the 16 revision tie cells among them). Most of the growth is in the fanout repair, the clock trees and the long-wire repair, and each kind was compared with what its function needs:

- Fanout repair (3,852 cells in TR13, 3,815 in TR10) is set by the kit's fanout limit of 8, which the sign-off command applies to every net. A trace of release 1.0's databases (TR7, whose routed top holds the same 3,815 fanout buffers as TR10) found two nets that take 1,568 of them: ``scan_en`` behind its port buffer (801 buffers for 4,616 scan-enable pins) and the synchronized core reset (767 buffers for 4,396 reset pins). Trees of fanout 8 need at least 659 and 627 buffers for them. The rest are the row arbiter's write enables (about 30 buffers for each 81-bit word) and the corner turn's selects. Run P7 built both nets as planned trees of fanout 8 before the placement's repair. The trees took 280 fewer buffers but 661 um2 more area, because each tree buffer is at least a ``buf_2`` where the repair uses ``buf_1``, so release 1.1 keeps the repair's buffers (run record Top hold cells recovered (TR8 to TR11, P7), section Planned buffer trees for scan_en and the core reset).
- The clock trees (1,622 cells) and the long-wire repair (1,174 cells) follow from the 3,600 um die: the trunk and H, and the wires from the south-edge ports and the SRAMs to the four partitions along the north edge. The long-wire buffers are 4.9% of the cell area.
- Hold cells (265 of 4,327 um2) are 0.86% of the top's cell area without the spares (``make hold-buffers``), against 345 cells and 1.11% in release 1.1 (TR10) and 3,108 cells and 9.18% in release 1.0 (TR7). Release 1.1 no longer repairs hold at placement, before the clocks are known, and keeps a margin of 0.05 ns in place of 0.15 ns (see Hold-buffer budget).
- The scan swap adds no cell, and the 4,571 scan flops take 57% of the top's cell area.

The first estimate of 15,000 top cells was made from the logic alone, without the fanout limit, hold repair and clock trees, which together add about 5,800 cells in TR13.

RTL freeze
~~~~~~~~~~

The RTL was frozen after the two channel changes that the first full sign-off run asked for, each given with its report line above: ``FIFO_DEPTH`` 16 with a one-hot read select, and the registered rounding in the readout. A change of function or timing is made as an ECO where a metal-only change can carry it, with the RTL and its tests patched from ``eco/`` on a copy, so that the frozen design still rebuilds.

Release 1.3 changes the RTL of both levels for the repairs of the design review's rows RD-1 to RD-3: the sample FIFO's read side and the ADC reset level in the channel, and the register port, ``access_rdata``'s enable in ``top_csr`` and the row arbiter at the top. They add registers and logic that no set of spares holds, so both levels were laid out again instead. The repairs' cost was measured on the synthesized netlists of release 1.2's and release 1.3's RTL, before the new layout, with one OpenROAD script at the typical corner and an activity of 0.1 on every net (estimate: no tree, no wires):

=============  ================  ================  ====================
level          cell area         power             most of it in
=============  ================  ================  ====================
channel        +3,453 um2        +0.571 mW         ``u_sample_fifo``
top, own       +8,871 um2        +0.100 mW         ``u_row_arbiter``
=============  ================  ================  ====================

The top's goals grow by that and no more: 521,374 um2 of cells and 131.5 + 0.100 + 4 x 0.571 = 133.88 mW.

Release 1.2 changes ``top_csr`` once more, for the revision field of ``BLOCK_ID`` (see ECO readiness). The change is made in the RTL and not as an ECO, because an ECO can add no cell and the field needs two tie cells a bit in the base layers, which release 1.2 redoes for the spares anyway. ``BLOCK_ID`` still reads 0x5ACC0001, and the locked testbench passes unchanged.

One assertion has been added to ``chan_readout`` since, for the two-cycle path from the readout's row settings (see Readout). It changes no logic, and synthesis still gives 8,040 cells.

The top's worst path in that run, from the corner turn's skid to the SRAM write data (-2.141 ns), is left to the layout. It has five logic levels, and the report shows it lost to weak buffers on long wires. A register in front of each corner-turn SRAM would add 75 to 172 flops to the top's clk_core chains, which already hold 497 to 499 of the 500 flops allowed on each of the nine chains that the scan ports give them.

ECO readiness
-------------

Release 1.2 prepares the base layers for changes after the base masks are made. Both levels carry clusters of spare cells, bits 7:0 of ``BLOCK_ID`` are a revision field that a change of Metal1 and above can set, and a scripted metal-only ECO flow has been run on the routed top. A metal-only change connects existing cells in a new way. It adds, moves and removes no cell, so every layer up to and including Cont stays as it is, and only the metals and vias are drawn again.

Spare cells
~~~~~~~~~~~

Spares come in clusters of 21 cells, each cluster the same:

.. list-table::
   :header-rows: 1
   :widths: 24 28 12 12 24

   * - kind
     - cell
     - a cluster
     - um2 each
     - used for
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - 5.44
     - polarity, a small driver
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 7.26
     - a missed qualifier or enable
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 9.07
     - an and-or term in one cell
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - a bypass or a changed default
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     - 14.52
     - a polarity or parity fix
   * - buffer
     - ``sg13g2_buf_2``
     - 1
     - 9.07
     - slew on a rerouted net
   * - delay cell
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - 16.33
     - a hold fix
   * - reset flop with scan
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 63.50
     - an added register or pipeline stage
   * - antenna diode
     - ``sg13g2_antennanp``
     - 2
     - 5.44
     - an antenna on a rerouted net
   * - tie-low, tie-high
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - 7.26
     - the spares' own tied inputs, and constants for a change
   * - cluster
     -
     - 21
     - 290.3
     -

The kit's fanout limit of 8 holds for tie nets too, which the sign-off command checks on every net. A cluster has 31 tied inputs (23 gate inputs, and D, SCD, SCE and CLK of both flops) and two ``RESET_B`` pins, so it needs four tie-low cells and one tie-high cell.

The clusters are spread so that every placed cell has each kind near it. ``flow/scripts/spare_cells.tcl`` finds the free row area of the level (rows outside the macros and their keep-outs, blockages, fixed cells and a clearance round every pin) and places the clusters at the points that keep the farthest free row as close as possible to one of them. Each cluster is 19.20 by 15.12 um, four rows high.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 16 42

   * - level
     - clusters
     - cells, um2
     - share of the cell area
     - where, and the farthest distance to each kind
   * - channel
     - 8
     - 168, 2,322
     - about 1.1%
     - two in each of the south band, the two lane bands and the north band, one at the west end and one in the middle. The west strip is a soft blockage and gets none. Every placed cell lies within 370 um of each kind.
   * - top
     - 16
     - 336, 4,645
     - about 0.9%
     - eleven along the upper half of the top strip and five along its lower half west of the corner-turn SRAMs. Every cell of the strip lies within 360 um of each kind. The 128 ADC port buffers in the band above the partitions lie up to 1,600 um away, because that band and the channels between the partitions hold no free rows.

Distances are Manhattan, between cell centres, and the share is of the level's standard-cell area with the spares. About 1% of the cell area is the usual allowance for spares.

How they go in and stay
~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/spare_cells.tcl`` inserts the clusters right after global placement, once the scan chains are stitched and the port and strip buffers are in. Each cluster goes on free row sites at its planned place and is placed FIXED, so detailed placement and every later step moves the other cells around it. Every instance name starts with ``spare_`` (``spare_c03_nand2_1`` is the second NAND2 of cluster 3), and the tie nets are ``spare_c03_low_0`` and so on. Inputs are tied and outputs left open, and the diodes have no net. The gates and ties are dont_touch, so timing repair, sizing and buffering leave them alone. The flops are not, because a dont_touch flop stops the tree builder (ODB-0370). Their clock pins are tied low, so the tree builder does not see them, and no path starts or ends at a spare, so timing repair finds nothing to do there. Spares never join a scan chain, since they are inserted after the stitch. Fill goes around them, and ``global_connect`` puts them on the supply rails like any other cell. Spare flops take no clock until an ECO connects one.

The project's own checks know the spares by their prefix (see Mbabane-SACC verification). The placement checks set aside spare flops, which are on no chain and whose clock pin is tied, as ``check_setup -no_clock`` reports. ``make hold-buffers`` and ``make hold-breakdown`` count no spare delay cell or buffer as a hold cell, and take the hold-cell share of the cell area without the spares, so that the share compares with release 1.1. ``make cell-kinds`` lists the spares as a kind of their own, ``make scan-shift`` expects them off the chains, and ``make utilization`` counts them as placed cells and prints their area on a line of its own. ``make spare-cells`` reports count and area by kind, the share of the cell area, the unused spares of each kind and the farthest distance from any placed cell to the nearest unused spare of each kind, and fails where a distance is over the figure above or a cluster lacks a kind.

Clock and reset for a spare flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder fills its leaves to 8 sinks (``CTS_CLUSTER_SIZE``), and the repair builds the core reset's buffer tree to the same fanout limit. An ECO that clocks a spare flop from the nearest leaf therefore often makes that leaf's fanout 9, and sign-off's ``electrical`` check fails. ``make spare-cells`` lists, for each cluster of a database with a clock tree, the nearest clk_core leaf buffer and the nearest core-reset buffer that drive fewer than 8 pins, with their distance. An ECO takes a spare flop's clock and reset from those.

Release 1.2's channel (run R13) has 41 of its 188 ungated clk_core leaf buffers and 98 of its 219 core-reset buffers with a free load. The nearest free reset buffer is 16 to 85 um from a cluster, and the nearest free leaf 13 to 84 um for six of the eight clusters and 279 and 401 um for the two others (c03 and c00), whose own band's leaves are full. The connection costs skew in two ways: the new wire delays the spare flop's clock, and its load delays the leaf's other sinks. From the kit's clock-wire figures (2.49 ohm and 0.145 fF a um) and a leaf driver of about 0.4 kOhm, 100 um of wire adds about 6 ps to the flop and 6 ps to the leaf's other sinks, and 400 um adds about 30 and 25 ps (estimates, before derate). Both are small against the 0.27 ns left of the partition's 0.5 ns skew limit. Where a spare flop is far from a free leaf, the ECO can take the clock through the cluster's spare buffer placed beside the leaf, at the cost of the buffer's delay in the flop's insertion. The top's figures are in its run record (Spare cells at both levels).

Revision field
~~~~~~~~~~~~~~

Bits 31:8 of ``BLOCK_ID`` are fixed logic (0x5ACC00), and bits 7:0 hold the revision, 0x01 in this release. In ``top_csr`` each revision bit has a tie-high cell and a tie-low cell of its own (``u_csr/g_revision[N].u_high`` and ``.u_low``), and the bit is wired to one of them. The RTL instantiates the kit's tie cells by name with a keep attribute, so synthesis keeps both cells and does not fold the constant into the register read multiplexer. ``flow/scripts/top_revision.tcl`` marks the 16 cells and their nets dont_touch ahead of the floorplan step, whose dead-logic removal would otherwise delete the unused cell of each pair and whose tie repair would replace the used one. After global placement it places each pair beside the gate that reads its bit. A revision change then moves one short wire per bit from one tie cell to the other, on Metal1 and Metal2.

This is a change to the frozen RTL (see RTL freeze). The design's file list is fixed, so the tie cells stand in ``top_csr.sv`` rather than behind a wrapper of their own. ``BLOCK_ID`` still reads 0x5ACC0001, and the locked testbench passes unchanged.

Area budget
~~~~~~~~~~~

The channel's utilization, with the spares counted as placed cells, must stay at the specification's 52% (at most 52.4%, as the project rounds it; release 1.1 read 52.1%). Eight clusters alone took the routed channel to 52.7% (run SP1), so they are paid for at two causes, each with its run:

- **Shared tie cells.** The floorplan step's tie repair gives every tied pin a tie cell of its own: 1,039 in release 1.1's channel (7,541 um2), of which 1,024 tie off the SRAMs' BIST, byte-mask and port A data pins. After global placement, ``flow/scripts/share_ties.tcl`` lets up to 8 loads within 30 um of each other share one tie cell (8 is the kit's fanout limit), and never across an SRAM. The channel keeps 199 tie cells of 1,444 um2 and the top 169 of 669 (run TS1).
- **Hold margin at global route.** The channel repaired hold at global route with 0.1 ns of margin, twice the tree's, although the routing session repairs hold once more on the extracted wires. With the tree's 0.05 ns the channel has 234 hold cells in place of 250 (runs R12 and R13), and the routing session's repair still ends at +0.054 ns of fast hold on the extracted wires.

Release 1.2's channel (run R13) has 207,226 um2 of cells, spares included, which is 51.2%. Its 234 hold cells take 1.86% of the cell area without the spares, below release 1.1's 1.91%. The top's cell area and power may grow by the spares' own area (4,645 um2) and leakage (3.4 nW a cluster at the typical corner), and by no more. Its sign-off goals therefore stay at release 1.1's 507,858 um2 plus 4,645 um2, and at 131.5 mW.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only ECO starts from the level's routed database of the build and runs as ``make eco-top ECO=NAME`` (or ``make eco-channel``). Its change list, ``eco/NAME/sacc_top.tcl``, is a short Tcl file of ``eco_connect``, ``eco_disconnect`` and ``eco_create_net`` calls that rewire pins of cells already placed, most often spares. ``flow/scripts/eco_route.tcl`` removes the wires of every net that the list touches, gives those nets new guides by an incremental global route and routes them again, and nothing else: no cell is placed, legalized, sized or repaired, and no diode or fill is added. The result is the flow variant ``eco_NAME`` beside the base results, with its own final database, SPEF and GDS. ``flow/scripts/eco_check.tcl`` stops the ECO before its GDS on any cell added, removed, resized or moved, on any router violation, on an unrouted net and on any antenna finding. An antenna on a rerouted net is mended in the change list, by another route or by connecting a spare diode.

A detailed route in a new session on a routed database failed twice in this project (the run records Build of the frozen RTL and Top hold cells recovered). The cause was the clock nets' non-default rules. The first session routes their pin access under the default rule and writes those wires as tapered, and a new session reads them back without the taper, so it counts violations that the layout does not have and mends them by moving clock wires. The ECO route therefore holds each rule's spacing at the layer's own and keeps the wires of the rule nets that the list leaves alone. The SRAMs' signal pins lie on a 0.51 um pitch against the 0.48 um tracks, so no placement puts them on track, and the ECO route reads their jogs back cleanly. The macros keep their places (run record Metal-only ECO flow and the null ECO).

An ECO is signed off by the level's own configuration with two variables, ``-D eco=NAME -D flow_variant=eco_NAME``. The first includes ``signoff/LEVEL.eco_NAME.toml`` with its ``[frozen]`` table, whose start is the build's routed database and which keeps at least the base layers, the placement, the pins and their order and the outline. The second points the configuration at the ECO's layout. A functional change also patches the RTL, and its testbench where the change is visible, in ``eco/NAME/`` on a copy of the repository, synthesizes the patched RTL and maps the changed cones onto spares by hand in the change list. The ``rtl`` check then proves the patched layout against the patched RTL, and ``equiv`` against the patched synthesis.
