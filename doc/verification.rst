Verification
============

The top-level testbench (``tb/``, top module ``sacc_tb``) is self-checking and was written from Mbabane-SACC interface and the plan, not from the RTL. It drives all four ADC ports, the register port, the synthesizer handshake and the three streams, and checks every row, spectrum and register read against its own scoreboard and the Python reference model (``model/sacc_model.py``). The model also generates the directed cases in ``tests/cases/``, and ``tests/test_model.py`` regenerates them and compares them with the committed files. The channel is tested where it stands, inside the top's bench.

Runs
----

Each run is one entry of the bench's plusargs, and all twelve together take about 30 s of simulation (``rtl_simulation_s`` 31.7 at the top in the sign-off command's bench check, commit 3a9d0cf).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it does
   * - ``+test=workload``
     - a full 64-step sweep with two traces a step in all four channels and 190 tiles back to back at the real clock periods; every row and spectrum checked; the activity for power
   * - ``+test=tiles``
     - five directed tiles back to back with ``spec_ready`` high; prints ``FIGURE spectrum_cycles``. Then, with ``row_ready`` held high and ``TRACES_PER_STEP`` at 1, one step whose four rows are ready together and one whose rows do not overlap (``RANGE_OFFSET`` 0, 4,000, 8,000 and 12,000 in channels 0 to 3); prints ``FIGURE row_cycles_four`` and ``row_cycles_lone``
   * - ``+test=bins``
     - bins 1, 2, 4 and 8 at odd range offsets, steps of one, two and three traces, pump-on and pump-off, first traces at bins 4 and 8; rows equal to the model's directed cases
   * - ``+test=saturation``
     - 16-bit saturation both ways with ``READOUT_SHIFT`` from 0 to 31
   * - ``+test=backpressure``
     - random ``row_ready`` and ``spec_ready`` and gaps in ``tile_valid``; no beat lost or repeated
   * - ``+test=overflow``
     - ADC clocks at 8 ns with traces running; the sums are decoded against the words that each trace took; prints ``FIGURE channel_samples_per_cycle``
   * - ``+test=resets +seed=1``, ``+seed=2``
     - each reset alone in mid-traffic at its minimum length, all resets together from a seeded random start, and an access in the first cycle after each reset ends
   * - ``+test=adc_reset``
     - an ADC reset held across two steps in mid-sweep, a first trace cut by an ADC reset, a later trace cut, a trigger just after an ADC reset, and the first words after an ADC reset, marked by overrange flags
   * - ``+test=crossing``
     - a minimum-length ADC reset moved one ADC cycle a step across the trigger crossing, then a trigger interval shorter than the trace
   * - ``+test=cfg_reset``
     - ``cfg_rst_n`` and ``core_rst_n`` in each of 24 core cycles of a register write and of a read. An acknowledge that rises in the first three cfg_clk cycles of a core reset counts as given before the reset, since the cfg side sees the reset through a synchronizer (Mbabane-SACC interface, Resets)
   * - ``+test=registers``
     - the register map, reset values, unmapped addresses, write-to-clear counters, the sequencer's holdoff before a new step, a continuous sweep across step 63 with ``TRACES_PER_STEP`` at 0 while every ADC is held in reset with its clock stopped, and a test-mode phase in which clk_core clocks every domain with the ADC clocks and cfg_clk stopped

Checks in every run: the stream rules on all three streams, each spectrum's 16 beats consecutive, no synthesizer retune while any trace is being recorded (the ADC model's data depends on ``synth_step``), and a trace start within the two ADC edges that Mbabane-SACC interface, Trigger alignment allows. The RTL's assertions (no read and write of one two-port SRAM address in a cycle, no lane contribution on the bank that the readout reads, one row waiting at most, no read and write of one corner-turn bank in a cycle, a free reorder slot for every beat, room in the row arbiter for every beat, and the readout's row settings unchanged in the cycle before the scaled registers load, which is the proof of the readout's two-cycle path in the channel's constraints) are active in every run. All runs also pass from an all-ones and from a random start state.

Figures
-------

=================================  ======  ==============  ===========================
figure                             value   limit           run
=================================  ======  ==============  ===========================
``channel_samples_per_cycle``      2.0     at least 2.0    ``+test=overflow``
``spectrum_cycles``                16.0    at most 16.0    ``+test=tiles``
``row_cycles_four``                1,024   at most 1,024   ``+test=tiles``
``row_cycles_lone``                506     at most 512     ``+test=tiles``
=================================  ======  ==============  ===========================

The samples figure counts ``DROPPED_WORDS`` only with the ADC clocks stopped and the FIFO drained, over two windows that start and end at the same clk_core phase, and takes the difference of the windows, over which the FIFO stays full. That leaves no error at the window's edges.

