Verification
============

The chip is verified at its pins by a self-checking testbench,
``chepstow_tb``, written from the specification and the interface
description alone. It instantiates ``chepstow`` once as ``dut`` with its
default parameters, models the board around it, and never looks inside the
design. The reference model supplies the input symbols and the expected
transport stream of each case in ``tests/cases``, and the testbench checks
every external SRAM access and every stream byte against them.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Role
   * - ``chepstow_tb``
     - Clocks, ``rst_n``, the symbol source, the register sequences of each
       run and the final counter comparison
   * - ``ext_sram``
     - The 1M x 16 flow-through SRAM of the interface description. Cells that
       the preload does not list read 0. Read data is driven from a random
       time of up to 8.7 ns after the edge, with random data before it. The
       outputs turn on and off at the limits of the SRAM requirements, and
       any overlap with the chip's drive fails the run
   * - ``tdi_checker``
     - Replays the deinterleaver of the specification on the symbols sent and
       checks the address and data of every SRAM write
   * - ``spi_host``
     - SPI mode 0 at 10 MHz with the command, dummy and data bytes of the
       interface description. MISO is sampled at the rising edge
   * - ``ts_monitor``
     - Samples ``ts_valid``, ``ts_sync`` and ``ts_data`` at each rising edge of
       the ``ts_clk`` pin and compares every byte with the expected stream.
       The pins may change only one ``core_clk`` period after a rising edge
       of ``ts_clk``, or to 0 when a reset asserts

``core_clk`` runs at the period given by ``+period_ns`` (8.696 ns in every
run), ``sym_clk`` at 33.069 ns with a random phase, and ``spi_sclk`` at
100 ns during transfers. Symbols are sent one every four ``sym_clk`` cycles,
with the header gap of 456 symbol periods where the case asks for it, except
before the first symbol of a run.
Inputs change a random 1 to 14.9 ns after the clock edge that they follow.

Every run opens with ``rst_n`` low for 100 ns, the minimum length, and no
output is judged before that reset has acted. The reset begins 1 ns into the
run, and ``ext_sram`` judges and stores nothing before it: a gate netlist
starts from a random state, in which ``sram_clk`` can rise at time 0 with the
chip driving the bus. Before run 014 the model judged that edge, and all ten
gate runs on run 013's netlist with seeds 2 and 3 failed on it.

Checks in every run
-------------------

The following rules are checked for the whole of every run. A run fails at
the first broken rule and counts the rest.

* The chip drives ``sram_dq`` only in write cycles. The testbench pulls the
  bus weakly to a pattern that changes every cycle, so that a chip that
  drives the bus outside a write, or during read data, is seen.
* The chip and the SRAM never drive ``sram_dq`` at once. ``ext_sram`` turns
  its outputs on 1.0 ns (tCLZ) after the edge that samples a read, and
  keeps them on until 5.0 ns (tCHZ) after the edge that samples a write or
  deselect, or 5.0 ns (tOHZ) after ``sram_oe_n`` rises. It drives at pull
  strength, below the chip's pads and above the board's weak pull, and
  never touches the bus otherwise. Just after every ``core_clk`` edge and
  at each of its turn-ons it reads the bus's strength: a bit at strong
  strength is driven by the chip, and ``contention on sram_dq`` is
  reported when that happens while the SRAM's outputs are on. The
  two-state simulator shows no strength, so under it the check sees the
  chip's drive only on bits whose value differs from the SRAM's, and the
  output edge classes leave ``sram_dq`` out. ``make eco-contention`` runs
  the sustained test in four states for the full check.
* Every visit is read, turnaround, gap and write. A read is followed by a
  turnaround with the SRAM deselected and ``sram_oe_n`` low, a turnaround by
  a gap with all three controls high, and every write comes after a gap.
  ``sram_oe_n`` is low only in a read cycle or the data phase that follows
  it, and it is low throughout that data phase.
* Every address lies below 1,326 M.
* Every write goes to the cell that the deinterleaver formula gives for the
  next symbol sent, with that symbol's value, and the cell was read before.
  Symbols before the first frame mark after a datapath reset must cause no
  access.
* ``sram_clk`` runs at twice and ``ts_clk`` at eight times the ``core_clk``
  period while ``rst_n`` is high.
* ``spi_miso`` is 0 while ``spi_cs_n`` is high, and the dummy byte of every
  read is 0.
* ``ts_sync`` is never high without ``ts_valid``, and no packet is longer
  than 188 bytes.
