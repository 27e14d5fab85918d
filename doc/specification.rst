Chepstow-FEC specification
==========================

Chepstow-FEC is the channel decoder of a DTMB receiver, built as one chip in
IHP SG13G2. It takes equalized data symbols from the demodulator on the
symbol clock, removes the convolutional time interleaving through an external
1M x 16 synchronous SRAM, demaps each symbol to 5-bit LLRs, decodes each
7,488-bit LDPC block with a layered normalized min-sum decoder, corrects each
BCH(762,752) sub-block, descrambles, and sends the transport stream out as
bytes. The core runs at 115 MHz (``core_clk``, 8.696 ns). The chip is one flat
level, ``chepstow``, with its pad ring.

You find the ports, the registers and every rule that can be observed from
outside in the Chepstow-FEC interface description. The arithmetic below is
what the reference model reproduces bit for bit, and the hardware gives the
same values.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 12 50 14 10

   * - Unit
     - Function
     - Clock
     - Planned cells
   * - ``sym_in``
     - Symbol capture and an asynchronous FIFO of 16 symbols into the core
     - ``sym_clk``, ``core_clk``
     - 700
   * - ``tdi``
     - 52-branch convolutional deinterleaver, depth M = 240 or 720, one
       circular buffer a branch in the external SRAM
     - ``core_clk``
     - 2,500
   * - ``xsram_if``
     - External SRAM port, forwarded 57.5 MHz clock, visits of a read, a
       turnaround, a gap and a write
     - ``core_clk``
     - 700
   * - ``demap``
     - 4, 16 and 64QAM soft demapper to 5-bit LLRs, channel-state scaling,
       block framing, writer of the LLR ring
     - ``core_clk``
     - 1,500
   * - ``ldpc``
     - Layered normalized min-sum decoder, 16 check-node lanes
     - ``core_clk``
     - 18,000
   * - ``bch``
     - BCH(762,752) single-error correction of 4, 6 or 8 sub-blocks a block
     - ``core_clk``
     - 1,200
   * - ``ts_out``
     - Descrambler, packet sync check, byte output with forwarded 14.375 MHz
       clock
     - ``core_clk``
     - 800
   * - ``spi_regs``
     - SPI target (mode 0), configuration, status and counters
     - ``spi_clk``, ``core_clk``
     - 1,600
   * - ``mbist``
     - March C- controller for all 14 macros through their BIST ports
     - ``core_clk``
     - 2,000
   * - ``clk_rst``
     - Clock gates, clock muxes, dividers, synchronizers, shift stagger
     - all
     - 300

Frames and blocks
-----------------

A DTMB signal frame carries 3,744 data symbols, and ``sym_frame`` marks the
first of them. The 420-symbol header and the 36 system symbols are not passed
to the chip, so at the peak rate symbols arrive at 7.56 Msymbols/s for 3,744
symbols and then stop for 456 symbol periods.

A frame holds exactly 3, 2 or 1 LDPC blocks at 64, 16 or 4QAM, because
3,744 x 6 = 3 x 7,488. Block boundaries are counted from each frame mark as
it leaves the deinterleaver. A frame mark always starts a new block, and any
partial block that is open at that moment is dropped. After any reset of the
datapath, symbols are discarded until the first frame mark.

Each block carries 4, 6 or 8 BCH sub-blocks (rates 0.4, 0.6, 0.8) of 762
bits, which give 752 information bits each, so a block delivers exactly 2, 3
or 4 transport packets of 188 bytes.

Deinterleaver
-------------

The transmitter delays branch b (0 to 51) by b x M symbols of that branch, and
the commutator moves one branch a symbol, starting at branch 0 with the first
data symbol of a frame. The deinterleaver delays branch b by (51 - b) x M
visits, so every symbol is delayed by 51 x 52 x M symbol positions in total,
which is 170 frames at M = 240 and 510 frames at M = 720. Because the total is
a whole number of frames, a frame mark that enters the deinterleaver leaves it
with the symbol that is output at the same step.

Branch b is a circular buffer of L(b) = (51 - b) x M cells in the external
SRAM, at base address

    base(b) = M x (51 b - b (b - 1) / 2)

