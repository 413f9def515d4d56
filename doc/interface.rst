Mbabane-SACC interface
======================

This document specifies what is seen at the ports and registers of ``sacc_top`` and of the channel partition ``sacc_channel``. It is written so that a testbench can be built from it alone. Times are in clk_core cycles (8.695 ns) unless a clock is named.

Ports of sacc_top
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     -
     - core clock, 115 MHz; in shift mode the test clock, 20 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     -
     - register port clock, 50 MHz, asynchronous to clk_core
   * - ``cfg_rst_n``
     - in
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - cfg_clk
     - request and its direction (1 = write)
   * - ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - cfg_clk
     - word address and write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - cfg_clk
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - cfg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``synth_req``, ``synth_step[5:0]``
     - out
     - clk_core
     - request to retune the pump to a frequency step
   * - ``synth_ack``
     - in
     - clk_core
     - the synthesizer has settled on ``synth_step``
   * - ``synth_trig``
     - out
     - clk_core
     - one-cycle pump trigger, one for each trace
   * - ``synth_pump_on``
     - out
     - clk_core
     - pump state of the trace that ``synth_trig`` starts
   * - ``adcN_clk`` (N = 0..3)
     - in
     -
     - forwarded ADC clock, 80 MHz, asynchronous to every other clock
   * - ``adcN_rst_n``
     - in
     - async
     - reset of channel N's ADC domain, active low
   * - ``adcN_data[27:0]``
     - in
     - adcN_clk
     - two 14-bit two's-complement samples, the earlier one in bits 13:0
   * - ``adcN_ovr[1:0]``
     - in
     - adcN_clk
     - overrange flags, bit 0 for the sample in bits 13:0
   * - ``row_valid``, ``row_data[63:0]``, ``row_chan[1:0]``, ``row_step[5:0]``, ``row_pos[9:0]``, ``row_last``
     - out
     - clk_core
     - rows to the write DMA
   * - ``row_ready``
     - in
     - clk_core
     - write DMA can take a beat
   * - ``tile_valid``, ``tile_data[63:0]``, ``tile_chan[1:0]``, ``tile_step[5:0]``, ``tile_pos[9:0]``, ``tile_last``
     - in
     - clk_core
     - tiles from the read DMA
   * - ``tile_ready``
     - out
     - clk_core
     - the corner turn can take a beat
   * - ``spec_valid``, ``spec_data[63:0]``, ``spec_chan[1:0]``, ``spec_pos[9:0]``, ``spec_step[5:0]``, ``spec_last``
     - out
     - clk_core
     - spectra to the fitting engine
   * - ``spec_ready``
     - in
     - clk_core
     - fitting engine can take a beat
   * - ``test_mode``, ``scan_en``
     - in
     - static / clk_core
     - test controls, both 0 in functional operation
   * - ``scan_in[33:0]``, ``scan_out[33:0]``
     - in / out
     - clk_core
     - scan chains; 6N to 6N+5 serve ``u_chanN``, 24 to 32 the top's clk_core chains, 33 its cfg_clk chain

Streams
-------

The three streams at the block's pins follow the usual valid/ready rule. A beat is transferred in each clk_core cycle in which valid and ready are both high. Once the sender raises valid it keeps valid and every data and tag bit unchanged until the beat is transferred. The receiver may raise or lower ready at any time. A beat holds four 16-bit values, the first in bits 15:0.

Rows (``row_*``)
   One row is the result of one frequency step of one channel: 1,024 positions in 256 beats. A beat carries positions ``row_pos`` to ``row_pos + 3`` of step ``row_step`` of channel ``row_chan``, position ``row_pos`` in bits 15:0. ``row_pos`` is a multiple of 4 and the beats of one row leave in rising position order. ``row_last`` marks the beat of positions 1020 to 1023. The rows of the four channels are interleaved in segments of eight beats (32 positions) in round-robin order among the channels that have a segment to send. Each value is the position's 32-bit sum shifted right by ``READOUT_SHIFT`` with rounding half up, saturated to the 16-bit two's-complement range. A row with no accumulated trace is all zeros.