* The outputs that change at one core edge belong to one class of edge
  (below), and every output but ``sram_dq`` and ``spi_miso`` changes only at
  a rising ``core_clk`` edge.

Edge classes
~~~~~~~~~~~~

Just after every rising ``core_clk`` edge the testbench compares the
outputs with those after the edge before. The set that changed must fit
one class. The bounce estimate takes the same classes, each with its own
outputs (Netlist checks, I/O bounce).

.. list-table::
   :header-rows: 1

   * - Class
     - Edge
     - Outputs that may change
   * - read start
     - ``sram_clk`` rises
     - ``sram_addr``, the three controls, and the data pads released
   * - write start
     - ``sram_clk`` rises
     - ``sram_ce_n``, ``sram_we_n`` and the data pads, the address held
   * - turnaround
     - ``sram_clk`` rises
     - ``sram_ce_n``
   * - gap
     - ``sram_clk`` rises
     - ``sram_oe_n``
   * - write end
     - ``sram_clk`` rises
     - ``sram_ce_n``, ``sram_we_n``, and the data pads released
   * - stream
     - ``sram_clk`` falls, one edge after ``ts_clk`` rose
     - ``ts_data``, ``ts_valid``, ``ts_sync``
   * - datapath reset
     - any, shortly after a write that sets ``CTRL.dp_reset`` or
       ``MBIST_CTRL.start``
     - every SRAM and stream output, to its idle value

``sram_clk``, ``ts_clk`` and ``spi_miso`` may change at any edge. A data pad
that turns off is counted as released, since it drives no edge. At the end
of each run the testbench prints a line that gives, for each class, the
number of edges and the most outputs that changed at one of them, and the
number of edges outside the classes, which must be 0::

   BENCH edge classes: read start ... edges, up to ... outputs; ...; 0 edges outside the classes

A class ``mixed`` is printed only when some edge fits no class.

At the end of a case the testbench waits until the whole expected stream
has arrived and the stream has been idle for 100 ``ts_clk`` cycles. It then
reads ``FRAMES``, ``BLOCKS``, ``BCH_CORRECTED``, ``BCH_FAILED``, ``PACKETS``
and ``SYNC_ERRORS`` in one burst and compares them with the case's
``expected_counts.memh``. ``STATUS.sym_overflow`` and ``STATUS.llr_overflow``
must both be clear, so any dropped symbol or LLR word fails the run, and
``STATUS.frame_lock`` must be set.

Before each frame mark is sent, the testbench writes that frame's ``MODE``
and ``ITER`` in one burst. The first frame's values are written before the
first symbol and followed by a datapath reset, because the depth is taken
when that reset ends.

Runs
----