and cell v of the branch is at base(b) + v. Each visit of branch b reads the
cell at the branch pointer, writes the incoming symbol into the same cell and
advances the pointer modulo L(b). Branch 51 has no cells and passes its symbol
straight through. A datapath reset sets every pointer to 0 and the commutator
to branch 0, and the commutator is also set to branch 0 at every frame mark.
The highest address used is 1,326 M - 1, which is 954,719 at M = 720.

A visit takes four ``sram_clk`` cycles (read, turnaround, gap and write), so
the bus serves 57.5 MHz / 4 = 14.375 million visits a second. At the peak
rate the deinterleaver needs one visit for each data symbol, 7.56 Msymbols/s
x 3,744 / 4,200 = 6.74 million a second, which keeps the bus about 47% busy.
The sustained bench run measures 46.0% (``FIGURE
sram_bus_occupancy_pct``), a little less, because branch 51 needs no visit.
Release 1.0's visits took three cycles and had no gap, which let the chip
drive ``sram_dq`` while the SRAM was still turning off (see the integration
notes, External SRAM).

A symbol is stored as one 16-bit word: I in bits 5:0, Q in bits 11:6, channel
state in bits 13:12, and bits 15:14 zero.

Demapper
--------

The demodulator scales the constellation so that the nominal points of one
axis lie at the values below. I and Q are 6-bit two's complement (-32 to 31).

.. list-table::
   :header-rows: 1

   * - Constellation
     - Points on each axis
     - Bits a symbol
   * - 4QAM
     - -16, 16
     - 2
   * - 16QAM
     - -24, -8, 8, 24
     - 4
   * - 64QAM
     - -28, -20, -12, -4, 4, 12, 20, 28
     - 6

The bits of a symbol are sent in the order I bits, then Q bits, with the
first bit of each axis its sign bit. For an axis value x the raw metrics are

.. list-table::
   :header-rows: 1

   * - Constellation
     - First bit
     - Second bit
     - Third bit
   * - 4QAM
     - x
     -
     -
   * - 16QAM
     - x
     - 16 - abs(x)
     -
   * - 64QAM
     - x
     - 16 - abs(x)
     - 8 - abs(16 - abs(x))

A positive metric means bit 0. The mapping is Gray, so for 64QAM the
magnitudes 4, 12, 20 and 28 carry second and third bits 01, 00, 10 and 11.

The channel state c (0 to 3) selects a weight w = 0, 2, 3 or 4. The LLR is

    llr = sat15((metric x w) >>> 2)

where >>> is an arithmetic shift (rounding toward minus infinity) and sat15
clamps to -15 to 15. LLRs are 5-bit two's complement.

LLR order and the ring
~~~~~~~~~~~~~~~~~~~~~~

LLR k of a block (0 to 7,487) belongs to codeword bit k for k below K and to
bit k + 5 from K on, where K = 3,048, 4,572 or 6,096 is the number of
systematic bits (24, 36 or 48 block columns of 127). Bits K to K + 4 are the
punctured parity bits, whose LLRs are 0.

The LLR ring is 512 words of 128 bits. A word holds 25 LLRs, LLR j of the word
in bits 5j + 4 to 5j, so a block takes 300 words, the last with 13 LLRs. Each
block starts on a fresh word, and the ring holds one block and 212 words of
the next.

LDPC code
---------

Each code is quasi-cyclic with 127 x 127 circulant permutations in 59 block
columns (7,493 bits). Column c holds codeword bits 127 c to 127 c + 126. Layer
l is block row l, of 127 checks. A circulant of shift s connects check r of
its layer to bit (r + s) mod 127 of its column.

.. list-table::
   :header-rows: 1

   * - Rate
     - Layers L
     - Systematic columns
     - Circulants E
     - Row degrees
   * - 0.4
     - 35
     - 24
     - 275
     - 7 and 8
   * - 0.6
     - 23
     - 36
     - 296
     - 12 and 13
   * - 0.8
     - 11
     - 48
     - 294
     - 26 and 27

The standard's tables of circulants are not available here. The chip
therefore decodes codes of exactly these dimensions and degree profile,
built by ``model/make_codes.py`` and committed as ``model/tables/``. At rate
0.8, ten systematic columns appear in all 11 layers, as in the standard. The
parity part is block lower bidiagonal (shift 0 on the diagonal and one more
circulant below it), which makes encoding a forward substitution. Entering
the standard's tables is a change of those table files alone.

