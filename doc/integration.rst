Chepstow-FEC integration notes
==============================

Chepstow-FEC is a single die of 3159 x 3165 um in IHP SG13G2 with a ring of
88 pads, 75 for signals and 13 for supplies. The demodulator drives its
symbol input on the west side, the external 1M x 16 synchronous SRAM hangs
on the north and east sides, and the transport stream, the SPI host and the
test pin are on the south side. The core runs at 1.2 V and the pads at
3.3 V. This note is written for you if you design the package or the board,
or if you put the chip into a system. The behaviour at the pins and the
registers is specified in the Chepstow-FEC interface description, and this
note repeats only what you need to connect and start the chip.

This note describes release 2.2. At its pins and registers it behaves as
release 1.1, except that a block lost to a full LLR ring no longer moves the
descrambler for the rest of its frame, a datapath reset brings the SRAM and
stream pins to rest at their own launch edges, and a stream byte that the
reset leaves on the pins is counted. Inside the core it has
release 2.0's functional clock gates. It is laid out anew on release 1.1's
die, pad ring and macro columns. Its full sign-off is run 026, whose
figures are generated into the Chepstow-FEC
hand-over results (``doc/handover.rst``). The tables of this note that hold
figures of a run are included from there. Releases 1.0 (commit ``e733037``,
run 017) and 1.1 (commit ``ec21b10``, run 019) are rebuilt from their own
commits. The open items are listed at the end.

Pinout and bond pads
--------------------

Every signal pad is one of three cells of the kit's I/O library. The
outputs use the 16 mA cells, to keep down the current that switches on one
edge.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Used for
     - Drive
   * - ``sg13g2_IOPadIn``
     - inputs
     - none
   * - ``sg13g2_IOPadOut16mA``
     - outputs, the forwarded clocks included
     - 16 mA
   * - ``sg13g2_IOPadInOut16mA``
     - ``sram_dq[15:0]``, enabled only in SRAM write cycles
     - 16 mA

The core is fixed at the outline of release 1.x, so the die stays
3159 x 3165 um whatever the synthesis gives, and the pads keep their places
along each side.

The tables below are generated from the layout, so a pad that moves in
the layout moves in them too. Order numbers run along each side in the
direction given in the first table, and the bond pad coordinates are
those of the opening's centre. Use them for the bond diagram.

.. include:: bond_pads.rst

Supplies
--------

The core and the I/O ring have separate supplies. The pad ring joins each
supply net all the way round the die through the abutting pad cells, so a
side without a pad of a net is still fed. The core ring takes ``VDD`` and
``VSS`` from the pair at the middle of each side.

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Corners timed at sign-off
     - Feeds
   * - ``VDD``
     - 1.2 V
     - 1.08 V (slow, 125 C) to 1.32 V (fast, -40 C)
     - the core, the 14 SRAM macros (``VDD!`` and ``VDDARRAY!``) and the
       core side of the pad cells
   * - ``VSS``
     - 0 V
     -
     - core ground
   * - ``IOVDD``
     - 3.3 V
     - 3.0 V (slow) to 3.6 V (fast)
     - the pad drivers and input stages
   * - ``IOVSS``
     - 0 V
     -
     - I/O ground

No order of applying the supplies is specified by the project. Follow the
kit's I/O documentation for the power-up sequence.

Power at the sustained workload (continuous 64QAM blocks near threshold at
seven iterations) is measured by the sign-off command at the typical corner,
pads included, and release 2.2 must stay at or below 195 mW there. The
hand-over results give the figure of run 026 and the power of a scan shift
without the pads (Static IR drop). The sign-off command takes the activity
from a simulation without cell delays, so glitch power is left out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Direction
     - Frequency
     - Notes
   * - Core clock
     - ``core_clk``
     - in
     - 115 MHz (period 8.6955 ns in the constraints)
     - 10 ns in scan shift and 40 ns in scan capture
   * - Symbol clock
     - ``sym_clk``
     - in
     - 30.24 MHz
     - from the demodulator, asynchronous to ``core_clk``
   * - SPI clock
     - ``spi_sclk``
     - in
     - up to 10 MHz
     - runs only during transfers, idles low (mode 0)
   * - SRAM clock
     - ``sram_clk``
     - out
     - 57.5 MHz, ``core_clk`` / 2
     - forwarded to the external SRAM
   * - Stream clock
     - ``ts_clk``
     - out
     - 14.375 MHz, ``core_clk`` / 8
     - forwarded to the stream receiver