A run passes when its last line is ``BENCH PASS``. The design review's
findings are cited by their number in that document's table.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What it does and checks
     - Covers
   * - ``sustained``
     - Six whole 64QAM frames at the real symbol timing with header gaps,
       two at each rate, at 7 iterations. After each rate's frames it reads
       ``BLOCK_CYCLES`` and ``BLOCK_CYCLES_MAX``, and prints ``FIGURE
       ldpc_block_cycles`` with the largest. It fails above 21,296 cycles.
       From the mark of the second frame to the mark of the last it counts
       the busy ``sram_clk`` cycles (select, ``sram_oe_n`` low, or a gap) and
       prints their share as ``FIGURE sram_bus_occupancy_pct``, and it fails
       unless there are four for each visit
     - Throughput requirement, SRAM bandwidth, findings 1 to 3, and the
       activity for power
   * - ``qam_mix``
     - 16QAM rates 0.6 and 0.8, 4QAM rate 0.4 and 64QAM rate 0.4, with the
       mode changed at each frame mark
     - Demapper, mode changes at frame marks, finding 4
   * - ``depth720``
     - Two 64QAM frames and one 16QAM frame at M = 720
     - Deinterleaver at the larger depth and its highest addresses
   * - ``short_frame``
     - 300 symbols without a mark, a whole frame, a frame cut by the next
       mark after 1,000 symbols, and two whole frames
     - Finding 11
   * - ``dp_reset``
     - Two frames, drained, then ``CTRL.dp_reset`` with symbols still
       arriving, then two more frames that follow the restarted pointers.
       During the reset the SRAM and stream pins must be idle while both
       forwarded clocks run, ``STATUS.dp_in_reset`` set and ``frame_lock``
       clear. The first transfer after it reads ``STATUS``
     - Datapath reset alone, in mid-traffic, with an access right after it
   * - ``mbist``
     - The ``clean`` frame, with MBIST started over SPI while its first block
       decodes and symbols keep arriving. The stream must stop at once and
       stay idle, the SRAM pins must be idle, and ``MBIST_STATUS`` must show
       busy. A status read timed to one ``core_clk`` cycle before the end of
       the specified 10,270 cycles must still show busy, and the next one
       done without a fail, with ``MBIST_FAIL`` 0. The frame is then sent
       again and must decode exactly, with every symbol written correctly.
       A second MBIST run follows, and a read timed to two cycles after its
       end must show done and not busy
     - Finding 8, MBIST run length
   * - ``spi``
     - Every register's reset value in one read burst that wraps from 0x7F
       to 0x00, writes to read-only and unmapped addresses, write and read
       back, bursts, a byte and a command cut short, the ``CTRL`` bits, the
       high-byte latch of ``FRAMES`` across 256 marks, ``CTRL.clear``, a FIFO
       overrun that sets ``sym_overflow``, and a transfer at once after each
       reset
     - Findings 5 and 6
   * - ``resets``
     - From a random start state, ``rst_n`` at 100 ns at a random moment
       while the first block of ``depth720`` decodes. A transfer starts as
       ``rst_n`` rises, and symbols arrive at every ``sym_clk`` edge. The
       symbol at the 8th edge after the reset must be the first one written.
       The first block must then decode exactly
     - Chip reset alone, in mid-traffic, at minimum length, finding 7
   * - ``sym_reset``
     - From a random start state, 16 trials of ``CTRL.sym_reset``, each
       asserted at a different offset from a symbol, so that the trials
       cover every core cycle of a FIFO transfer. The symbols written must
       be those sent with one contiguous run dropped, and the first written
       after the reset must be the one at the 8th ``sym_clk`` edge after the
       write that clears it
     - Symbol-input reset alone, finding 7
   * - ``resets_together``
     - From a random start state, ``rst_n`` at 100 ns while both register
       resets are held, then the datapath reset inside the symbol-input
       reset and released first. After each, the first transfer and the
       symbol at the 8th edge are checked, and the ``clean`` frame (one
       64QAM rate 0.8 frame without noise) must then decode exactly
     - Overlapping resets, finding 7

You run them all with ``tb/run.sh`` from the project root. It builds the
testbench with Verilator, takes the design files and the runs from
``design.json`` (the runs are also listed in ``tb/runs.txt``), and prints
each run's result and time. Set ``BENCH_BUILD`` to choose the build folder,
``JOBS`` for the number of runs side by side, and ``PERIOD_NS`` to change the
``core_clk`` period. ``DESIGN_FILES`` and ``RUNS`` (plusargs, one run a line)
take the place of the design files and runs of ``design.json``.

The testbench files and the case data are locked: they are release 1.1's,
and releases 2.0 and 2.1 run them as they are.

Unit testbenches
----------------

Each unit testbench drives its inputs 1 ns after the clock edge. Driven at
the edge, the two-state simulator let a register on a functional clock gate
take the new value, a cycle early, while the chip's own registers change
only after their clock-to-output time. The SPI, MBIST, deinterleaver and
demapper testbenches were changed so for release 2.0.

``tests/lane`` runs one LDPC lane of release 2.0 beside release 1.1's lane,
which it reads from release 1.1's commit (``ec21b10``), on the same random
inputs, and compares every output in every cycle: six seeds of 2,000,000
cycles in ``make units``. The ring phase counts up by one every cycle and
``stage_load`` comes only at ring phases 2 and 6, as the control and check
store produce them; every other input is random in every cycle. A lane that
reads its old rings one stage early is built beside it and must fail, and
does (1,751,541 mismatches). Two assertions in ``ldpc`` hold the rule that
the lanes' gates rely on (``a_ring_phase``, ``a_load_on_half``), and
``ldpc_copy`` and ``mbist`` assert that they stay quiet while their gate is
closed. The chip testbench is built without assertions, so these run in the
LDPC unit testbench and the four-state runs.

