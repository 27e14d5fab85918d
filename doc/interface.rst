Chepstow-FEC interface
======================

This is what you see at the pins of ``chepstow`` and in its registers. Every
rule that a testbench needs is here, together with the outcome, or the
statement that the order is free, wherever two requests can meet on one
address or resource.

Pins
----

Signal pins use the kit's 1.2 V core, 3.3 V I/O pad cells. All outputs are
specified into a 10 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 60

   * - Pin
     - Dir
     - Side
     - Function
   * - ``core_clk``
     - in
     - west
     - 115 MHz core clock
   * - ``rst_n``
     - in
     - west
     - Chip reset, active low, asynchronous assertion
   * - ``sym_clk``
     - in
     - west
     - Symbol clock from the demodulator, 30.24 MHz
   * - ``sym_valid``
     - in
     - west
     - A symbol is on ``sym_i``, ``sym_q`` and ``sym_csi`` at this rising edge of
       ``sym_clk``. Scan enable when ``test_mode`` is high
   * - ``sym_frame``
     - in
     - west
     - With ``sym_valid``: this is the first data symbol of a frame
   * - ``sym_i[5:0]``, ``sym_q[5:0]``
     - in
     - west
     - Equalized I and Q, two's complement. ``sym_i[5:0]`` and ``sym_q[1:0]``
       are scan inputs 0 to 7 when ``test_mode`` is high
   * - ``sym_csi[1:0]``
     - in
     - west
     - Channel state, 0 (erased) to 3 (reliable)
   * - ``sram_addr[19:0]``
     - out
     - north
     - External SRAM address
   * - ``sram_clk``
     - out
     - east
     - Forwarded SRAM clock, ``core_clk`` / 2
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``
     - out
     - east
     - Chip enable, write enable, output enable, active low
   * - ``sram_dq[15:0]``
     - inout
     - east
     - SRAM data
   * - ``ts_clk``
     - out
     - south
     - Forwarded stream clock, ``core_clk`` / 8
   * - ``ts_data[7:0]``
     - out
     - south
     - Stream byte. Scan outputs 0 to 7 when ``test_mode`` is high
   * - ``ts_valid``
     - out
     - south
     - ``ts_data`` holds a byte
   * - ``ts_sync``
     - out
     - south
     - With ``ts_valid``: first byte of a transport packet
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - south
     - SPI target, mode 0
   * - ``spi_miso``
     - out
     - south
     - SPI data out
   * - ``test_mode``
     - in
     - south
     - Scan test; tie low in the application

Timing at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Delay outside the chip
   * - ``sym_*`` inputs
     - rising ``sym_clk``
     - 0 to 14.9 ns
   * - ``sram_addr``, ``sram_*_n``, ``sram_dq`` written
     - rising ``sram_clk`` at its pin
     - 0 to 7.8 ns (setup 7.8 ns, hold 0 ns at the SRAM)
   * - ``sram_dq`` read
     - rising ``sram_clk`` at its pin
     - 0 to 8.7 ns (clock to data at the SRAM)
   * - ``ts_*`` outputs
     - rising ``ts_clk`` at its pin
     - 0 to 30 ns (setup 30 ns, hold 0 ns at the receiver)
   * - ``spi_mosi``, ``spi_cs_n``, ``spi_miso``
     - rising ``spi_sclk``
     - 0 to 50 ns
   * - Every pin in scan capture and shift
     - the test clock
     - 0 to 10 ns

The SRAM outputs change just after the rising edge of ``sram_clk`` at its
pin. The stream outputs change one ``core_clk`` period (8.7 ns) after the
rising edge of ``ts_clk``, at the edge where ``sram_clk`` falls, so that they
never switch together with an SRAM output. Each receiver samples at the next
rising edge of its clock.

Board drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~

Every output and bidirectional pin drives a 10 pF board load. Each input is
driven by a board buffer modelled as ``sg13g2_buf_4``, except ``sram_dq``.