The constraints give every input clock a 50% duty cycle, and no other duty
cycle has been timed. Timing allows 260 ps of clock uncertainty for setup
and 50 ps for hold on every clock, and the jitter of your clock sources must
fit in it.

Forwarded clocks
~~~~~~~~~~~~~~~~

``sram_clk`` and ``ts_clk`` are made by flip-flops of one divider and
leave the chip through 16 mA output pads, as the data they go with does.
Both have a 50% duty cycle, and every rising edge of ``ts_clk`` comes from
the same ``core_clk`` edge as a rising edge of ``sram_clk``, one in four.
The SRAM outputs are launched by the core edge that raises ``sram_clk``
and reach their pins after the clock reaches its own, so at the pins they
change just after the rising edge of ``sram_clk``. The stream outputs are
launched one core edge (8.7 ns) after the edge that raises ``ts_clk``, at
an edge where ``sram_clk`` falls, so that no SRAM output switches with
them, and they change about 8.7 ns after the rising edge of ``ts_clk`` at
the pins. Each receiver samples at the next rising edge of its clock.
Release 1.0 launched the stream outputs at the edge that raises
``ts_clk``. The skew between the ``sram_clk`` and ``ts_clk`` pins has not been
analysed, and nothing on the board should rely on it.

Both forwarded clocks stop low while ``rst_n`` is low and keep running
through a datapath reset and through MBIST.

Reset
-----

``rst_n`` is the only reset pin. It asserts every reset of the chip
asynchronously and is released through a two-stage synchronizer in the
``core_clk`` and the ``sym_clk`` domain. The other resets are register bits
written over SPI.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Minimum length
     - Clears
   * - Chip reset
     - ``rst_n`` low
     - 100 ns, with ``core_clk`` and ``sym_clk`` running
     - everything
   * - Datapath reset
     - ``CTRL.dp_reset``, or MBIST
     - one ``core_clk`` cycle
     - the deinterleaver, the SRAM port, the demapper, the LLR ring, the
       decoder, the decoded-bit store, the BCH decoder and the stream
       output
   * - Symbol-input reset
     - ``CTRL.sym_reset``, or MBIST
     - one ``core_clk`` cycle and 3 ``sym_clk`` cycles
     - both sides of the symbol FIFO
   * - SPI shift logic
     - ``rst_n`` low or ``spi_cs_n`` high
     - none, but keep ``spi_cs_n`` high for at least 100 ns between
       transfers
     - the SPI bit counter and shift register

A register bit can only be changed by an SPI transfer, which lasts far
longer than the minimum lengths of the datapath and symbol-input resets.

You start the chip in this order:

#. Apply the supplies and start ``core_clk`` and ``sym_clk``. Hold
   ``test_mode`` low and ``rst_n`` low.
#. Keep ``rst_n`` low for at least 100 ns with both clocks running, then
   raise it. ``sram_clk`` and ``ts_clk`` start a few ``core_clk`` cycles
   later, once the core reset synchronizer has released (see the interface
   description, Resets at the pins).
#. An SPI transfer may start as soon as ``rst_n`` rises, and its first bit
   counts.
#. ``MODE`` resets to 64QAM, rate 0.8 and a deinterleaver depth of 720.
   For a depth of 240, write ``MODE`` and then set and clear
   ``CTRL.dp_reset``, because the depth is taken when the datapath reset
   ends.
#. Symbols are accepted from the 8th rising ``sym_clk`` edge after
   ``rst_n`` rises. Decoding starts at the first frame mark, and the
   deinterleaver needs 170 frames (depth 240) or 510 frames (depth 720) to
   fill before the decoded data is valid.

External SRAM
-------------

The chip expects a 1M x 16 flow-through synchronous SRAM clocked by
``sram_clk``. Every SRAM pin is timed at the chip's pins against the rising
edge of ``sram_clk`` at its own pin, with 10 pF on each pin. Board flight
times are not modelled, so they must fit in the figures below.