The deinterleaver and stream testbenches (``tests/units``, ``tdi`` and
``ts_out``) drive the chip reset and the datapath reset apart, and are built
with assertions. ``tdi`` applies eight datapath resets in mid-traffic, one
after an edge of each ``sram_phase`` value in each bus cycle (read,
turnaround, gap, write), and checks that the SRAM pins change only at an
edge that raises ``sram_clk``, rest from the first such edge of the reset and
stay at rest until it ends. ``a_pins_on_phase`` runs through all of them.
``ts_out`` drops the datapath reset just after the edge before, the edge of
and the edge after the launch of a packet's last byte and of a wrong first
byte, and compares ``packet_sent`` and ``sync_error`` with the packets and
sync bytes that its receiver took from the pins. A copy of ``xsram_if`` that
clears its pins at once in a datapath reset fails ``tdi`` (the assertion and
the testbench's own check), and release 2.1's ``ts_out``, whose two pulse
registers took the datapath reset, fails ``ts_out``.

Testbench at the pins
---------------------

``tests/pins`` runs the chip's RTL with the chip testbench's SRAM, SPI and
stream models in three tests, each under 20 s, as part of ``make units``.
Because the simulator has no drive strengths, it reads whether the chip
drives ``sram_dq`` from the enables of the 16 data pads, its only look
inside the design.

.. list-table::
   :header-rows: 1

   * - Test
     - What it does and checks
   * - ``ring_overflow``
     - Two 64QAM rate 0.8 frames at the peak symbol rate with ``ITER`` =
       15. The LLR ring fills twice, and block 2 of the first frame and block
       1 of the second are lost whole (the second by about 360 cycles).
       ``STATUS.llr_overflow`` must rise inside each of those blocks. Every
       other block must come out as the model gives it, with the descrambler
       stepped over the lost blocks, so that block 2 of the second frame is
       descrambled from bit 12,032. The case data come from
       ``model/make_vectors.py`` (``tests/cases/ring_overflow``), which is
       told the lost blocks because the chip's timing decides them
   * - ``dp_reset_pins``
     - One-block 64QAM frames at ``ITER`` = 1, with a datapath reset by
       ``CTRL`` and by ``MBIST_CTRL`` at each of the eight ``core_clk``
       edges of a ``ts_clk`` period. A monitor judges every ``core_clk``
       edge of the run: the SRAM pins change only at an edge that raises
       ``sram_clk``, the stream pins only at the launch edge after a rising
       ``ts_clk``, never both at one edge, and in a reset each group rests at
       its first such edge. ``rst_n`` low must put every output at rest at
       once
   * - ``dp_reset_counts``
     - The same traffic, with a datapath reset by ``CTRL`` whose write takes
       effect two edges before, one edge before and at the launch edge L of
       a packet's last byte, and again of a wrong first byte (a first byte
       other than 0x47). The write that takes effect at L - 1 raises the
       reset's hold register at L, so the byte stays on the pins for the
       receiver. While each reset holds, ``PACKETS`` and ``SYNC_ERRORS``
       must equal the packets whose last byte and the wrong first bytes that
       the receiver took since the chip reset. L is predicted from the even
       spacing of the first three packets of a block, and each trial checks
       afterwards from the pins that its target byte was launched at L, and
       is repeated if not

Release 2.0's RTL fails the first two tests: block 2 of the second frame
comes out descrambled from bit 6,016 (first byte 0xE6, four sync errors), and
its datapath reset moves both pin groups at one core edge. Release 2.1's RTL
fails ``dp_reset_counts`` at L - 1: a whole packet and a wrong first byte
reach the receiver, and neither is counted.

The prediction of L rests on the packets of a block leaving at a fixed
spacing (3,112 core edges at ``ITER`` = 1), which follows from the BCH
decoder's fixed time a sub-block and is not part of the interface. In the
trials two edges before L the queue is emptied before L, so only the byte
before it (for a last byte) backs the prediction, and nothing at the pins
for a first byte.

The lost blocks of ``ring_overflow`` are set by the decoder's timing, and
the second finds the ring full only about 360 cycles before the decoder
frees it. A change of the decoder's timing can therefore move the lost
blocks, and the case must then be generated again with the new ones.

Reading the rules
-----------------

Where the interface description leaves room, the testbench takes these
readings.

* ``sram_oe_n`` must be low in the data phase of a read, because the SRAM
  drives only while it is low. A datapath reset that idles the pins in that
  phase is allowed.
* ``MBIST_CTRL`` reads 0, as an unlisted address would.
* The expected stream of ``dp_reset`` holds every packet of the first two
  frames, so the reset is made once they have arrived.