The SRAM's 8.7 ns is taken at the pin, so it already contains the SRAM's own
drive into the 10 pF on the bus. A driving cell on ``sram_dq``, which carries
that load as well, would charge it a second time (10.6 ns at the slow corner)
and hand the pad a 20 ns edge. The constraints therefore give the ``sram_dq``
pins the SRAM's edge at the pin with ``set_input_transition``, in every mode.
No SRAM data sheet is part of this design, so the SRAM's output stage is
taken to be the kit's own bidirectional pad of the same strength
(``sg13g2_IOPadInOut16mA``) driving 10 pF. Its Liberty tables give the edge
at the pad for each direction, the slowest over the table's input slews, and
the constraints use these values:

.. list-table::
   :header-rows: 1

   * - Corner
     - Rising edge at 10 pF
     - Falling edge at 10 pF
   * - slow (1.08 V, 125 C)
     - 3.76 ns
     - 3.55 ns
   * - typical (1.2 V, 25 C)
     - 2.46 ns
     - 2.27 ns
   * - fast (1.32 V, -40 C)
     - 1.74 ns
     - 1.62 ns

The sign-off timer loads one corner at a time and takes that corner's edge
for early and late paths alike. The layout tool holds the slow and fast
corners in one session, so it takes the slow edge for late paths and the fast
edge for early ones.

In scan capture and shift the chip never drives ``sram_dq``: the pad enable
is the drive register gated with ``test_mode`` low, since in shift that
register takes scan data at every group 1 edge. The tester drives
``sram_dq`` with the same edges.
The read-data capture registers never load in test mode, so ``sram_dq``
reaches no register there: the tester may change it at the ``core_clk``
edge, which the capture registers see only after the clock tree, and the
functional read has no time to spare for the delay that this hold would
need.

Symbol input
------------

A symbol is taken at each rising ``sym_clk`` edge with ``sym_valid`` high. The
chip sustains 7.56 Msymbols/s (one symbol every 4 ``sym_clk`` cycles) through
a whole frame body. A burst of up to 16 symbols at the full ``sym_clk`` rate
is absorbed by the FIFO. A symbol that finds the FIFO full is dropped, and
``STATUS.sym_overflow`` is set.

``sym_valid`` is ignored while the symbol input is in reset. After ``rst_n``
rises, a symbol is accepted from the 8th rising edge of ``sym_clk``, and
ignored before it. After the rising ``spi_sclk`` edge that samples the last
bit of the write that clears ``CTRL.sym_reset``, symbols up to the 7th rising
edge of ``sym_clk`` are ignored and a symbol is accepted from the 12th. At
the 8th to 11th edges acceptance depends on the phase of the clocks, because
the register write and the reset release each cross a synchronizer first.
After the ``core_clk`` edge at which ``MBIST_STATUS.busy`` clears, symbols up
to the 7th rising edge of ``sym_clk`` are ignored and a symbol is accepted
from the 9th. At the 8th edge acceptance depends on the phase of the clocks.
Once a symbol is accepted, every later one is.

As the datapath reset ends, a symbol sampled at the pins 4 or more
``core_clk`` cycles before the edge at which the write that clears
``CTRL.dp_reset`` takes effect is discarded. One sampled less than 2 cycles
before that edge, or later, reaches the deinterleaver, and a frame mark on it
starts decoding. In between it depends on the phase of the clocks.

External SRAM
-------------

The chip expects a 1M x 16 flow-through synchronous SRAM on ``sram_clk``,
which starts a few ``core_clk`` cycles after ``rst_n`` rises (see Resets at
the pins) and runs until ``rst_n`` falls. At each rising edge of ``sram_clk``
with ``sram_ce_n`` low, the SRAM samples ``sram_addr`` and ``sram_we_n``:

* with ``sram_we_n`` low it writes ``sram_dq``, which the chip drives in that
  cycle;