.. list-table:: What the SRAM and the board must give
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Address, control and write data
     - The SRAM needs at most 7.8 ns of setup and 0 ns of hold at its pins.
       The chip's budget is therefore the rest of the 17.391 ns period,
       9.591 ns from the rising ``sram_clk`` edge at its pin.
   * - Read data
     - Valid at the chip's ``sram_dq`` pins within 8.7 ns of the rising
       ``sram_clk`` edge at the chip's pin. The 8.7 ns must cover the
       SRAM's clock-to-data time into 10 pF and the flight time of
       ``sram_clk`` to the SRAM and of the data back.
   * - Read data hold
     - Held at the chip's pins until the next rising ``sram_clk`` edge at
       the chip's pin, at which the chip captures it.
   * - Edge of the read data
     - The constraints give the SRAM's edge at the ``sram_dq`` pins, rising
       and falling, as in the table below. Your SRAM's output edge into the
       board load must be no slower than these.
   * - Load
     - At most 10 pF on each pin, the SRAM's input included.

No SRAM data sheet is part of this design, so the edge is that of the kit's
16 mA bidirectional pad (``sg13g2_IOPadInOut16mA``) driving 10 pF, taken as
a stand-in for the SRAM's output stage.

.. list-table:: Edge of the read data at the ``sram_dq`` pins
   :header-rows: 1

   * - Corner
     - Rising (ns)
     - Falling (ns)
   * - slow (1.08 V, 125 C)
     - 3.76
     - 3.55
   * - typical (1.2 V, 25 C)
     - 2.46
     - 2.27
   * - fast (1.32 V, -40 C)
     - 1.74
     - 1.62

The chip is timed to the 8.7 ns and the edges above, so they must hold as
given. The slack that it keeps beyond them is in the sign-off command's
timing report of each run.

The chip's SRAM outputs change shortly after the rising ``sram_clk`` edge at
the pins. If the ``sram_clk`` trace is longer than the address, control and
data traces, the difference is taken from the chip's output hold slack at
the fast corner. If it is shorter, the difference is taken from the output
setup slack at the slow corner. The hand-over results give the worst hold
slack at the output pins of each mode and corner (Hold slack). It has been a
fraction of a nanosecond in every release, so keep the ``sram_clk`` trace
matched to the others.

Bus cycles and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~

Each deinterleaver visit is a read of one cell, a turnaround cycle, a gap
cycle and a write of the same cell, one ``sram_clk`` period each.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``sram_ce_n``
     - ``sram_we_n``
     - ``sram_oe_n``
     - Chip drives ``sram_dq``
     - At the rising edge that ends the cycle
   * - Read
     - 0
     - 1
     - 0
     - no
     - the SRAM samples the address
   * - Turnaround
     - 1
     - 1
     - 0
     - no
     - the chip captures the read data, which the SRAM drove during the
       cycle
   * - Gap
     - 1
     - 1
     - 1
     - no
     - nobody drives ``sram_dq``
   * - Write
     - 0
     - 0
     - 1
     - yes
     - the SRAM writes the data
   * - Idle
     - 1
     - 1
     - 1
     - no
     -

A new read may follow a write at once. The chip drives ``sram_dq`` only
from the edge that starts a write cycle to the edge that ends it, and never
in scan capture or shift. A visit takes four cycles of 57.5 MHz, so the bus
serves 14.375 million visits a second. The deinterleaver needs one visit
for each data symbol that it delays, 6.74 million a second at 64QAM with
the 420-symbol header. The sustained bench run measures 46.0% of the
``sram_clk`` cycles busy (``FIGURE sram_bus_occupancy_pct``), a little
under the 47% of one visit a data symbol, because one branch of the
interleaver has no delay and needs no visit.

Release 1.0 had no gap cycle. Its drivers turned on at the edge that ended
the turnaround, while the SRAM was still turning off, and the bus was
driven from both sides for up to 5.38 ns at every read followed by a write.