The two row figures count clk_core cycles from the edge that takes the first beat to the edge that takes the last, the four rows of a step together and each lone row alone, against the plan's 1,024 and 512 cycles (Mbabane-SACC design plan, Data flow and throughput). The row arbiter before its repair gave 1,284 and 601 in this run (the bench at commit 281d60a, with the arbiter of release 1.2).

Mutants
-------

The sign-off command's mutant check on the RTL of release 1.3 (``signoff run ... --only lock,design,bench,coverage,mutants``, as in CI; channel at commit 5bfa7c9, top at 1f97da8) catches 30 of 30 mutants in the channel with 20 of 20 in control logic, and 26 of 30 at the top (86.7%, at least 85% required) with 19 of 20 in control logic (95%, at least 70% required). The survivors and why no test at the ports reaches them:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - level
     - survivor
     - reason
   * - top
     - clear of ``REFUSED_TRIGGERS`` decoded on register 0x04
     - the counter cannot count at the top, since the queue holds at most one descriptor; the bench checks that it reads 0
   * - top
     - descriptor queue append slot
     - matters only with two or more descriptors queued, which the sequencer never allows
   * - top
     - ``row_start`` of a channel's trace control never reset
     - clk_core runs through every reset and the register reloads a cleared value on the first edge, so no start state within the reset rules shows it
   * - top, control
     - slot 2 of a channel's descriptor queue taken as the last of its step whenever it is retired
     - the same as the append slot: the queue holds one descriptor at most in ``sacc_top``
   * - top
     - the test-mode select of channel 1's core reset synchronizer inverted
     - in ``func`` the channel's core logic then takes the reset pin itself, so it leaves reset two clk_core edges before the rest of the block; nothing at the ports depends on those two edges, since the top's own registers, which every access and trigger passes, leave reset on the second edge. In test mode the bench releases the resets and waits four cycles, and the synchronizer's pass-through is checked on the netlist by ``make scan-shift``

The channel's survivor in that run was the ADC start-up count compared against 2 instead of 3. It lets the capture unit write one ADC cycle early after an ADC reset, so the samples of the fifth adc_clk edge after the pin rises reach the FIFO. The ADC domain leaves reset on the second edge after the pin rises (Mbabane-SACC design plan, Wrappers), and the capture unit then writes nothing for four ADC cycles (Mbabane-SACC design plan, ADC capture and sample FIFO), so those samples must never be read. ``+test=adc_reset`` now sets both overrange flags of channel 0 on every sample from the reset's first edge to the fifth edge after the pin rises, and one flag on the tenth edge, which is counted even after the latest release that Mbabane-SACC interface, Resets allows. ``OVERRANGE_SAMPLES`` must then read exactly 1. In the sign-off command's bench check on the channel (``--only lock,design,bench``) every run passes on the RTL, and with this mutant edited into a copy of the RTL ``+test=adc_reset`` fails with ``OVERRANGE_SAMPLES`` at 3. The mutant check, run again with this test on the frozen RTL, caught it with the other 29.

Reset domains
-------------

Zero-delay simulation cannot show a reset that is asserted asynchronously in the middle of a cycle on registers whose outputs feed registers of another reset in the same clock, because there every register sees the clear at once. ``make reset-domains LEVEL=...`` therefore reads the synthesized netlist in ``func``, with ``test_mode`` and ``scan_en`` at 0, traces every register's clock and asynchronous clear to the ports through the kit's Liberty functions and through the synchronizer flops, and lists each register that a reset clears asynchronously and whose output reaches, through logic alone, the data of a register, a clock gate's enable or an SRAM input of the same clock that this reset does not clear. At the top it links the channel's netlist in, so it sees through the partitions. Each entry needs a written reason in ``scripts/checks/reset_domains_LEVEL.txt``, and the check fails on an entry without one, on a reason that matches nothing, on a line it cannot parse and on a cell it cannot classify. Its bad case (``tests/cases/checks/reset_sync_enable*``, in ``make test-checks``) is a reset synchronizer's output in the enable of an unreset register.

On the RTL of release 1.2 the check failed at both levels: in the channel 59 groups of 324 entries without a reason, the FIFO read side cleared by ``adc_rst_n`` into trace control and the channel registers, and at the top the same in each channel plus the register port's cross-side synchronizers (``cfg_rst_n`` into the core side's access words, ``core_rst_n`` into the cfg side's acknowledge and read data). The entries that remain on the current RTL are those of the reasons files: accesses to the lanes' and the corner turn's SRAMs cut by a core reset, whose contents are written again before they are read after that reset, and unreset data registers read only under a valid or an acknowledge that the same reset clears.

Known weaknesses
----------------