* with ``sram_we_n`` high it reads, and drives the data while ``sram_oe_n`` is
  low, from up to 8.7 ns after that edge until the next edge. The chip
  captures it at that next edge.

A visit takes four ``sram_clk`` cycles: read, turnaround, gap and write.
``sram_oe_n`` is low in the read cycle and in the turnaround after it, while
the SRAM drives the data. In the gap cycle ``sram_ce_n``, ``sram_we_n`` and
``sram_oe_n`` are high and nobody drives ``sram_dq``. The chip drives
``sram_dq`` only from the edge that starts a write cycle to the edge that
ends it. A read may follow a write at once. Release 1.0 had no gap cycle:
its drivers turned on at the edge that ended the turnaround, while the SRAM
was still turning off (see "SRAM requirements" below).

SRAM requirements
~~~~~~~~~~~~~~~~~

The chip needs these of the SRAM on the board. The dead times that follow
from them are given in ``doc/integration.rst``.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Value
   * - Outputs at high impedance in the cycle after a write, and in the
       cycle after a deselect (``sram_ce_n`` high) or with ``sram_oe_n``
       high
     - always
   * - Turn-off time: clock to high impedance after a deselect (tCHZ) and
       ``sram_oe_n`` to high impedance (tOHZ)
     - 5.0 ns at most
   * - Clock to low impedance (tCLZ), from the edge that starts the cycle
       in which the SRAM drives
     - 1.0 ns at least
   * - Clock to data valid, at the pin into 10 pF
     - 8.7 ns at most

At a read followed by a write, the SRAM must have let go of ``sram_dq``
before the chip drives it, one ``sram_clk`` period after the edge that ends
the turnaround. At a write followed at once by a read, the chip lets go of
the bus at most about 4 ns after the edge that ends the write (slow corner),
and the SRAM drives only from tCLZ after the following edge.

Each deinterleaver visit of branch b reads cell v, then writes the incoming
symbol into the same cell. The read is always sampled by the SRAM before the
write to that cell. Otherwise the order of reads and writes is free.

While the datapath is in reset, ``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n``
are high and ``sram_dq`` is released. ``sram_addr`` is 0.

Transport stream
----------------

``ts_clk`` starts a few ``core_clk`` cycles after ``rst_n`` rises (see Resets
at the pins) and runs until ``rst_n`` falls. Each rising edge of ``ts_clk``
with ``ts_valid`` high delivers the byte on ``ts_data``. ``ts_sync`` is high
with the first byte of each 188-byte packet. A block's packets are sent as
soon as its BCH decoding ends, one byte a ``ts_clk`` cycle, with gaps
allowed between bytes. While the datapath is in reset, ``ts_valid``,
``ts_sync`` and ``ts_data`` are 0.

SPI target
----------

SPI mode 0: ``spi_sclk`` idles low, and the chip samples ``spi_mosi`` on the
rising edge. ``spi_miso`` is launched on the rising edge, one bit ahead, so
the bit that the host samples at a rising edge was driven at the rising edge
before it. A transfer starts when ``spi_cs_n`` falls while ``spi_sclk`` is low,
and ends when ``spi_cs_n`` rises. Keep ``spi_cs_n`` high for at least 100 ns
between transfers. Bytes are sent most significant bit first.

The first byte is the command: bit 7 is 1 for a read and 0 for a write, bits
6:0 the address.

* Write: each further byte is written to the address, which then increments
  (from 0x7F to 0x00). A write takes effect at the third rising ``core_clk``
  edge after the rising ``spi_sclk`` edge that samples its last bit.
* Read: the second byte is a dummy byte (``spi_miso`` is 0 during it). Each
  further byte returns the register at the address, which then increments.
  The register is sampled at the third rising ``core_clk`` edge after the
  last rising ``spi_sclk`` edge of the byte two before it (for the first
  register, the command byte), so during the byte before it.