SRAM requirements and dead time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM must meet the requirements of the interface description: outputs
at high impedance in the cycle after a write or a deselect, a turn-off time
(tCHZ and tOHZ) of at most 5.0 ns, and a clock-to-low-impedance time
(tCLZ) of at least 1.0 ns. The dead time is the time for which neither the
chip nor the SRAM drives ``sram_dq``:

* At a read followed by a write, from the moment the SRAM has let go of the
  bus, its turn-off time after the later of ``sram_clk`` and ``sram_oe_n``
  rising at their pins at the edge that ends the turnaround, to the first
  data driver of the chip turning on, one period later at the edge that
  ends the gap.
* At a write followed at once by a read, one ``sram_clk`` period less the
  chip's latest driver release at the pin after the edge that ends the
  write, plus tCLZ, because the SRAM drives only in the cycle after it
  samples the read.

``make dead-time`` takes both from the timer on the routed layout, one
corner a run (``scripts/dead_time.tcl``), and ``scripts/dead_time.py``
requires at least 0.5 ns at both corners. The hand-over results give the
figures of the run (SRAM bus dead time).

A negative dead time is the overlap. If the ``sram_clk`` trace to the SRAM
is longer than the data traces, the SRAM's edge comes later and the read to
write dead time is shorter by the difference.

While the datapath is in reset, ``sram_ce_n``, ``sram_we_n`` and
``sram_oe_n`` are high, ``sram_dq`` is released and ``sram_addr`` is 0.

Other pins
----------

.. list-table:: Delays outside the chip
   :header-rows: 1

   * - Pins
     - Reference edge
     - Requirement
   * - ``sym_*`` inputs
     - rising ``sym_clk``
     - valid 0 to 14.9 ns after the edge
   * - ``ts_data``, ``ts_valid``, ``ts_sync``
     - rising ``ts_clk`` at its pin
     - the receiver needs at most 30 ns of setup and 0 ns of hold
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sclk``
     - valid 0 to 50 ns after the edge
   * - ``spi_miso``
     - rising ``spi_sclk``
     - the host needs at most 50 ns of setup. The chip launches each bit
       one edge ahead, so the host samples at a rising edge the bit driven
       at the edge before
   * - ``test_mode``
     -
     - tie low on the board

Board loads and I/O bounce
--------------------------

Every output is timed into 10 pF, and every input is driven by a board
driver (modelled as the kit's ``sg13g2_buf_4``), except ``sram_dq``, whose
edge is given in the SRAM section. Keep each load at or below 10 pF,
trace and receiver included. The delay tables of the bidirectional pad
end at 10 pF. With the pad's own input capacitance (0.27 pF at the slow
corner) each ``sram_dq`` pin sees 10.28 to 10.29 pF, so the pad's delay at
the board load is extrapolated by up to 0.29 pF.

The I/O bounce is an estimate made by ``scripts/ssn_estimate.py`` for
each class of core edge in each mode, such as the start of an SRAM read or
the stream edge. The outputs of a class switch at their own times, taken
from the timer on the final layout at the fast corner. It assumes the
following of the package and the board:

* 2 nH of bond wire for each I/O supply pad, the bond wires of one rail in
  parallel, and no other inductance in the package or the board,
* 10 pF on every output, and an edge of 0.2 ns from the core into each
  output pad,
* each output's drive current (16 mA typical, 24.5 mA sinking and 25.5 mA
  sourcing at the fast corner, from the kit's I/O documentation) ramping
  over that pad's own output edge.

The limit of 0.4 V is the noise margin of 3.3 V LVCMOS (VOL 0.4 V against
VIL 0.8 V).

.. include:: handover.rst
   :start-after: .. start of the bounce table
   :end-before: .. end of the bounce table

The scan capture edge, at which every SRAM address and control register
and every stream register can change at once, stands open over 0.4 V on
``IOVDD``, and every other class stays within the limit. A datapath reset
brings the SRAM pins to rest at an edge that raises ``sram_clk`` and the
stream pins at a stream launch edge, so its two groups never switch
together. Release 1.0 took every output as
switching on one edge, and three attempts did not bring that estimate under
0.4 V: 16 mA pads in place of 30 mA, a third ``IOVSS`` pad, and outputs
launched in groups by delay cells. The SRAM outputs or the I/O supply pads
may therefore still change. Take the pad order and coordinates from the bond
pad table of the layout that you receive.