* After a chip reset or MBIST, the testbench reloads the SRAM preload and
  restarts the case, because the deinterleaver pointers start again from 0.
* A datapath reset may idle the SRAM and stream outputs all at one edge.
  The edge class monitor takes such an edge as the datapath reset class
  from the start of a write that sets ``CTRL.dp_reset`` or
  ``MBIST_CTRL.start`` until 50 ``core_clk`` cycles after its end. This
  reading is wider than the interface, which gives each group its own
  launch edge in a datapath reset, so the pin testbench below holds the
  chip to the interface there.
* The MBIST start write and a status read may each take effect one
  ``core_clk`` edge late, so the run length is checked with a cycle of play
  on each side. The testbench counts ``core_clk`` edges from the start
  write's last rising ``spi_sclk`` edge to the last rising edge of the read's
  command byte, and places both edges in the middle of a ``core_clk`` cycle.
  Busy must read 1 at 10,269 cycles and 0 at 10,272, so a run of 10,269 to
  10,271 cycles passes.

Not checked
-----------

Counter saturation at 0xFFFF and the outcomes of ``CTRL.clear`` meeting a
counter increment or a sticky event in the same cycle are not exercised.
``STATUS.llr_overflow`` is exercised only by the pin testbench. The scan and capture modes are left to the
scan shift simulation. Only ``FRAMES`` is compared in ``mbist``, and the BCH
counters are not compared in ``resets``, because their streams are cut. The
steps of the MBIST sequence are not timed one by one at the macro pins. Only
their sum, the run length, is checked.

Known weaknesses
----------------

These were found by reading the RTL and the run logs. None of them changes
what is seen at the pins.

The demapper's out-of-range read of ``metric_q`` while idle, listed here
until run 015, was fixed after the freeze: the read index is clamped to the
last metric.

* The ``short_frame``, ``qam_mix`` and ``depth720`` runs fail in the
  four-state simulator, on every release, and pass in the two-state one.
  The cause is in the locked testbench. ``send_case_symbols`` forks
  ``write_frame_config(frame + 1)`` with ``join_none`` and then increments
  ``frame``. A forked process starts only when its parent blocks (IEEE
  1800-2017, section 9.3.2), so the argument is read after the increment,
  and at the mark of frame N the testbench writes the settings of frame
  N + 2. In ``short_frame`` that is frame 3, which does not exist, so MODE
  and ITER are written as 0xFF. Frame 2 is then decoded at 64QAM, rate 0.8
  and 15 iterations, the decoder falls behind, a block is dropped, and the
  run ends on the watchdog after 3,760 of 3,948 stream bytes (the first
  wrong byte is 2,256, the first of frame 2). The two-state simulator reads
  the argument when it forks, so it writes frame 2's settings. The design
  agrees with the model in both simulators up to the wrong setting. A task
  that takes the frame number as its own argument and forks the write
  inside it fixes the testbench in both simulators, but the file is locked,
  so the runs stay failing in four states. ``sustained`` passes because the
  settings written by mistake equal the right ones, and ``dp_reset`` writes
  them again before its reset.
* ``a_pins_on_phase`` compares the SRAM pins at successive ``core_clk``
  edges, so a change just after an edge that raises ``sram_clk`` counts as
  a change at that edge. A pin cleared between edges by a reset is caught
  by the ``tdi`` testbench's own timing check and by the pin testbench,
  not by the assertion alone.
* ``xsram_if`` brings its pins to rest only if the datapath reset lasts
  until the next edge that raises ``sram_clk``, two ``core_clk`` cycles at
  most. The chip's reset synchronizer holds it longer than that, and the
  unit testbench uses resets of 3 to 10 cycles, so shorter ones are not
  exercised.
* The testbench runs take close to the 40 s that keeps the sign-off
  command's gate simulation and mutant runs short. The command measured all
  runs together at 46 s in run 010, over that time, and at 30.1 s, 35.1 s
  and 33.7 s in runs 013, 014 and 015 and 30.6 s in run 017 on the present machine
  (``rtl_simulation_s``), under it with little margin, and at 40 s in run 025
  and 58 s in run 026. On the day of run 026 release 2.1's RTL measured 56 s
  and release 2.2's 62 s, each run alone, so the rise comes from the machine
  and not from the design.

Mutant survivors
----------------