Decoding algorithm
~~~~~~~~~~~~~~~~~~

The decoder is bit-exact to this description. W is ``POST_WIDTH``.

* sat(x) clamps to -(2^(W-1) - 1) to 2^(W-1) - 1.
* Posterior P of each bit starts as its channel LLR, sign-extended, and as 0
  for the punctured bits.
* Every check message R starts at 0 for each block.
* Each iteration processes the layers in order 0 to L - 1. In layer l, for
  each check row r, with its circulants taken in the schedule's order
  (below):

  - Q(e) = sat(P(b_e) - R(l, r, e)) for each circulant e, where b_e is the
    bit that e connects to row r.
  - m(e) = min(abs(Q(e)), 31) and s(e) = 1 where Q(e) is negative.
  - min1 is the smallest m(e), idx the first e in schedule order that has
    it, and min2 the smallest m(e) over the other circulants.
  - n1 = min1 - (min1 >> 2) and n2 = min2 - (min2 >> 2), the normalization
    by 0.75.
  - The new message R(l, r, e) is n2 for e = idx and n1 otherwise, negated
    where s(e) differs from the parity of all s.
  - P(b_e) = sat(Q(e) + R(l, r, e)).

* After the configured number of iterations (7 unless changed), bit b is
  decoded as 1 where P(b) is negative. No early stop is made, so the
  iterations take the same number of cycles for every block of one rate and
  iteration count.

Because the rows of a layer touch distinct bits, and the pipeline never reads
a posterior before the write-back that updates it (see the LDPC unit), the
hardware gives exactly these values.

The iterations start at a boundary of the decoder's eight-cycle slot.
``BLOCK_CYCLES`` counts from the first cycle of the copy, so it includes the
wait for that boundary and takes one of eight consecutive values, set by the
slot phase at which the copy starts. At 7 iterations these are 16,016 to
16,023 (rate 0.4), 17,232 to 17,239 (0.6) and 18,408 to 18,415 (0.8). The copy
also waits a cycle for the LLR writer at most once for each ring word written
during it. Where such waits put off the start of the iterations by a slot or
more, ``BLOCK_CYCLES`` is 8 more for each slot.

BCH and descrambler
~~~~~~~~~~~~~~~~~~~

Sub-block i of a block is codeword bits 762 i to 762 i + 761, which are 752
information bits followed by 10 parity bits. The code is the Hamming code of
length 1,023 generated by g(x) = x^10 + x^3 + 1, shortened to 762. The first
bit of a sub-block is the coefficient of x^761.

The decoder computes S(x) = c(x) mod g(x). If S is 0 the sub-block is passed
as it is. Otherwise it looks for the p from 0 to 761 with x^p mod g(x) = S,
flips bit 761 - p, and counts a corrected sub-block. If there is no such p
the sub-block is passed unchanged and counted as failed.

The 752 information bits of each sub-block, in order, are descrambled with
the sequence of 1 + x^14 + x^15. Its registers r1 to r15 start at
1 0 0 1 0 1 0 1 0 0 0 0 0 0 0 for the first bit of the first block of each
frame and run on through the frame's blocks. For each bit, p = r14 xor r15,
the output is the input xor p, every register moves up by one place and
r1 takes p. Block k of a frame (k = 0, 1, 2) is therefore descrambled from
bit k x 752 x n of the sequence, with n = 4, 6 or 8 sub-blocks at rates 0.4,
0.6 and 0.8. Each block carries its place in the frame from the demapper, and
the descrambler starts each block at the state for that place, so a block
that the LLR ring discards leaves the later blocks of its frame in place. A
fourth or later block, which only a lost frame mark can give, runs on from
the block before it.

The descrambled bits form bytes, the first bit of each byte its most
significant bit, and the bytes of a block form 188-byte transport packets.
The first byte of each packet should be 0x47. A packet whose first byte
differs is still sent, and counted as a sync error.

.. include:: units/ldpc.rst

.. include:: units/stream.rst

.. include:: units/control.rst

Memories
--------

All macros are the kit's, each behind its own wrapper module, with ``A_DLY``
and ``B_DLY`` tied to 1. The read data goes straight into a register at the
macro's pins.