Test mode
---------

With ``test_mode`` high the chip is in scan mode. ``rst_n`` then drives
every asynchronous reset directly, without its synchronizers, and the
``sym_clk`` and ``spi_clk`` domains are clocked from the core clock
through clock muxes, so the ``sym_clk`` and ``spi_sclk`` pins are not used
as clocks.
Every flip-flop is a scan flip-flop except the two of the shift-stagger
counter.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use with ``test_mode`` high
   * - ``test_mode``
     - high for scan
   * - ``sym_valid``
     - scan enable, high to shift and low to capture
   * - ``sym_i[5:0]``
     - scan inputs of chains 0 to 5
   * - ``sym_q[1:0]``
     - scan inputs of chains 6 and 7
   * - ``ts_data[7:0]``
     - scan outputs of chains 0 to 7
   * - ``rst_n``
     - held high through the whole of a shift
   * - ``core_clk``
     - the test clock, 10 ns in shift and 40 ns in capture

The chains are balanced to within 5% of each other. Their lengths in the
final netlist are generated with the hand-over results:

.. include:: handover.rst
   :start-after: .. start of the chain table
   :end-before: .. end of the chain table

Shift
~~~~~

You shift with ``core_clk`` at 10 ns and scan enable high. The
stagger counter opens the four group clock gates in turn, so each group
shifts at 25 MHz and the groups take their edges 10 ns apart. Group 0 takes
the first ``core_clk`` edge after the one at which scan enable was sampled
high, then groups 1, 2 and 3 the next three edges, and so on. One shift
cycle is therefore 40 ns, and loading the chains takes 40 ns for each
flip-flop of the longest chain in the table above. Each chain runs from
group 3 at its scan input to group 0 at its scan output. The units' own
clock gates take scan enable as their test enable, so all of them are open
while you shift.

Every pin is timed with a tester budget of 0 to 10 ns against the group
that launches or captures it. Change the scan inputs within 10 ns after
the ``core_clk`` edge that clocks group 3, and sample ``ts_data`` from
30 ns after the edge that clocks group 0 until that group's next edge. The
project's scan simulation changes the inputs, and samples the outputs,
5 ns after the group 3 edge.

Capture
~~~~~~~

You capture with scan enable low and ``core_clk`` at 40 ns (25 MHz). All
four group gates are open, so every register takes the same edge, and each
of the units' clock gates follows its own enable, as in the functional mode.
Every pin is timed with a budget of 0 to 10 ns against ``core_clk``. No
capture patterns have been generated, and only the shift has been simulated.

The tester may drive ``sram_dq`` in shift and in capture, within the same
budget of 0 to 10 ns. The read-data capture registers never load in test
mode, so ``sram_dq`` reaches no register there, and scan patterns cannot
test the paths from the ``sram_dq`` pads to those registers. A delayed test
path would have fixed the hold of these registers in capture, but it cost
the functional read 0.24 ns (Design review, finding 13).

MBIST
-----

MBIST tests the 14 SRAM macros with March C- through their BIST ports. It
does not test the external SRAM. You run it over SPI in the functional mode
(``test_mode`` low, ``core_clk`` at 115 MHz):

#. Write 0x01 to ``MBIST_CTRL`` (address 0x20). The SPI bytes are 0x20,
   0x01.
#. Poll ``MBIST_STATUS`` (address 0x21) until busy is clear and done is
   set. A read sends 0xA1 and one dummy byte, and the register comes in the
   third byte.
#. Read ``MBIST_FAIL`` (addresses 0x22 and 0x23).

A run keeps busy set for 10,270 ``core_clk`` cycles, 89.3 us at 115 MHz.
While it runs, MBIST holds the datapath and the symbol input in reset, so
the stream stops at once, possibly in the middle of a packet. Decoding
starts again at the first frame mark after MBIST ends, and the
deinterleaver must then fill again. A start written while MBIST runs is
ignored.

