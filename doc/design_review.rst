Design review
=============

The plan was reviewed before the RTL was written, by reading it against the requirements and working concrete cases through it: area and pin counts against the floorplan, timing budgets across the partition boundary and the corners, the clock and power plans, and the design's own hazards. A second reading of the plan added the cases R-1 to R-4. The floorplan change of the first full pass (a larger die, the corner turn held over its SRAMs, the ADC port buffers taken out, and the proposed outline) was read again in the same way and added F-1 to F-8, and the two RTL changes of the freeze (16 FIFO entries with a one-hot read select, and the registered rounding in the readout) added RF-1 to RF-3. The outline and floorplan of the frozen RTL's first build (runs G2, R3 and TR2) added RF-4 to RF-10. The closure of the frozen outline (runs TR5, TR6 and the release build R10 and TR7) answered the rows left open, each naming its run; RF-5's earlier answer is corrected there. Each row below names the failing case, its severity, what the plan now says, and the bench run, assertion or flow run that would fail if the fault came back. Bench runs are named by their plusargs (``+test=...``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An ADC reset held longer than a step stops the block. The channel keeps queueing descriptors that never see their trigger count, its step never ends, ``chan_free`` stays low and the sequencer stops all four fibers.
     - high
     - While the ADC side is in reset, each descriptor is retired at once as a missed trace, a retired first trace passes its overwrite flag on, and a row with no completed trace reads out as zeros.
     - ``+test=adc_reset``: ``adc1_rst_n`` held across two steps in mid-sweep; the other channels' rows are exact and channel 1 resumes.
   * - DR-2
     - Trigger marks matched to descriptors by order. One lost mark (a reset pulse in the crossing, a word dropped at a full FIFO) or one extra mark shifts every later trace onto its neighbour's descriptor.
     - high
     - A 2-bit Gray trigger count rides in every FIFO word and descriptors are matched by count. Skipped counts are retired, a new count inside an active trace is refused, and the sequencer waits for ``chan_busy`` to fall before a trigger.
     - ``+test=crossing``: a minimum-length ADC reset moved one ADC cycle a step across the trigger crossing, then a trigger interval shorter than the trace with ``INTERVAL_ERRORS`` counted and the rows exact.
   * - DR-3
     - Reset synchronizers are scan flops, so a shifted 0 resets a whole domain in shift mode.
     - high
     - Each reset synchronizer passes its pin through when ``test_mode`` is 1, and the pins are held inactive in shift. Reset crossings are listed for ``func``, with a ``shift`` entry of their own.
     - Answered. ``make scan-shift`` shifts an alternating pattern and its complement through every chain of the routed netlists with the reset pins held inactive and ``test_mode`` at 1: six chains in the channel (R9) and 34 at the top (TR5), each out after its own length. A synchronizer that reset its domain in shift would break the pattern of every chain through that domain.
   * - DR-4
     - The zero of a first trace took precedence over forwarding, so at bins 4 and 8 a position kept only the last contribution of its bin.
     - high
     - Priority is forwarding, then zero for a first trace, then read data.
     - ``+test=bins``: first traces at bins 4 and 8, in steps of one trace and of several.
   * - DR-5
     - At bin 8, port A read an address in the cycle that port B wrote it. The SRAM has no conflict handling and its model shows nothing.
     - medium
     - Port A is not enabled for a contribution that forwards or that belongs to a first trace.
     - Assertion in ``sram_2p_512x32``, active in every run.
   * - DR-6
     - ``cfg_rst_n`` cleared the held address and data while clk_core was taking them, so a wrong register could be written. ``core_rst_n`` could corrupt read data in the same way.
     - medium
     - Held words and read data have no reset. Each side sees the other side's reset only as a level through a synchronizer cleared by its own reset, so the enables that copy a transfer change only on clock edges (RD-2). A request taken before a cfg reset completes with its own words but is not acknowledged.
     - ``+test=cfg_reset``: each of the two resets asserted in each of 24 core cycles of a write and of a read. ``make reset-domains`` for a reset that lands between two registers' edges, which zero-delay simulation cannot show.
   * - DR-7
     - Spectra left in position pairs, interleaved beat by beat, so each spectrum spread over 31 cycles.
     - medium
     - A 16-beat reorder buffer sends each position's 16 beats consecutively.
     - Every run checks that each spectrum's 16 beats are consecutive; ``+test=tiles`` gives the ``spectrum_cycles`` figure.
   * - DR-8
     - The throughput run with fast ADC clocks either lost trigger marks in dropped words or, without traces, measured only the FIFO.
     - medium
     - The Gray trigger count survives dropped words, and dropped words are counted.
     - ``+test=overflow``: traces running, sums checked against the model fed the same dropped words.
   * - DR-9
     - Holding ``tile_ready`` low until the pair swap left idle cycles on the spectrum stream at each tile boundary (16.016 cycles a spectrum over four tiles).
     - medium
     - The swap takes no cycle from either stream: a short write-side skid takes the next tile's first beats during the last reads.
     - ``+test=tiles``: ``spectrum_cycles`` 16.0 over five back-to-back tiles; ``+test=workload`` runs 190 tiles back to back.
   * - DR-10
     - In shift mode the test clock reached the cfg root near the west pin and the ADC roots deep in each partition, about 3.3 ns of skew block-wide.
     - medium
     - Dedicated test-clock taps: a branch up each partition's west strip for the ADC clock mux, and a padded tap from the top's balanced level for the cfg clock mux.
     - Answered by run TR6. ``make clock-tree LEVEL=sacc_top`` with the sign-off parasitics, flat across the partitions: 0.582 ns of block-wide clk_core skew in shift at the slow corner and 0.232 ns at the fast one, the same as in func, with the ADC-domain and cfg_clk registers among the sinks (``runs/clock_figures.rst``).
   * - DR-11
     - The plan's utilization is not the sign-off command's ``utilisation_pct``, which counts the macros (about 78% for a partition at 52%).
     - medium
     - Utilization is defined as standard-cell area over the core outside the macros, and measured by the project's own script.
     - ``scripts/check_floorplan.py`` in CI on the placed channel, and its bad case in ``tests/cases/floorplan``.
   * - DR-12
     - SRAM input hold was quoted at slews no tree gives; at 0.1 to 0.2 ns clock slew each input needs about 0.7 ns of padding at the slow corner.
     - medium
     - Budget corrected to about 7,000 um2 of hold cells a channel against roughly 25,000 allowed.
     - ``make hold-buffers`` on the routed channel: 336 buffers, 5,487 um2, 2.07% of the cell area (first full pass).
   * - R-1
     - At bin 8 the last trace of a step lasts 51 us. All four ``chan_free`` are high, so the sequencer retuned the synthesizer during the last trace, and part of every row was summed at the wrong frequency.
     - high
     - ``chan_busy`` is high from the trigger's arrival until its trace ends or is retired, and the sequencer raises ``synth_req`` only when no channel is busy, reading the levels from 8 cycles after the latest trigger.
     - Every run fails if the synthesizer is retuned while any trace is being recorded, since the bench's ADC data depends on ``synth_step``.
   * - R-2
     - Both sides of the partition's row port are registered, so a valid/ready stop either lost the beats already on the wire or took one beat twice. The register bus had the same problem.
     - high
     - The row port uses one-beat credits (``row_valid`` in cycle n only after ``row_ready`` in cycle n-2) and the top keeps room for three beats in flight. The register bus is a four-phase handshake.
     - ``+test=backpressure``: every row beat checked once, none missing, under random ``row_ready``.
   * - R-3
     - A first trace cut short by an ADC reset had overwritten part of the row, and the next trace then added to sums from two steps earlier in the rest.
     - high
     - An ADC reset ends the active trace at once as a missed trace, passing on its overwrite flag and clearing the lanes' forwarding history.
     - ``+test=adc_reset``: ADC reset in the middle of a step's first trace; the row holds only its own step's traces.
   * - R-4
     - After an ADC reset the cleared trigger count synchronizer could start a trace up to three ADC cycles before its trigger.
     - medium
     - The ADC side writes nothing for 4 adc_clk cycles after its reset; the core side retires descriptors until the first word arrives and takes its count as the reference.
     - ``+test=adc_reset``: a trigger just after an ADC reset; the trace is aligned to its own trigger.
   * - F-1
     - clk_core insertion to a sink in u_chan3 at the slow corner: the trunk and H took 3.45 ns to the partition pins (run F3) against 2.3 ns planned, and the routed channel adds 1.5 to 1.9 ns, about 5.3 ns against 5.1 ns. Padding the top's registers to the partitions' latency breaks the limit too, and leaving them early breaks the 0.8 ns skew.
     - high
     - Answered. The partition pins are at the foot of each west strip and the trunk and H run on Metal4 to TopMetal1 with double width on Metal4 and Metal5 (TR2 on). With the sign-off parasitics the latest clk_core sink of TR6 is at 3.839 ns at the slow corner, flat through the partitions, against 5.1 ns (``runs/clock_figures.rst``). The figure of 3.150 ns given for TR5 before had no wire delay in it; TR5 measured again reads 4.248 ns.
     - ``make clock-tree`` and ``make flat-timing`` on the routed top with the routed channel's views.
   * - F-2
     - The skew split gives the top 0.3 ns, and F3 measured 0.46 ns over the top's sinks, so 0.46 + 0.5 ns inside a partition exceeds the 0.8 ns block-wide limit.
     - medium
     - Answered by run TR6. The corner turn's queue entries, not the reorder slots, were the late group: 243 flops behind three gates, 0.6 ns after the rest in TR5, for 1.088 ns of block-wide skew at sign-off parasitics. Each clock gate is now balanced as a side of its own, and TR6 reads 0.582 ns block-wide, with 0.234 ns (func) and 0.289 ns (shift) inside a partition. The price is 686 more hold cells (9.18% of the top's cell area against 10%), listed in the README.
     - ``make clock-tree LEVEL=sacc_top``, as a level and flat, with the sign-off parasitics.
   * - F-3
     - The outline's utilization was taken over 1,322.44 um of core height, but the rows are 349 x 3.78 = 1,319.22 um. On whole rows and sites the proposed 853.44 um partition gives 52.02%, with almost no margin against a rebuild.
     - medium
     - The plan derives the outline from whole rows and sites, and computes it again from the next routed channel before freezing it.
     - ``make utilization`` on the routed channel.
   * - F-4
     - The clock text gave the partition pins as 850 um apart and centred on the block, but they are 849.6 um apart with their mean 100 um west of the strip's centre, so an H centred on the strip has arms about 0.2 ns apart.
     - low
     - The plan centres the H on the mean of the pins.
     - ``make clock-tree LEVEL=sacc_top``.
   * - F-5
     - The north band's FIFO figure (512 flops, 32,500 um2) was that of 16 entries; at 32 entries it is 1,024 flops, about 65,000 um2.
     - low
     - Figure corrected in the plan.
     - The utilization report of the next channel build.
   * - F-6
     - The plan declared the TopMetal2 spacing rule inapplicable to 4 um straps instead of naming a measurement.
     - low
     - The plan names ``make tm2-spacing`` on the top's GDS, which ``make signoff`` runs.
     - ``make tm2-spacing`` (passed on the first full pass) and its bad case in ``make test-checks``.
   * - F-7
     - The pin table put 325 south pins along the whole south edge, but the SRAM row covers x = 1,827 to 3,585 um of it.
     - low
     - The table names the edge west of the SRAM row and the gaps between SRAMs.
     - ``scripts/check_floorplan.py`` on the placed top.
   * - F-8
     - The top's nine clk_core chains hold 497 to 499 flops, so about 20 more registers at the top break the 500 limit.
     - low
     - Decided: nine chains stay. The interface fixes 34 scan port pairs (``scan_in[33:0]``, ``scan_out[33:0]``), nine of them for the top's clk_core flops, and the RTL is frozen, so the count of 4,481 flops on these chains does not grow. A tenth chain would need a 35th pair, a change of the interface for a margin that no frozen design needs. Every build since has 497 to 499 flops on each of these chains (TR2 to TR7).
     - The scan stitch, which stops on a chain over 500 flops, so a change that adds a register to a full chain fails its build.
   * - RF-1
     - At 16 entries the sign-off crossing list still named ``u_sample_fifo.write_pointer[5]``, which no longer exists, and missed ``read_pointer[4]``, into which synthesis merges the read pointer's top Gray bit.
     - medium
     - The list names ``write_pointer[4]`` and ``read_pointer[4]``.
     - Sign-off crossings on the routed channel.
   * - RF-2
     - The plan's scan table still gave the chain lengths of 32 entries (1,093 ADC-domain flops) beside the text for 16.
     - low
     - The table gives the stitched chains of run P6.
     - The scan stitch report of each channel build.
   * - RF-3
     - With the rounding registered, a beat's first read is 8 cycles ahead of its pop, which is exactly four beats of two reads, so the four-beat output FIFO has no spare cycle. A channel alone with bursty credits slows down: a row takes 2,079 cycles instead of 1,719 with ``row_ready`` high for 10 cycles in every 40.
     - low
     - The queue stays at four beats. The row arbiter gives a credit in every cycle in which the queue could send, so the queue's loop sets no rate of its own (RD-3).
     - ``+test=tiles``: a lone row must leave in at most 512 cycles with ``row_ready`` high (506).
   * - RF-4
     - In run R3 the 90.19 um north band has 70,442 um2 of rows and 61,906 um2 of cells (87.9%), and about 960 cells of its units stand below it (439 of trace control, 438 of the binner, 83 of the FIFO), so their nets climb the west strip. The south band is 83.3% full and the lane bands 62 to 64%.
     - high
     - Answered by run R5b. Lane bands of 59 um, which gave the north band 115.7 um, read -0.523 ns of setup after the tree against +0.105 ns at the R3 heights (R5a), because the readout's shifters then lost their room in the lane bands. The heights stayed as in R3 up to release 1.2, and every build routed with no routing or DRC fault (R5a, R6). Release 1.3 takes one row from each lane band for the north band (RD-4).
     - Runs R5a and R5b in the run table, and ``scripts/check_floorplan.py`` on every placement.
   * - RF-5
     - Block-wide clk_core skew: the top's own sinks spread over 3.455 to 4.301 ns at global route, and the partitions add 0.263 ns of spread inside, so the spread over every flop is about 1.1 ns against 0.8 ns. The top's stage check and ``make clock-tree`` count each partition only by its pin or its latest flop.
     - high
     - Answered by run TR6, after a wrong answer. ``make clock-tree`` counts each partition by its earliest and latest register. The figures it gave for TR2 (0.584 ns block-wide) and TR5 (0.622 ns) were timed without wire parasitics, since its own extraction never reached the timer, and the 1.1 ns of global route was right: TR5 reads 1.088 ns with the sign-off parasitics. The check now reads the sign-off SPEF and stops on an unannotated clock driver, and with each clock gate balanced on its own TR6 reads 0.582 ns (``runs/clock_figures.rst``).
     - ``make clock-tree LEVEL=sacc_top`` and ``make flat-timing``.
   * - RF-6
     - With the ADC clock mux beside the FIFO's clock gates, the capture flops' clock arrives 1.49 ns after the pin at the slow corner, against the 0.7 ns that the ADC window was planned for. Hold on the ADC inputs is met (+0.24 ns) only through 29 delay cells on the port nets.
     - medium
     - Answered by the second choice. The plan's ADC window section now gives the insertion as built, 1.11 to 1.26 ns behind the partition's pin at the slow corner (run R8), with a hold cell at each of the 30 inputs, and the integration notes give the pins' setup and hold needs from the top's sign-off (release run TR7: 0.61 ns of setup and 0.52 ns of hold at the slow corner).
     - Sign-off hold on the ADC inputs and the hold-buffer report.
   * - RF-7
     - The outline was taken from run R3, which misses setup at extraction, and the fix for it changes placement, with about 5,300 um2 left before 53%.
     - medium
     - Answered. Run R8 meets timing at sign-off at this outline and these band heights, with 211,167 um2 of cells, 52.1% (``make utilization``).
     - ``make utilization`` on that run.
   * - RF-8
     - The plan gave 765.7 um2 of free core per um of height, which was a figure over a change of 20 um that is not a whole number of rows. It is 810.24 um2, the core's width.
     - low
     - Figure corrected.
     - None needed.
   * - RF-9
     - Three plan sentences described the old floorplan: the north band as the largest, a 439 um strip for the west pins, and ADC pins without a port buffer.
     - low
     - Sentences corrected.
     - None needed.
   * - RF-10
     - The route stage prints the router's last antenna count, which comes before the repair hook's own final diode round, and does not fail on a count above zero.
     - low
     - Answered. The routing stage's last step runs up to three more diode rounds and fails on any net still over the rules (``channel_route_repair.tcl``).
     - Sign-off antenna check (passed on R3, R5a, R6 and R8).