Writes and reads cross into ``core_clk`` through a synchronizer, so where the
``spi_sclk`` edge nearly coincides with a ``core_clk`` edge, the third edge
can become the fourth.

A transfer that ends in the middle of a byte drops that byte. ``spi_miso`` is
0 while ``spi_cs_n`` is high. A transfer may start as soon as ``rst_n`` rises,
and its first bit counts.

Registers
---------

Registers are 8 bits. Unlisted addresses read 0 and ignore writes, and so do
bits that the table does not list. Writes to read-only registers are ignored.
Counters are 16 bits, saturate at 0xFFFF and are read low byte first: reading
the low byte latches the high byte, and the next read of the high byte returns
the latched value. A high-byte read returns the pair's latch, which resets
to 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - r
     - 0xC5
     - Chip identifier
   * - 0x01
     - ``VERSION``
     - r
     - 0x01
     - Design version
   * - 0x02
     - ``CTRL``
     - rw
     - 0x00
     - [0] ``dp_reset``: hold the datapath in reset. [1] ``sym_reset``: hold the
       symbol input in reset. [2] ``clear``: write 1 to clear the sticky
       status bits and every counter; reads 0
   * - 0x03
     - ``MODE``
     - rw
     - 0x1A
     - [1:0] constellation (0: 4QAM, 1: 16QAM, 2: 64QAM, 3: as 2). [3:2] code
       rate (0: 0.4, 1: 0.6, 2: 0.8, 3: as 2). [4] depth (0: M = 240, 1: M =
       720)
   * - 0x04
     - ``ITER``
     - rw
     - 0x07
     - [3:0] iterations a block, 1 to 15 (0 acts as 1)
   * - 0x08
     - ``STATUS``
     - r
     - 0x00
     - [0] ``sym_overflow`` (sticky). [1] ``llr_overflow`` (sticky). [2]
       ``frame_lock``: a frame mark has left the deinterleaver since the
       datapath reset. [3] ``dp_in_reset``. [4] ``mbist_busy``
   * - 0x10, 0x11
     - ``FRAMES``
     - r
     - 0
     - Frame marks that left the deinterleaver
   * - 0x12, 0x13
     - ``BLOCKS``
     - r
     - 0
     - Blocks decoded
   * - 0x14, 0x15
     - ``BCH_CORRECTED``
     - r
     - 0
     - Sub-blocks with one corrected error
   * - 0x16, 0x17
     - ``BCH_FAILED``
     - r
     - 0
     - Sub-blocks with an uncorrectable syndrome
   * - 0x18, 0x19
     - ``PACKETS``
     - r
     - 0
     - Transport packets sent, each counted at the ``core_clk`` edge after
       the one that launches its last byte
   * - 0x1A, 0x1B
     - ``SYNC_ERRORS``
     - r
     - 0
     - Packets whose first byte was not 0x47, each counted at the
       ``core_clk`` edge after the one that launches that byte
   * - 0x1C, 0x1D
     - ``BLOCK_CYCLES``
     - r
     - 0
     - Decoder cycles of the last block (below)
   * - 0x1E, 0x1F
     - ``BLOCK_CYCLES_MAX``
     - r
     - 0
     - Largest ``BLOCK_CYCLES`` since the last clear
   * - 0x20
     - ``MBIST_CTRL``
     - w, reads 0
     - 0x00
     - [0] ``start``: write 1 to start MBIST; ignored while it runs
   * - 0x21
     - ``MBIST_STATUS``
     - r
     - 0x00
     - [0] busy. [1] done (a run has finished since reset). [2] fail: some
       macro failed in the last run
   * - 0x22, 0x23
     - ``MBIST_FAIL``
     - r
     - 0
     - Bit i: macro i failed in the last run (numbering in the
       specification's Memories section). Not a counter: read either byte

``BLOCK_CYCLES`` counts ``core_clk`` cycles from the first cycle of a block's
copy into the posterior store to the first cycle in which the decoder could
start the next block's copy. With the next block waiting, that is the
distance between two copies. The throughput figure ``ldpc_block_cycles`` is
``BLOCK_CYCLES_MAX`` at 7 iterations, over the three rates.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

``MODE`` constellation and rate, and ``ITER``, are sampled once a frame and
hold for that frame's blocks. The frame's marked symbol is written to the SRAM
in a visit, and the registers are sampled at the 3rd rising ``core_clk`` edge
after the edge that captures that visit's read data (the rising ``sram_clk``
edge that ends its turnaround cycle). While the demapper still holds the
symbols before it, the sampling comes later, at the 7th edge at most. A write
that takes effect before the sampling edge applies to the frame, and one that
takes effect at that edge or later applies to the next frame. ``MODE`` depth
is taken when the datapath reset ends.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``CTRL.clear`` and a counter increment in the same cycle
     - The counter reads 0 afterwards; the increment is lost
   * - A sticky status event and ``CTRL.clear`` in the same cycle
     - The bit is set afterwards
   * - ``MBIST_CTRL.start`` while MBIST runs
     - Ignored
   * - ``CTRL.dp_reset`` or ``sym_reset`` written while MBIST runs
     - The register bit changes at once. The unit stays in reset until both
       MBIST and the bit release it
   * - MBIST started during decoding
     - The datapath and symbol input are reset (as by the register bits), the
       stream stops at the next launch edge, possibly mid-packet, and decoding
       restarts at the first frame mark after MBIST ends. The external SRAM is
       not tested
   * - The LLR ring's writer and the decoder's copy on the single-port ring
     - The writer has priority and the copy waits a cycle. The copy never
       overtakes the writer, because a block is only copied once complete
   * - The LLR ring full when the demapper has a word to write
     - The word is dropped, ``STATUS.llr_overflow`` is set, and that block is
       discarded whole. The later blocks of the frame are descrambled from
       their own places in the frame's sequence
   * - The symbol FIFO full when a symbol arrives
     - The symbol is dropped and ``STATUS.sym_overflow`` is set
   * - Posterior read and write of one word in one cycle
     - Never happens: the schedule stalls the read (checked by an assertion)
   * - The BCH reader and the decoder's writer on the single-port decoded-bit
       store
     - The decoder has priority; the BCH read waits a cycle