.. list-table:: Result registers
   :header-rows: 1

   * - Address
     - Register
     - Contents
   * - 0x21
     - ``MBIST_STATUS``
     - [0] busy, [1] done (a run has finished since reset), [2] fail (some
       macro failed in the last run). A good run ends at 0x02
   * - 0x22, 0x23
     - ``MBIST_FAIL``
     - bit i set when macro i failed in the last run, numbered as in the
       Chepstow-FEC specification (Memories). A good run reads 0x0000
   * - 0x08
     - ``STATUS``
     - [4] ``mbist_busy``, [3] ``dp_in_reset``, which is also high during
       MBIST

The hand-over results give the MBIST simulation on the final netlist of
the run.

Open items and estimates
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 34 8 38

   * - Item
     - Figure
     - Run
     - What it means for you
   * - Sign-off verdict
     - the verdict of run 026 is given in the hand-over results
     - 026
     - the chip is signed off only when that verdict is SIGNOFF PASS
   * - Load on ``sram_dq``
     - 10.28 to 10.29 pF on each of the 16 pins, the board's 10 pF and the
       pad's own 0.27 pF, against the bidirectional pads' tables, which end
       at 10 pF
     - every run
     - the pad's delay at the board load is extrapolated by up to 0.29 pF,
       because no bidirectional pad of the kit is characterized beyond
       10 pF. Keep the board load at or below 10 pF
   * - I/O bounce
     - the scan capture edge over 0.4 V on ``IOVDD`` at the fast corner
       (estimate)
     - 026
     - see Board loads and I/O bounce. The SRAM outputs or the pad ring may
       still change
   * - Routing layers
     - the sign-off command counts the 75 signal pins on the bond pads'
       TopMetal2 openings as wiring above Metal5. No signal wire lies
       above Metal5 (``scripts/check_signal_layers.py`` on the final DEF)
     - every run
     - none
   * - ``sram_dq`` in test mode
     - the read-data capture registers never load in test mode
     - every run
     - scan patterns cannot test the ``sram_dq`` input paths
   * - LDPC code tables
     - the decoder runs codes of the standard's dimensions and degree
       profile (rates 0.4, 0.6 and 0.8 with 275, 296 and 294 circulants),
       built by the project, because the standard's circulant tables are
       not available here
     - every run
     - the chip does not decode a broadcast DTMB signal. Entering the
       standard's tables regenerates the decoder's schedule ROM, and so
       the netlist and the layout
   * - Power
     - the figure in Supplies leaves out glitch power (estimate)
     - every run
     - allow for glitch power when you size the supplies
   * - Not analysed
     - the SRAM's turn-off time against the chip's write drive, the skew
       between the forwarded clock pins, duty cycles other than 50%, the
       power-up sequence
     -
     - see the sections above

Generated tables
----------------

The bond pad tables are written by ``scripts/bond_pads.py`` from the
layout's DEF with the bond pads (``build/layout/final_pads.def``), and
the figures that this note includes from the hand-over results by
``scripts/handover_report.py``. Each generated file names the command that
wrote it in its first line. You write the bond pad tables again from the
repository root with::

    python3 scripts/bond_pads.py --def build/layout/final_pads.def --run NNN --out doc/bond_pads.rst

The script pairs each pin of the DEF with the bond pad under it, and each
bond pad with its pad cell. It fails, and writes nothing, when a pin lies
on no bond pad, when a bond pad carries no pin or more than one, or when a
pad cell has no bond pad. ``tests/cases/bond_pads_unbonded`` holds a ring
of five pads from which the bond pad of ``rst_n`` was taken out. The
script refuses it::

    $ python3 scripts/bond_pads.py --def tests/cases/bond_pads_unbonded/final_pads.def
    bond_pads: reading flow/bondpad_70x77.lef
    bond_pads: reading tests/cases/bond_pads_unbonded/final_pads.def
    bond_pads: 5 pad cells, 4 bond pads, 5 pins
    bond_pads: pin rst_n at (108.500, 2659.000) um lies on no bond pad
    bond_pads: pad cell u_pad_rst_n (sg13g2_IOPadIn) has no bond pad
    BOND PADS FAIL

The same ring with its bond pad, ``tests/cases/bond_pads_ring``, passes.