Checked and found sound in the first readings: the corner-turn bank mapping with one beat a cycle each way, lane addressing at bins 1 and 2, forwarding across FIFO bubbles, the buffer ping-pong with ``chan_free``, the ADC input delays of 8.0 and 1.0 ns, the die fit of that time (4 x 820 + 3 x 30 = 3,370 um of 3,400), the pin counts on every edge, the port budgets, the SRAM read path, the scan chain counts and the IR-drop split. The clk_core insertion estimate was taken as sound then, and F-1 shows it was not.

Checked and found sound in the reading of the floorplan change: the 2:1 die and its 439 um strip, channel widths of 29.6 and 29.76 um on whole tracks, the pin counts on the new edges, the strip's fill of about 39% outside the SRAM row, the port budgets over the longer distances (the trigger to u_chan3 needs about 3.4 ns of buffered wire of the 7.4 ns left), the ADC window without a port buffer (hold stays positive up to about 1.16 ns of clock insertion), the power grid's drop per strap, and the hold-buffer budgets. The sign-off command still asks for a buffer at every port, so the ADC ports got their buffers back (run TR2), and hold at them is met through the channel's own hold cells (RF-6).

Checked and found sound in the reading of the freeze changes: FIFO order, drops and their count, the full boundary, pointer and select wrap and resets in mid-traffic at 8, 16 and 32 entries and at ADC clocks faster than clk_core; the select assertion, which fires on a forced wrong select; the readout's values against ``sat16((sum + r) >>> READOUT_SHIFT)`` at shifts 0, 31 and random, with the extreme sums; ``row_valid`` only two cycles after a credit; ``readout_active`` and ``chan_free`` against the last beat; and no unknown value on the new registers after reset.