Resets at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports and counters
   * - ``rst_n`` low
     - Every output 0, except ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n`` high
       and ``sram_dq`` released. ``sram_clk`` and ``ts_clk`` stop low. Every
       register to its reset value. After ``rst_n`` rises, ``sram_clk``
       first rises at the 4th rising ``core_clk`` edge and ``ts_clk`` at the
       10th, because the clock divider waits for the core reset
       synchronizer. Where ``rst_n`` rises close to a ``core_clk`` edge,
       both can rise one edge later
   * - Datapath reset
     - The SRAM pins reach the values above at the next rising edge of
       ``sram_clk``, and the stream pins at the next stream launch edge (one
       ``core_clk`` period after a rising edge of ``ts_clk``), so neither
       receiver sees a change inside its setup window and the two groups
       never switch together. ``sram_clk`` and ``ts_clk`` keep running.
       Deinterleaver pointers go to 0, so the deinterleaver needs 170 or
       510 frames to refill, and blocks decoded before then carry stale data.
       The symbol FIFO keeps running, and its symbols are discarded.
       Registers and counters keep their values. A stream byte that is on
       the pins as the reset begins stays there for the receiver, and
       ``PACKETS`` and ``SYNC_ERRORS`` count it. ``STATUS.frame_lock`` clears
   * - Symbol-input reset
     - Symbols in the FIFO are dropped; ``sym_valid`` is ignored as stated
       under Symbol input. The deinterleaver sees a short frame and realigns
       at the next frame mark
   * - SPI shift logic (``spi_cs_n`` high)
     - ``spi_miso`` 0, a partial byte dropped