.. list-table::
   :header-rows: 1

   * - Store
     - Instances
     - Macro
     - Use
   * - Posteriors
     - ``u_post_mem0`` to ``u_post_mem3``
     - RM_IHPSG13_2P_512x32
     - 16 lanes of W bits a word, four lanes a macro, 472 words. Port A
       writes and port B reads
   * - Variable-to-check FIFO
     - ``u_vc_fifo_mem0`` to ``u_vc_fifo_mem3``
     - RM_IHPSG13_2P_256x32
     - Q of 16 lanes a word, one layer in flight
   * - Check messages and edge signs
     - ``u_chk_mem0`` to ``u_chk_mem2``
     - RM_IHPSG13_1P_512x64
     - 192-bit words, read and written in alternate cycles
   * - LLR ring
     - ``u_llr_mem0``, ``u_llr_mem1``
     - RM_IHPSG13_1P_512x64
     - One ring of 512 x 128 bits
   * - Decoded bits
     - ``u_dec_mem``
     - RM_IHPSG13_1P_256x64
     - Systematic bits of two blocks, for the BCH decoder

The decoded-bit store keeps block buffer j (0 or 1) at words 128 j to
128 j + 95. Column c of the block takes words 128 j + 2 c and 128 j + 2 c + 1,
and bit s of the column (0 to 126) is bit s mod 64 of the first or second
word.

The macros are numbered for MBIST in this order: ``u_post_mem0`` to ``3``
(0 to 3), ``u_vc_fifo_mem0`` to ``3`` (4 to 7), ``u_chk_mem0`` to ``2`` (8 to
10), ``u_llr_mem0`` and ``1`` (11, 12) and ``u_dec_mem`` (13).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in func and mbist
     - Notes
   * - ``core_clk``
     - port ``core_clk``
     - 8.696 ns
     - 40 ns in capture, 10 ns in shift
   * - ``sym_clk``
     - port ``sym_clk``
     - 33.069 ns
     - Asynchronous to ``core_clk``
   * - ``spi_clk``
     - port ``spi_sclk``
     - 100 ns
     - Asynchronous, runs only during transfers
   * - ``sram_clk``
     - port ``sram_clk``, ``core_clk`` / 2
     - 17.391 ns
     - Forwarded. The SRAM pins are timed against it at the pin
   * - ``ts_clk``
     - port ``ts_clk``, ``core_clk`` / 8
     - 69.565 ns
     - Forwarded. The stream pins are timed against it at the pin, and
       launched one ``core_clk`` period after its rising edge
   * - ``shift_clk0`` to ``shift_clk3``
     - the four group clock gates
     - 40 ns, rising at 0, 10, 20 and 30 ns
     - Shift mode only

``core_clk`` reaches the logic through four group clock gates. In functional
modes all four are open. The functional logic is divided among the groups as
follows, so that no group holds more than 30% of the flip-flops. Group 0
carries the decoder's control, which is about as large as four lanes, so it
takes only two lanes.

.. list-table::
   :header-rows: 1

   * - Group
     - Logic
   * - 0
     - LDPC lanes 0 and 1, LDPC control, rotators, copy, readout and memory
       registers
   * - 1
     - LDPC lanes 2 to 5, ``tdi``, ``xsram_if``, the clock dividers
   * - 2
     - LDPC lanes 6 to 10, ``demap``, the LLR ring, the decoded-bit store,
       ``bch``, ``ts_out``
   * - 3
     - LDPC lanes 11 to 15, ``spi_regs``, ``mbist``, the reset synchronizers,
       and the ``sym_clk`` and ``spi_clk`` domains in test mode

The macros' functional clock pins are driven by a separate gate that is
closed during shift, and their BIST clock pins by the BIST gate that the MBIST
controller opens. Both are placed on an early branch of the tree (see
Floorplan and clock tree).

Clock gating
------------