Reset domains and the row stream
--------------------------------

Three faults of release 1.2's RTL were found by working reset and throughput cases cycle by cycle through Mbabane-SACC interface and the plan, and the first layouts of the repairs added RD-4 to RD-7. Two of them lie where zero-delay simulation cannot look, in a reset that is asserted between two registers' clock edges. The repairs change the RTL of both levels, and the layouts were built again (release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RD-1
     - ``adc0_rst_n`` falls just before the clk_core edge that ends a cycle in which the FIFO's read side holds a word. The FIFO's own reset synchronizer cleared ``read_valid``, ``read_word`` and the drop change at once, part-way through the cycle, and 114 flops in 31 registers of trace control and the channel registers (``make reset-domains`` on release 1.2's netlist), which only the core reset clears, each took the old or the cleared value by its own path. A torn sample could reach the row, a descriptor could be removed while no trace started (never retired, its step never complete, its row never sent), and ``DROPPED_WORDS`` and ``OVERRANGE_SAMPLES`` could add partly cleared increments.
     - high
     - The FIFO's read side is cleared only by the core reset. The ADC reset reaches clk_core as a level through ``u_adc_state_sync``, which the core reset clears, and the read side flushes on clock edges while it shows. Two settling registers hold every word read before the level shows until the flush discards it, since the storage and the write pointer are cleared at once. Trace control cuts the trace in the same cycle.
     - ``make reset-domains LEVEL=sacc_channel`` (it failed on release 1.2's netlist with 59 groups of entries and passes on the repaired one); ``+test=adc_reset`` and ``+test=crossing`` for the cut, the retired descriptors and the marked row.
   * - RD-2
     - ``cfg_rst_n`` falls just before the clk_core edge on which ``take_access`` copies a write to ``RANGE_OFFSET``. The core side's copy of the cfg reset fell at once inside ``take_access``, which enables the 49 unreset access flops, so an address and data mixed from two accesses could be written to a register that the processor never addressed. In the same way ``core_rst_n`` cleared the cfg side's ``core_ready`` and acknowledge synchronizer at once, so ``reg_ack`` could rise with the previous read's data.
     - high
     - Each side sees the other side's reset as a level through a ``bit_synchronizer`` that its own reset clears. The acknowledge synchronizer has no reset, the held words load only after two cycles with no request, and the core side takes a request only once it has shown in two cycles in a row. An acknowledge that had crossed before a core reset can still be given in the reset's first 2 or 3 cfg_clk cycles, with that access's own data (Mbabane-SACC interface, Resets).
     - ``make reset-domains LEVEL=sacc_top`` (release 1.2's netlist failed on these groups; the repaired one passes); ``+test=cfg_reset``.
   * - RD-3
     - Four rows ready together with ``row_ready`` high took 1,284 cycles from the first beat to the last, against the plan's 1,024, and a lone row 601 against 512. The arbiter kept a credit counted for four cycles even when the channel did not use it, took no account of the cycle's own pop, let a beat leave only from the buffer, and spent a cycle choosing each segment, so every segment after the first left as four beats, two idle cycles and four beats.
     - medium
     - The credit for the next cycle counts the buffer after this cycle's input and pop and the credits of the last three cycles, and a lapsed credit frees its place at once. A beat can leave from the input register, a segment starts in the cycle its channel is chosen, and the first segment of a row waits for four held beats. The buffer stays at four beats a channel.
     - ``+test=tiles``: ``FIGURE row_cycles_four`` at most 1,024 (1,024) and ``row_cycles_lone`` at most 512 (506).
   * - RD-4
     - With RD-1's two settling registers the channel's north band was 88.4% full after the tree. Timing repair at global route made the legalizer move nine FIFO cells from the band's north-east rows up to 334 um, across the top SRAM into the even lane band, and the incremental route stopped on GRT-0232: over the SRAM the column has no vertical track, and a full route of that database overflowed by 510.
     - high
     - Lane bands of 67.51 um in place of 71.29, which gives the north band 97.75 um. A partial placement blockage of 75% over the north band was tried first and stopped detailed placement (DPL-0036).
     - The channel's global-route stage, which stops on any overflow; its largest move was then 43.7 um.
   * - RD-5
     - With RD-3's arbiter the top missed setup at global route by 1.10 ns after repair (floor -0.5 ns). ``row_ready`` arrives 4.3 ns after the mean clock, takes a hold delay cell at its port, and was the load enable of the 83 word flops of the output beat, through a buffer tree and a mux at each flop (-1.25 ns from ``row_ready`` to ``row_data[7]`` after the tree).
     - high
     - The output beat's words load through a ``clock_gate`` whose enable is the pop, so ``row_ready`` drives one gate enable and the pop's state registers.
     - The top's global-route stage (setup floor) and the sign-off slack check.
   * - RD-6
     - After RD-5 the top's tree stage read -2.29 ns from ``read_ptr`` through the head beat's position compare, the round robin and the beat select to ``row_data``. A first-of-row flag beside each buffered beat took 20 flops, and global placement then stopped on FLW-0923: a top clk_core chain of 501 flops against 500, since the nine chains already held 497 to 499.
     - high
     - One flag a channel, set by the pop of a row's last beat, tells the choice that the head beat starts a row, and the buffer keeps positions without their two low bits (always 0), which frees 38 flops against RD-5's arbiter.
     - The placement stage's scan check (FLW-0923) and the top's stage checks after the tree and at global route.
   * - RD-7
     - TR19, the top's first complete layout of release 1.3, passed sign-off, yet the kit's antenna deck, made to count a diode only on the layers that already join it, marked 8 gates in its merged GDS: the ``row_ready`` input cells of three partitions (up to a ratio of 2,484 against 200), four scan-input cells of partition 2, and one top flop fed by a partition's ``csr_rdata``. Each net reaches the gate on a long lower-metal wire and its driver only through a higher layer. The partition's LEF has no antenna figures, so neither the router's diode repair nor the sign-off command sees these gates.
     - high
     - Before the top's global route, an antenna diode is placed beside each partition input pin and beside each top gate that a partition output drives, and the router joins it on the lowest layers.
     - ``make antenna-strict`` on the top's GDS, a step of ``make signoff`` (it failed on TR19 with the 8 gates).

Checked in the reading of the repairs: that no other register of the RTL is cleared by one reset and read by a register of another in the same clock (``make reset-domains`` lists every such entry, and each that remains has a written reason: SRAM accesses cut by the core reset, and unreset data read only under a valid or an acknowledge that the same reset clears); that the drop count, which also jumps at an ADC reset, waits one cycle longer than the flush level; that every bench run passes on the repaired RTL at both levels; and that the row arbiter's assertions (a beat without a credit, a full buffer, a segment started inside its eight beats) hold in every run.

ECO readiness
-------------

The plan's section ECO readiness (spare cells, the revision field and the metal-only ECO flow of release 1.2) was read against the locked limits, the sign-off checks, the project's own checks and the kit, in the same way. The rows EV-1 to EV-5 come from that reading, and EV-6 to EV-12 from the first runs with spares.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EV-1
     - A detailed route in a new session on a routed database failed twice: DRT-1010 on the jogs to off-grid SRAM pins in the channel, and over 700 Metal1 spacing violations on four changed top nets. A metal-only ECO made that way never reaches sign-off.
     - high
     - Answered. The cause was the clock nets' non-default rules: a new session reads their tapered pin-access wires back without the taper and mends violations that the layout does not have. The ECO route holds the rules' spacing at the layer's own and keeps the untouched rule nets' wires. The SRAM pins are off the 0.48 um tracks at any placement (0.51 um pin pitch), and their jogs read back cleanly, so the macros keep their places.
     - The null ECOs of run record Metal-only ECO flow and the null ECO: first router count 0, no antenna, ``[frozen]`` and sign-off passed on release 1.1's channel and top and on release 1.2's.
   * - EV-2
     - Antenna repair with diodes, and fill, add cells, so the frozen check's ``base_layers`` fails on any rerouted long net.
     - high
     - The ECO flow adds no diode and no fill, and fails on any added, removed or moved cell. Antennas are mended by routing, or by connecting the clusters' spare diodes in metal.
     - The frozen check (``base_layers``, ``placement``) in the sign-off of the null ECO and of the rehearsal.
   * - EV-3
     - The project's own checks took spares for ordinary cells. The placement check failed on spare scan flops that are on no chain and whose clock pin is tied, and a spare delay cell counted as a hold cell (the channel's share would move from 1.910% to 1.916% with one cluster).
     - high
     - One instance-name prefix, ``spare_``, which the placement checks, the hold-cell reports, the cell kinds, scan shift and utilization know, each with a bad case.
     - ``make test-checks`` and ``make test-utilization`` (the spare bad cases in ``tests/cases/checks``), and the release build's own checks.
   * - EV-4
     - A spare flop clocked from the nearest leaf makes that leaf's fanout 9 against the kit's limit of 8, and the same holds for the core-reset buffers, so ``electrical`` fails after the ECO.
     - medium
     - ``make spare-cells`` names, for each cluster, the nearest leaf and reset buffer with a free load and their distance, and an ECO connects a spare flop there (the plan, Clock and reset for a spare flop).
     - ``make spare-cells`` on each routed level; the rehearsal's sign-off ``electrical`` and clock checks (run record ECO rehearsal).
   * - EV-5
     - A rehearsal that patches the testbench cannot pass ``lock``, and would fail ``make signoff`` if it were one of its ECOs.
     - medium
     - The rehearsal has its own target, outside ``make signoff`` and the release. It is signed off in a patched copy with no lock beside it and the same limits file, and its record says so.
     - ``make eco-rehearsal`` and its run record ECO rehearsal.
   * - EV-6
     - The floorplan step's dead-logic removal deleted the unused tie cell of each revision bit, and its tie repair replaced the used one by a new cell, so only 8 of 16 revision cells reached placement and none kept its name.
     - high
     - ``top_revision.tcl`` runs ahead of the floorplan step and marks the 16 cells and their nets dont_touch, and every build stops (FLW-1110, FLW-1111) if a cell is missing.
     - Every top build; the rehearsal's revision change.
   * - EV-7
     - ``global_connect`` skips dont_touch cells, so the revision ties' supply pins were left open and the place checks failed (``supply: u_csr/g_revision[0].u_high/VDD is unconnected``).
     - medium
     - The spares and the revision ties are joined to the rails before they are marked dont_touch.
     - The place checks' supply check in every build.
   * - EV-8
     - The clock picture of the top's tree step destroys cells in a copy of the design, and odb refuses that for dont_touch cells (ODB-0362), so ``make cts-top`` stopped.
     - medium
     - The picture's copy clears dont_touch first.
     - ``make cts-top`` in every build.
   * - EV-9
     - Eight clusters alone took the routed channel to 52.7%, over the 52.4% that the specification's 52% allows.
     - high
     - Nearby tied pins share one tie cell (1,039 to 199 in the channel).
     - ``make utilization``: 51.2% in R13.
   * - EV-10
     - Shared ties took 6,100 um2 out of the channel's cell area, so its 250 hold cells read 1.99% against release 1.1's 1.91% (run R12).
     - medium
     - The channel's global route repairs hold with the tree's 0.05 ns margin, since the routing session repairs it again on extracted wires.
     - ``make hold-buffers``: 234 cells, 1.86% in R13.
   * - EV-11
     - The band above the partitions and the channels between them hold no free row, so the top's 128 ADC port buffers are up to 1,600 um from a spare.
     - low
     - None. The plan states the figure, and every other cell of the top is within 360 um of each kind.
     - ``make spare-cells`` against the plan's figure.
   * - EV-12
     - Two of the channel's clusters have no clock leaf with a free load nearer than 279 and 401 um, because their band's leaves are full.
     - low
     - None in the base layers. The plan gives the skew that the longer wire costs and the spare buffer as a way round it.
     - ``make spare-cells`` lists each cluster's nearest free leaf and reset buffer.