Tiles (``tile_*``)
   A tile is 64 steps by 32 positions of one channel, 512 beats. Beats arrive step by step from step 0 to 63, and within a step in rising position order. ``tile_pos`` is the first position of the beat, so ``tile_pos[4:0]`` takes the values 0, 4, ..., 28 and ``tile_pos[9:5]`` names the tile's group of 32 positions. ``tile_chan`` and ``tile_pos[9:5]`` are the same in every beat of a tile. ``tile_last`` marks the 512th beat. A tile that breaks these rules gives undefined spectra, and the next tile is still taken correctly once ``tile_last`` has been seen.

Spectra (``spec_*``)
   Each tile leaves as 32 spectra, one for each of its positions in rising order. A spectrum is 16 beats; beat j holds steps 4j to 4j+3 of position ``spec_pos``, step 4j in bits 15:0, and ``spec_step`` is 4j. ``spec_chan`` is the tile's ``tile_chan``, and ``spec_pos`` is 32 times the tile's ``tile_pos[9:5]`` plus the position within the tile. ``spec_last`` marks the 16th beat. The 16 beats of a spectrum are consecutive: with ``spec_ready`` held high, ``spec_valid`` does not fall inside a spectrum. With tiles arriving back to back and ``spec_ready`` high, the stream carries one beat each cycle across tile boundaries, so a run of four or more tiles takes at most 16.0 cycles a spectrum from the first spectrum beat to the last.

   The corner turn holds two tiles. ``tile_ready`` is low only while the next tile would overwrite a tile that is still being read out, and while ``core_rst_n`` holds the core in reset. It rises at most 3 cycles after ``core_rst_n`` rises, and no later than the cycle after the last spectrum beat of the tile that the next tile would overwrite.

Register port
-------------

The register port is a four-phase handshake in the cfg_clk domain. The processor raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block performs the access in clk_core and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The processor then lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is low. Since there is one request at a time, two register accesses never meet. A write and a hardware update of the same register in the same cycle are resolved per register in the register tables below.

An access takes about 2 cfg_clk cycles and 1 clk_core cycle to reach the core, 2 clk_core cycles there (4 for a channel register), and 2 cfg_clk cycles back. The first cycle after ``reg_ack`` has fallen may already carry the next request.

Addresses are word addresses. ``reg_addr[15:12] = 0`` selects the top registers, and ``reg_addr[15:12] = 1`` with ``reg_addr[11:8] = N`` (0 to 3) selects channel N. Within either space ``reg_addr[7:0]`` is the register number. Any other address, and a register number that is not listed, reads as 0, ignores writes and is acknowledged as usual. Bits outside the listed fields read 0 and ignore writes.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 14 48

   * - number
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``BLOCK_ID``
     - RO
     - 0x5ACC0001
     - constant
   * - 0x01
     - ``SEQ_CONTROL``
     - RW
     - 0
     - bit 0 ``start``: writing 1 starts a sweep when the sequencer is idle, and is ignored otherwise; reads 1 while a sweep runs. Bit 1 ``continuous``: a finished sweep starts the next at once. Bit 2 ``stop``: writing 1 ends the sweep after the step in progress and clears ``continuous``; reads 0.
   * - 0x02
     - ``TRACES_PER_STEP``
     - RW
     - 2
     - bits 7:0, traces in each step; 0 acts as 1. Read on the edge on which the step raises ``synth_req``.
   * - 0x03
     - ``TRIGGER_INTERVAL``
     - RW
     - 0x400
     - bits 23:0, clk_core cycles from one trigger to the next within a step; values below 16 act as 16. Read at each trigger.
   * - 0x04
     - ``SEQ_STATUS``
     - RO
     - 0
     - bits 5:0 step in progress, bit 8 sweep active, bit 9 waiting for ``synth_ack``, bit 10 waiting for the channels, bits 31:16 completed sweeps (wrapping). After a sweep ends, bits 5:0 keep its last step (63 after a full sweep) until the next sweep starts.
   * - 0x05
     - ``INTERVAL_ERRORS``
     - RW
     - 0
     - bits 15:0, triggers held back because a channel reported ``chan_busy``; saturates at 0xFFFF; any write clears it, and a clear wins over a count in the same cycle. A held trigger counts when it falls due.
   * - 0x06
     - ``TILE_COUNT``
     - RO
     - 0
     - bits 15:0 tiles taken in, bits 31:16 tiles sent out as spectra (both wrapping)