- The strict round-robin order of row segments is not checked, only that each segment is eight beats of one channel aligned to 32 positions, because which channels have a segment ready is not visible at the pins.
- Under FIFO overflow only bins 1 and 2 with offset 0 and pump-on traces are checked.
- A register write performed twice inside the block cannot be seen at the ports. The bench checks one acknowledge per request and the outcomes of Mbabane-SACC interface, Resets.
- The point where an ADC reset cuts a later trace is searched over 40 words, since the specification gives no exact figure, and ``MISSED_TRACES`` is checked as a range where a reset starts or ends near a trace.
- The test-mode phase uses a fixed ADC word for each channel, so it shows the clock and reset paths but not word-by-word alignment in test mode.
- The synthesizer acknowledge delay is fixed in each run.
- The race of a reset against a transfer between clock domains is checked in the netlist (``make reset-domains``), not in simulation, where a reset never lands between two registers' clock edges.
- The row figures are measured in one run at one seed, with the four rows ready within a few cycles of each other.
- The 32-bit saturation is exercised only by the model's own tests, since no run can reach it.

Coverage
--------

The sign-off command's coverage check on the RTL of release 1.3 (CI's configuration, the top at commit 1f97da8 and the channel at 5bfa7c9) reaches 99.2% of lines (1,090 of 1,099) and 99.0% of branches (478 of 483) on the top's bench, and 98.5% of lines (595 of 604) and 97.9% of branches (235 of 240) in the channel, which is measured through the top's bench as ``sacc_tb.dut.u_chan0`` to ``u_chan3``; at least 90% is required of each. The five branches not reached are the same at both levels: the two 32-bit saturation arms of the accumulate loop (``chan_accum_lane.sv``, lines 191 and 193), the saturation of a channel counter at 0xFFFF (``chan_csr.sv``, line 44), the clear of ``REFUSED_TRIGGERS`` (``chan_csr.sv``, line 114) and the removal of a second queued descriptor (``chan_trace_ctrl.sv``, line 182). None of them can be reached at the top's ports in a run of this length (see the mutant survivors). CI runs the coverage check on both levels beside the bench and mutants.

Gate-level simulation
---------------------

The sign-off command's gatesim check ran every one of the twelve bench runs on the synthesized netlist and on the final routed netlist of each level, each from four start states (three random seeds and all ones): 24 items at each level, all passed, in the sign-off runs of R9 (1,261 s) and TR5 (2,522 s), again in the release build's run of R10 (669 s), on the top of release 1.1 in the sign-off run of TR10 (695 s), and on release 1.3's channel and top in the release build's sign-off runs of R17 and TR20. The runs use the kit's cell models with zero delay, so they show the netlists' function and reset behaviour, not their timing, which the sign-off timing checks and ``make flat-timing`` cover.

Other checks
------------

The project's four-state simulation (``make four-state``, Icarus) drives every input to a known value, asserts and releases each reset, and checks the nine single-bit outputs of ``sacc_top`` for X and Z in every core cycle: none in 1,153 cycles (``make signoff`` from a clean checkout, at R9 and TR5, and in the release build).

The scan shift simulation (``make scan-shift``) shifts an alternating pattern and its complement through every chain of the routed netlists, with the chain lengths of the scan stitch report. The channel's runs are those of ``make signoff``, and the top of release 1.1 was run on its own (``make scan-shift LEVEL=sacc_top``):

- the channel (R9, and R10 in the release build): six chains of 197, 190, 190, 445, 436 and 435 flops, each out after as many cycles as it has flops;
- the top (run TR10): 34 chains, 24 through the four partitions, nine clk_core chains of 497 to 499 flops and the cfg_clk chain of 90, each out after its own length.

This answers design review row DR-3: the reset synchronizers pass their pins through in test mode, and a shifted pattern crosses every reset synchronizer's scan flop without resetting a domain.

The antenna check (``make antenna-strict``) runs the kit's antenna deck on the top's merged GDS, edited at run time so that a diode protects a gate only on the layers that already join it. The sign-off command does not check the gates behind the partitions' pins, whose LEF has no antenna figures. The check is a step of ``make signoff``, and its bad case (``tests/cases/checks/antenna_gate.py``, a gate under 300 um of Metal1) is in ``make test-checks``. It failed on TR19's GDS with 8 gates, before the partitions' edge diodes (review row RD-7).

Release 1.2's spare flops are on no chain by design, and the scan shift simulation counts them apart (16 in the channel, 32 at the top, run R13 and TR13), as do the placement checks. The project's checks know the spare cells by their ``spare_`` prefix, and each check that treats them apart has a bad case in ``tests/cases/checks`` on which it fails: a spare flop stitched into a chain, a spare delay cell taken for a hold cell, a cluster that lacks a kind, a tie cell over 8 pins, a spare that is not FIXED, and a cell that breaks the naming. The ECO check (``make test-eco-check``) fails on a copy of the routed channel with one cell added, removed, resized and moved, a net without wires, a gate input on a long stub and a route log that ends on violations.

The ECO rehearsal patches the testbench (``BLOCK_ID`` 0x5ACC0002 and a new status bit) in a copy of the repository and runs it there on the patched RTL and on the ECO's netlist. The locked testbench itself is unchanged in release 1.2 and passes on both levels (run record ECO rehearsal).