Inside the units, registers that keep their value for many cycles take
their clock through functional clock gates, 406 in all. Each is a
``scan_clock_gate`` (the kit's ``sg13g2_slgcp_1``) below its unit's group
clock gate, and it opens only while its unit or bank has work, so idle
registers take no clock edges. The gates change nothing that you can see
at the pins. The ports keep their budgets, every register reads and writes
over SPI as before, and the chip testbench of release 1.1 runs unchanged.

The registers at the ports stay on their group clock: the SRAM address,
write data and read-data capture registers and the stream outputs. Every
synchronizer stays on an ungated clock too. While a reset is asserted, the
gates ahead of the registers that it clears are open, so every register
takes its reset value as before.

The shift signal (scan enable, ``test_mode`` and ``sym_valid`` both high)
is the test enable of every gate and opens all of them, so each chain
shifts through gated registers as through any other. In capture, scan
enable is low and each gate follows its own enable, as in the functional
modes.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - Chip reset
     - ``rst_n`` low
     - Everything, asynchronously. Released through a synchronizer in
       ``core_clk`` and in ``sym_clk``
     - 100 ns, with ``core_clk`` and ``sym_clk`` running
   * - Datapath reset
     - ``CTRL.dp_reset``, or MBIST
     - ``tdi``, ``xsram_if``, ``demap``, the LLR ring, ``ldpc``, the
       decoded-bit store, ``bch`` and ``ts_out``. Not the register file,
       counters or ``sym_in``
     - One core cycle
   * - Symbol-input reset
     - ``CTRL.sym_reset``, or MBIST
     - Both sides of the symbol FIFO, through a synchronizer on each side
     - One core cycle and 3 ``sym_clk`` cycles
   * - SPI shift logic
     - ``rst_n`` low or ``spi_cs_n`` high
     - The SPI bit counter and shift register, asynchronously
     - None

The effect of each reset on every port and counter is given in the interface
description. Register bits can only be changed by SPI transfers, which last
far longer than the minimum lengths above.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - Scan enable
     - MBIST
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - All functional clocks
   * - ``mbist``
     - 0
     - 0
     - 1 (controller's enable register)
     - As func, with the BIST clock gate open
   * - ``capture``
     - 1
     - 0
     - 0
     - ``core_clk`` at 40 ns drives every register through the test clock muxes
   * - ``shift``
     - 1
     - 1
     - 0
     - ``core_clk`` at 10 ns, four staggered group clocks

Every flip-flop except the two-bit shift-stagger counter is a scan
flip-flop. In shift mode the counter advances on every ``core_clk`` cycle
(it is held at 0 while scan enable is low), and group g's gate opens only in
phase g, so each group shifts at 25 MHz and the groups rise 10 ns apart. In
capture mode all four gates are open. With ``test_mode`` high the reset
synchronizers are bypassed, so ``rst_n`` drives every asynchronous reset
directly, and the ``sym_clk`` and ``spi_clk`` domains are clocked by group 3
through clock muxes.

There are eight chains, within 5% of each other in length. A chain visits
the groups in falling phase order (group 3 first, next to its scan input,
group 0 last), so that each hand-off is launched 10 ns after the capture edge
of the next flop's group and has 10 ns of hold margin. A hand-off in rising
phase order would race through in silicon, and static timing would not see
it. No chain ends on the first stage of a synchronizer.

With ``test_mode`` high, three groups of functional pins carry the scan
signals.

.. list-table::
   :header-rows: 1

   * - Pins
     - Use with ``test_mode`` high
   * - ``sym_valid``
     - scan enable
   * - ``sym_i[5:0]``, ``sym_q[1:0]``
     - scan inputs 0 to 7
   * - ``ts_data[7:0]``
     - scan outputs 0 to 7

MBIST
-----

MBIST is started over SPI (``MBIST_CTRL.start``). On entry the controller
asserts the datapath and symbol-input resets, waits until the functional
enables are idle, holds ``MEN`` and ``BIST_MEN`` low for one cycle before
and after it raises ``BIST_EN``, and only then opens the BIST clock gate. It
runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0)
with a solid background on every macro, on port A and then on port B of the
two-port macros, all macros side by side. Exit mirrors entry, and the resets
are released last. Done and one fail bit a macro are then readable.

A run keeps ``MBIST_STATUS.busy`` set for exactly 10,270 ``core_clk`` cycles,
from the edge at which the start write takes effect to the edge at which busy
clears and done is set. Each wait is a counter loaded with n that ends in the
cycle in which it reads 0, so it lasts n + 1 cycles. Entry waits 9 cycles
(n = 8), raising ``BIST_EN`` and opening the clock gate take 3 cycles each
(n = 2), and the march takes 10,240 cycles, because it makes 10 operations at
each of 512 addresses in each of its two passes (port A, then port B). Exit
takes 9, 3 and 3 cycles in the same way.

.. include:: units/model.rst