Channel registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 8 54

   * - number
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``BIN_SELECT``
     - RW
     - 0
     - bits 1:0, samples a position as a power of two: 0, 1, 2, 3 for bins of 1, 2, 4, 8. Taken at each trace's start.
   * - 0x01
     - ``RANGE_OFFSET``
     - RW
     - 0
     - bits 15:0, samples skipped from the trace's start to position 0. Taken at each trace's start.
   * - 0x02
     - ``READOUT_SHIFT``
     - RW
     - 0
     - bits 4:0, right shift from the 32-bit sum to the 16-bit row value. Taken at each row's readout start.
   * - 0x03
     - ``CHAN_STATUS``
     - RO
     - 0x1
     - bit 0 ``chan_free``, bit 1 ``chan_busy``, bit 2 trace active, bit 3 ADC domain in reset or not yet resumed, bit 4 readout active
   * - 0x04
     - ``MISSED_TRACES``
     - RW
     - 0
     - bits 15:0, descriptors retired without a trace
   * - 0x05
     - ``REFUSED_TRIGGERS``
     - RW
     - 0
     - bits 15:0, triggers refused because a trace was active or the descriptor queue was full
   * - 0x06
     - ``DROPPED_WORDS``
     - RW
     - 0
     - bits 15:0, ADC words dropped on a full FIFO
   * - 0x07
     - ``OVERRANGE_SAMPLES``
     - RW
     - 0
     - bits 15:0, samples read from the FIFO with their overrange flag set
   * - 0x08
     - ``MARKED_ROWS``
     - RW
     - 0
     - bits 15:0, rows whose step was in progress (triggered and not complete) while the ADC side was in reset or had not yet resumed; bits 21:16 the step of the last such row. A row is counted when the ADC side's reset meets its step, or when a trigger of the step arrives while the ADC side has not yet resumed.

The counters 0x04 to 0x08 saturate at 0xFFFF. Any write to a counter clears it (bits 21:16 of ``MARKED_ROWS`` too). A clear and a count in the same cycle give 0.

The channel's register bus (``csr_*``) is internal and follows the same four-phase rule as the register port, in clk_core.

Sequencer and synthesizer handshake
-----------------------------------

A sweep is 64 frequency steps, 0 to 63. For each step the sequencer:

#. waits until every channel reports ``chan_free`` and no channel reports ``chan_busy``, so the synthesizer is never retuned while any trace of the previous step is still being recorded;
#. raises ``synth_req`` with ``synth_step`` set to the step, and holds both until ``synth_ack`` is high, then lowers ``synth_req``; a new ``synth_req`` is raised only after ``synth_ack`` has been seen low;
#. issues ``TRACES_PER_STEP`` triggers. The first follows ``synth_ack`` by one cycle, and each later one comes ``TRIGGER_INTERVAL`` cycles after the one before. A trigger that finds a channel reporting ``chan_busy`` waits until none does and counts one interval error.

A trigger is a one-cycle pulse of ``synth_trig`` together with a trigger to every channel, both from registers that change on the same clk_core edge. Trace t of a step (from 0) is pump-on when t is even and pump-off when t is odd. ``synth_pump_on`` shows the pump state of the latest trigger and holds it until the next. ``chan_busy`` and ``chan_free`` are read only from 8 cycles after the latest trigger on, since they return through boundary registers.