The sign-off mutant run (run 004) left one survivor, a stuck bit 0 in the
next value of the MBIST controller's wait counter (``rtl/mbist.sv``). Every
wait then counts down in steps of two, so the entry and drain waits end 4
cycles early and the four 3-cycle steps one cycle early. The wrapper
assertion still sees the single quiet cycle that it requires, but the run is
12 cycles short. The ``mbist`` run now times a status read to the specified
run length and catches it. With the mutation reproduced in a local copy of
``rtl/mbist.sv`` (the counter's decrement with bit 0 cleared), the run
fails:

.. code-block:: text

   BENCH 288915.0 ns: MBIST_STATUS 02, read 10269 cycles after the start
   BENCH ERROR 288915.0 ns: MBIST_STATUS is 02 a cycle before the run's end, expected 01
   BENCH FAIL

With the RTL as committed it passes:

.. code-block:: text

   BENCH 288915.0 ns: MBIST_STATUS 01, read 10269 cycles after the start
   BENCH 1172263.3 ns: MBIST_STATUS 02, read 10272 cycles after the start
   BENCH PASS

The second read was seen to fail in the same way on a run made two cycles
longer (the drain wait loaded with 10), with ``MBIST_STATUS is 03 two cycles
after the second run's end, expected 02``. The sign-off mutant check, run
again with this testbench (``--only lock,design,bench,mutants``, 967 s),
passes with no survivor.

The clear of lane 0's minimum ring survived an earlier run; the ``qam_mix``
run now starts from a random state and decodes its first frame at one
iteration, and catches it.

On release 1.1's patched RTL the sign-off command measures 99.655% of
lines and 99.334% of branches covered, and the testbench catches 30 of 30
mutants over all modules and 20 of 20 in control logic.

On the RTL of releases 2.1 and 2.2 the sign-off mutant check passes and
names four mutants that the chip testbench does not catch. Each is caught
by a unit testbench, as follows.

Inverse rotator, slot 29. The inverse rotator fills every slot outside its
17 placed lanes with 0. A mutant that lets slot 29 take the shifted value
while bit 3 of the offset is clear changes only slot 13 of the high-half
register, and only at offsets 5 to 7. The merge takes a high-half slot only
below the offset, or at the offset once lane 0 has wrapped, so that slot is
never written at these offsets and decoding is unchanged. The register is on
a scan chain, so scan capture shows the difference. The LDPC unit testbench
compares the inverse rotator with a plain placement of the lanes in every
cycle, and fails with ``inverse rotator at offset 7 gives ...``.

Symbol clock mux in test mode. In test mode the ``sym_clk`` and ``spi_clk``
domains take group clock 3 through their clock muxes. A mutant that inverts
group clock 3 at the ``sym_clk`` mux moves every flip-flop of the
``sym_clk`` domain to the falling edge of the test clock, in capture and in
shift. The functional mode and MBIST select the ``sym_clk`` pin, so the chip
testbench cannot see it. The clock and reset unit testbench checks in
capture mode that ``sym_clk`` equals group clock 3 just after a rising edge,
and fails with ``sym_clk does not follow group 3``.

Merge mask at phase 1. The merge mask register of ``ldpc_ctrl`` loads at
phase 1, where the wrap of lane 0 ends for the word read first. A mutant
without that load keeps the mask of lane cycle 7 for one more cycle. The
word read first then takes its slot at the offset from lane 15 of lane cycle
7 instead of lane 0 of lane cycle 0. Lane 15 of lane cycle 7 handles row
127, which does not exist, and it lands on column position (127 + s) mod 127
= s in every circulant, as row 0 does. Its messages and new posterior are
therefore those of row 0, and decoding is unchanged. The mask register holds
a different value, which scan capture shows. The LDPC unit testbench keeps
an ungated copy of the mask and compares it with the register in every
cycle, and fails with ``merge mask 0007 at phase 2, expected 0003``.

Sign placement, bit 4 of ``sign_start0``. The sign words of each rate are
divided among the three check macros at the circulant indices
``sign_start1`` and ``sign_start0``. Bit 4 of ``sign_start0`` is 0 at every
rate. A mutant that inverts it moves the sign words of 16 circulants from
macro 0 to free words of macro 1, above that rate's records and signs (words
474 to 505 at rate 0.4). Reads and write-backs use the same placement, so
decoding is unchanged, but the check store's macro and address registers
capture different values. The LDPC unit testbench reads from the schedule
report how many words each rate uses in each check macro, and fails on any
access above that, with ``check macro 1 word 474 used at rate code 0, which
has 474 words``.