A step is in progress from the start of its wait for the channels, and ``SEQ_STATUS`` bits 5:0 move to the next step when the last trigger of a step is issued. A sweep ends, and ``start`` and ``SEQ_STATUS`` bit 8 fall, when the last trigger of step 63 (or of the step in progress when ``stop`` was written) is issued. Only a sweep that reaches step 63 counts as completed. ``stop`` written during the wait for the channels still runs that step. ``start`` and ``stop`` written together while idle start nothing and clear ``continuous``. A ``stop`` that meets the last trigger of a step ends the sweep after that step or after the next one, and a ``start`` that meets the end of a sweep starts the next sweep or is ignored. A written ``stop`` still ends the sweep if ``continuous`` is written 1 again before then, and ``continuous`` then stays 1 for the next sweep that ``start`` begins. ``SEQ_STATUS`` bit 10 is high while the sequencer waits for the channels, before a step or before a held trigger. In the top register space ``reg_addr[11:8]`` is not decoded.

Channel behaviour
-----------------

Each channel accumulates traces into a row of 1,024 signed 32-bit sums and sends the row out when its step ends.

Trigger alignment
~~~~~~~~~~~~~~~~~

A trigger to the channel advances a 2-bit Gray trigger count in clk_core and queues a descriptor (pump on, first, last, step, count) in a queue of three. The count changes on the clk_core edge after the one that samples ``trig_valid`` at the channel's pins, and passes a two-flop synchronizer in the ADC domain. The first word of the trace is therefore the one whose samples are taken at the channel's pins on the first adc_clk rising edge from 21.2 to 33.7 ns after the clk_core edge that samples ``trig_valid``, or on the edge after it when the synchronizer resolves late. At the pins of ``sacc_top``, where ``trig_valid`` leaves on the edge on which ``synth_trig`` rises, that is 29.9 to 42.4 ns after that edge, or one adc_clk cycle later. The count crosses into the ADC domain and is stored with every ADC word, so the words read from the FIFO show where each trigger arrived. A trace starts at the first word whose count differs from the previous word's count and matches a queued descriptor. Descriptors queued ahead of the matching one are retired as missed traces. A changed count with no queued descriptor starts nothing. A word whose count changes while a trace is active does not end that trace; the descriptor of the new count is retired and counted in ``REFUSED_TRIGGERS``. A trigger that finds the queue full is refused as well and does not advance the count. Since the sequencer holds each trigger until no channel reports ``chan_busy``, the queue holds at most one descriptor in ``sacc_top``, and refusals can only come from a partition driven otherwise.

Accumulation
~~~~~~~~~~~~

Within a trace, the samples are numbered n = 0, 1, 2, ... in the order that they leave the FIFO, starting with bits 13:0 of the trace's first word. Samples below ``RANGE_OFFSET`` are skipped. With B = 2 to the power ``BIN_SELECT``, sample n adds to position k = (n - ``RANGE_OFFSET``) / B, and the trace ends after position 1023, that is after sample ``RANGE_OFFSET`` + 1024 B - 1. A word dropped at a full FIFO is simply absent from the numbering.

A pump-on trace adds its samples to the row and a pump-off trace subtracts them. The channel adds in contributions, each saturated to the 32-bit two's-complement range as it is added: with B = 1 each sample is a contribution, and with B of 2 or more each pair of samples n, n+1 with (n - ``RANGE_OFFSET``) even is one contribution, their 15-bit sum. Positions 0, 2, 4, ... are kept in the even bank and positions 1, 3, ... in the odd bank. The first trace of a step starts each position from zero instead of the stored sum, so a row holds only the traces of its own step. If the first trace of a step is retired, cut or refused, the next trace of that step starts from zero in its place. A later trace that an ADC reset cuts keeps the contributions it has already made, so the positions before the cut hold one trace more than the rest, and the row is counted in ``MARKED_ROWS``. A cut trace counts in ``MISSED_TRACES``.

Note that the 32-bit saturation cannot be reached through the top's ports. A step has at most 255 traces, and a trace adds at most 8 x 8,192 in magnitude to a position, so a sum stays within 1.7e7. The saturation guards the sums all the same, and the 16-bit saturation at readout is reached with a small ``READOUT_SHIFT``.

Rows and buffers
~~~~~~~~~~~~~~~~

Two row buffers alternate between steps. When the descriptor marked last of a step ends (its trace completes, or it is retired, cut or refused), the step is complete and its buffer is read out as one row. A row in which no trace completed reads out as zeros. ``chan_free`` is high while the buffer that the channel accumulates into next (that of the step in progress, or of the next step once a step is complete) is neither waiting for readout nor being read out. ``chan_busy`` is high from the second cycle after the one in which ``trig_valid`` is high at the channel's pins, until the cycle after its trace has taken its last word or its descriptor has been retired.

Row port of sacc_channel
~~~~~~~~~~~~~~~~~~~~~~~~

Every port of the partition except clocks and resets is registered on both sides, so the row port uses credits instead of valid/ready. ``row_ready`` high in a cycle is a credit for one beat: the channel may drive ``row_valid`` high in cycle n only if ``row_ready`` was high in cycle n-2, and uses each credit at most once. Every beat with ``row_valid`` high is taken. A credit that the channel does not use lapses. The top therefore keeps room for the three beats that can still arrive after it stops giving credits. ``row_data``, ``row_step``, ``row_pos`` and ``row_last`` have the meaning of the top's row stream, without ``row_chan``.

The trigger inputs (``trig_valid``, ``trig_pump_on``, ``trig_first``, ``trig_last``, ``trig_step``) carry one trigger in each cycle in which ``trig_valid`` is high. ``csr_req``, ``csr_write``, ``csr_addr[7:0]``, ``csr_wdata``, ``csr_ack`` and ``csr_rdata`` are the four-phase register bus.

Resets
------

Each domain has its own reset pin. A reset is asserted asynchronously and released through a synchronizer in each domain that it reaches. Each pin must be held low for at least 100 ns, which spans at least 5 cfg_clk, 8 adc_clk and 11 clk_core rising edges; each clock that a reset reaches must run for at least that length before the pin rises. An ADC clock may stop, or not yet run, while its own reset pin is held low, and ``core_rst_n`` then needs no edges of it. Each clock may run at its rated frequency or below, with ``clk_core`` always faster than ``cfg_clk``. An ``adcN_clk`` faster than ``clk_core`` overfills the FIFO, which drops words and counts them in ``DROPPED_WORDS``, as long as ``adcN_clk`` stays below 15 times ``clk_core`` (the count of drops crosses as a 4-bit Gray count, sampled once a clk_core cycle). At lower frequencies a reset still spans the edge counts given for 100 ns. Internal logic leaves reset at most 3 cycles of its own clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - seen at the other side
   * - ``core_rst_n``
     - all clk_core logic of the top and the channels, each channel's FIFO on both sides, and the clk_core side of the register port
     - ``row_valid`` and ``spec_valid`` low, ``tile_ready`` low, ``synth_req`` low. A register request is held pending without ``reg_ack``. The cfg_clk side sees the reset 2 or 3 cfg_clk cycles after the pin falls. It drops an acknowledge that it has not given by then and takes a request that is still high again after the reset, so an access can be performed twice (no register has a read side effect). An acknowledge given in those first cycles belongs to an access performed before the reset, with that access's read data, and a write that it acknowledges has since been cleared by the reset. ADC words are dropped. After the reset the FIFO takes words from the fourth clk_core cycle on, before which no ADC word can arrive.
   * - ``cfg_rst_n``
     - the cfg_clk side of the register port
     - ``reg_ack`` low and requests ignored during the reset. A request already taken by clk_core completes there with its own address and data, and is not acknowledged.
   * - ``adcN_rst_n``
     - channel N's ADC capture and the FIFO on both sides
     - the core side sees the reset 2 or 3 clk_core cycles after the pin falls. From that cycle on, channel N's descriptors are retired as missed traces, an active trace is cut and treated as missed, the row of the step in progress is counted once in ``MARKED_ROWS``, and the words still in the FIFO are discarded. The words that reached the trace before the cut are kept whole. Words dropped on a full FIFO in the last 3 clk_core cycles before the cut may be missing from ``DROPPED_WORDS``. The channel reports ``chan_busy`` low, so the sequencer and the other channels go on. After the pin rises the ADC side writes nothing for 4 adc_clk cycles while the trigger count synchronizer refills, and the core side keeps retiring descriptors until the first word arrives. That word's count is the reference and starts no trace.

While the logic behind a port is in reset the port accepts nothing. Register requests wait, stream beats are neither sent nor taken, and ADC samples are dropped. The first cycle after a reset ends may carry an access; it is taken once the internal reset has ended.

Test mode
---------

``test_mode`` and ``scan_en`` are 0 in functional operation. With ``test_mode`` at 1, clk_core clocks every flop of the block, each reset synchronizer passes its reset pin straight through, and the reset pins are held high. Each scan chain holds one clock domain and at most 500 flops.

Physical interface
------------------

The block is a hard macro. The figures as built are those of release 1.1 (the channel of run R10 and the top of run TR10), each beside the specification's; the integration notes give the pins bus by bus, the ADC port data sheet and the port budgets by group.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - item
     - the specification
     - as built
   * - outline of ``sacc_top``
     - at most 6,480,000 um2 (3,600 x 1,800 um)
     - 3,600 x 1,800 um
   * - outline of ``sacc_channel``
     - at most 1,028,280 um2 (820 x 1,254 um)
     - 820 x 1,254 um
   * - pins of ``sacc_top``
     - ADC interfaces north, streams and test south, clocks, resets, register port and synthesizer west
     - north 128 on Metal2, south 325 on Metal2, west 97 on Metal3 (550 signal pins)
   * - pins of ``sacc_channel``
     - ADC port north, everything else south
     - north 32 and south 186, on Metal2
   * - supply
     - ``VDD`` and ``VSS`` on TopMetal2
     - 36 straps of each on TopMetal2, 4 um wide at a 50 um pitch, east to west over the whole block; the partitions' supply pins are TopMetal1 straps, 21 of each, 3.2 um wide at a 37.8 um pitch
   * - ``clk_core`` entry and insertion
     - west, within 30 um of the southwest corner; at most 5.1 ns to any sink, skew at most 0.8 ns block-wide and 0.5 ns in a partition
     - west at y = 20.2 um on Metal3; 3.254 to 3.829 ns at the slow corner, 1.433 to 1.663 ns at the fast one; skew 0.575 ns block-wide and at most 0.290 ns in a partition (slow, both modes)
   * - ``adcN_clk`` insertion
     - at most 2.7 ns, skew at most 0.5 ns
     - 1.498 to 1.657 ns, skew 0.155 ns (slow)
   * - ADC window at the pins
     - data valid 4.5 ns before to 1.0 ns after the rising edge of ``adcN_clk``
     - needs 0.61 ns of setup and 0.52 ns of hold at the slow corner, 0.34 and 0.31 ns at the fast one
   * - port budgets in ``func``
     - outside delay 4.3 ns (``row_*``, ``tile_*``), 3.9 ns (``spec_*``), 4.8 ns (``synth_*``), 10 ns of 20 (``reg_*``)
     - worst slack inside 0.535 ns of setup (``synth_*``, slow) and 0.083 ns of hold (``tile_data``, fast), and 0.081 ns of hold at the scan inputs
   * - port budgets in ``shift``
     - 20 ns outside of the 50 ns test cycle at every port
     - worst slack inside 25.847 ns of setup and 0.080 ns of hold
