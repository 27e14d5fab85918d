Stream units
------------

The stream units carry symbols from the ``sym_*`` pins to the LLR ring, and
decoded bits from the decoded-bit store to the ``ts_*`` pins. Every unit runs on
``core_clk`` through its group clock, except the write side of ``sym_in``, which
runs on ``sym_clk``. Each unit has an active-low ``rst_n`` with asynchronous
assertion. The units that talk to each other use valid and ready handshakes,
so you can stall any of them without losing data. Only the symbol FIFO and the
LLR ring drop data, and both report it.

.. list-table:: Unit chain
   :header-rows: 1

   * - Unit
     - Takes
     - Gives
     - Rate it sustains
   * - ``sym_in``
     - pins at ``sym_clk``
     - 15-bit symbols (I, Q, channel state, frame mark)
     - one symbol per ``sym_clk`` cycle into the FIFO
   * - ``tdi`` with ``xsram_if``
     - symbols
     - deinterleaved symbols, ``frame_mark`` pulse
     - one symbol every 8 core cycles (14.375 Msymbols/s)
   * - ``demap``
     - deinterleaved symbols
     - ring words of 25 LLRs with block framing
     - one symbol every 7 core cycles at 64QAM
   * - ``llr_ring``
     - ring words
     - the oldest complete block to the decoder
     - one write or read a cycle
   * - ``dec_buf``
     - decoder words
     - the oldest complete block to ``bch``
     - one write or read a cycle
   * - ``bch``
     - 12 words a sub-block, read twice
     - corrected information bits, one a cycle
     - 12,547 cycles for a rate 0.8 block
   * - ``ts_out``
     - bits
     - bytes at the ``ts_*`` pins
     - one byte per ``ts_clk`` cycle

Symbol input
~~~~~~~~~~~~

``sym_in`` registers the symbol pins at every rising ``sym_clk`` edge. A
captured symbol with ``sym_valid`` set is written into a 16-entry FIFO at the
next edge. The FIFO holds the symbol as I in bits 5:0, Q in 11:6, the channel
state in 13:12 and the frame mark in bit 14. Its pointers are five-bit binary
counters with Gray copies, and each Gray copy crosses to the other clock through
``sync_bits``. The read side pops into an output register whenever that register
is empty or being taken, so with a stalled reader the FIFO and the register
together hold 17 symbols.

A symbol that finds the FIFO full is dropped. The write side then flips a toggle
flop, which crosses through ``sync_bits`` and gives one ``sym_overflow`` pulse on
the core side for each dropped symbol.

The write side takes ``sym_rst_n`` and the read side takes ``rst_n``. clk_rst
derives both from the same sources (chip reset, ``CTRL.sym_reset`` and the MBIST
hold), so any reset clears both pointers. After its own reset the read side sets
a ready flop, which crosses to ``sym_clk``. The write side ignores ``sym_valid``
until it has seen that flop and has also counted five ``sym_clk`` edges after
``sym_rst_n`` rose. The first symbol taken is therefore the one sampled at the
sixth edge after ``sym_rst_n`` rises at the unit. With the two-stage release
synchronizer of clk_rst that is the eighth edge after ``rst_n`` rises, as the
interface description requires. Note that the release of ``CTRL.sym_reset``
reaches ``sym_rst_n`` later (through the register file and the synchronizer),
so after such a reset the first symbol taken is a few edges later than the eighth.

While the datapath is in reset (``dp_rst_n`` low), the read side keeps popping
and discards what it pops, so no stale symbol reaches the deinterleaver when the
datapath starts again.

Deinterleaver
~~~~~~~~~~~~~

``tdi`` takes ``depth_720`` in the first cycle after its reset and keeps M for
as long as it runs. Until the first frame mark after a reset it takes symbols
and drops them without an SRAM access. A symbol then goes through three front
stages:

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - Idle
     - Take the symbol. A frame mark sets the commutator to branch 0. A symbol
       for branch 51 goes straight into the in-flight queue
   * - Address
     - Form base(b) + v, write v + 1 modulo L(b) back, step the commutator
   * - Issue
     - Hold the request until ``xsram_if`` takes it, then queue the symbol

The commutator keeps base(b) and L(b) as running values, adding L(b) to the base
and subtracting M from the length at each step, so no multiplier is needed. The
51 branch pointers form a ring of registers that rotates by one place at every
SRAM visit, and the head of the ring always belongs to the current branch. A
frame mark that finds the commutator at a branch other than 0 or 51 (after a
short frame) rotates the ring round to branch 0 before the marked symbol is
served. This takes at most 50 cycles, which the symbol FIFO absorbs.

Symbols leave in the order they were taken. An in-flight queue of two entries
records, for each symbol, whether it passed straight through or waits for its
SRAM read, and a response queue of two entries holds read data. The output
symbol carries the read cell in bits 13:0 and the frame mark of the symbol that
was taken at the same step. ``frame_mark`` pulses for one cycle when a marked
symbol is handed to the demapper.

External SRAM port
~~~~~~~~~~~~~~~~~~

``xsram_if`` changes its pin registers only at core edges that close a cycle
with ``sram_phase`` high, which are the edges that raise ``sram_clk``. Each
request from the deinterleaver is a visit of four cycles: a read of the cell,
a turnaround, a gap and a write of the same cell. The bus state ``bus_q``
steps through ``BUS_READ``, ``BUS_TURN``, ``BUS_GAP`` and ``BUS_WRITE``, and
rests in ``BUS_IDLE``.

.. list-table:: Bus cycles, one ``sram_clk`` period each
   :header-rows: 1

   * - Cycle
     - ``sram_ce_n``
     - ``sram_we_n``
     - ``sram_oe_n``
     - ``sram_dq_oe``
     - What happens
   * - Read
     - 0
     - 1
     - 0
     - 0
     - The SRAM samples the address at the end of the cycle
   * - Turnaround
     - 1
     - 1
     - 0
     - 0
     - The SRAM drives the read data
   * - Gap
     - 1
     - 1
     - 1
     - 0
     - Nobody drives ``sram_dq`` while the SRAM turns its outputs off
   * - Write
     - 0
     - 0
     - 1
     - 1
     - The chip drives the symbol, which the SRAM writes at the end of the cycle
   * - Idle, or the next read
     - 1 or 0
     - 1
     - 1 or 0
     - 0
     -

``sram_dq_oe`` is the drive register. The pad enable ``sram_dq_en`` is that
register gated with ``test_mode`` low, because in shift the register takes
scan data at every group 1 edge and would drive the 16 data pads against the
tester. The chip therefore never drives ``sram_dq`` in scan capture or shift.

``sram_oe_n`` is low with the read and stays low through the turnaround cycle,
because the SRAM drives its data in the cycle after it samples the read. The
read data is captured at the edge that ends the turnaround cycle, which is the
second core edge after the ``sram_clk`` edge at which the SRAM sampled the read.
The constraints time this capture as a two-cycle path. The gap cycle gives the
SRAM one whole ``sram_clk`` period after that edge to let go of the bus before
the chip drives it. The requirements on the SRAM's turn-off time and the dead
times that follow are given in the integration notes (External SRAM, SRAM
requirements and dead time).

.. list-table:: Assertions in ``xsram_if``
   :header-rows: 1

   * - Assertion
     - Checks
   * - ``a_capture_on_phase``
     - The capture register loads only at an edge that closes a
       ``sram_phase`` cycle, two core cycles after the previous one
   * - ``a_drive_only_in_write``
     - ``sram_dq_oe`` is set only in ``BUS_WRITE``, with the SRAM selected
       for a write and ``sram_oe_n`` high
   * - ``a_gap_before_write``
     - At the end of the gap cycle the SRAM is deselected, ``sram_oe_n`` is
       high and the drive register is off
   * - ``a_no_drive_in_test_mode``
     - ``sram_dq_en`` is low while ``test_mode`` is high
   * - ``a_pins_on_phase``
     - The SRAM pins change only at an edge that closes a ``sram_phase``
       cycle, also in a datapath reset

A request costs four ``sram_clk`` cycles, eight core cycles, and a new read may
follow a write at once. A one-entry request register lets the deinterleaver
prepare the next address during the visit, so the pair sustains one symbol
every 8.0 core cycles against the 15.2 needed at 7.56 Msymbols/s.

The pin registers are cleared at once only by the chip reset
(``core_rst_n``). When a datapath reset starts, the bus state returns to
``BUS_IDLE`` at once, but the pins go to rest at the next edge that raises
``sram_clk``: ``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` high,
``sram_dq`` released and ``sram_addr`` at 0. A write cycle on the pins
therefore ends at the edge where the SRAM samples it, and the SRAM never
sees a pin change inside its setup window.

Release 1.0 had no gap cycle. Its write followed the turnaround at once, so
a visit took three cycles and six core cycles, and its pad enable was the
drive register itself, also in test mode.

Demapper and block framing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``demap`` takes one symbol at a time. In the cycle it takes a symbol it computes
the three axis metrics of I and Q and stores the two, four or six metrics in the
order the bits are sent. It then scales one metric a cycle by the channel-state
weight, shifts, clamps and hands the LLR to the packer. A 64QAM symbol thus
takes seven cycles, 16QAM five and 4QAM three. At a frame mark it latches the
constellation, rate and iteration count from ``cfg``, reading the value 3 of
either field as 2.

The packer places each LLR in the next of 25 five-bit slots, and writing slot 0
clears the other slots. A word goes to the ring when slot 24 is filled or the
block's 7,488th LLR arrives, so the 300th word of a block holds 13 LLRs and zeros
above them. The block framing uses four registered pulses to the ring:

.. list-table:: Writer side of the ring
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``wr_blk_start`` with ``wr_blk_info``
     - A block opens with the next word. ``index`` is the block's place in
       its frame: 0 for the block after a frame mark, then 1 and 2, and 3
       for any later block of a frame whose next mark was lost
   * - ``wr_valid``, ``wr_data``
     - One word of the open block
   * - ``wr_blk_end``
     - With the last ``wr_valid`` of the block
   * - ``wr_blk_drop``
     - A frame mark found a block open, which is abandoned

A frame of 3,744 symbols gives exactly 3, 2 or 1 blocks at 64, 16 or 4QAM, so a
block always ends on a symbol boundary. ``wr_valid`` never comes in the same
cycle as a start or a drop (checked by an assertion in the ring).

LLR ring
~~~~~~~~

``llr_ring`` uses ``u_llr_mem0`` for bits 63:0 and ``u_llr_mem1`` for bits 124:64
of each word. It counts the words in use. A write is taken while fewer than 512
are in use and goes to the write pointer. When a word finds the ring full, it is
dropped, ``overflow`` pulses once, and the open block is rewound (its words are
freed and the write pointer returns to its start). The rest of that block is then
ignored, so the block is lost whole. A ``wr_blk_drop`` rewinds the open block in
the same way. ``wr_blk_end`` on a written word pushes the block's start address
and information into a two-entry descriptor queue, and ``blk_release`` from the
decoder pops it and frees 300 words. Because two blocks need 600 words, at most
one complete block waits in the ring at a time.

The demapper's write has priority. ``rd_gnt`` is ``rd_req`` in a cycle without a
write, and the granted read goes into the memory registers at the end of that
cycle. The wrapper's read register then gives the word, so ``rd_valid`` and
``rd_data`` come exactly three cycles after ``rd_gnt``. Because ``rd_gnt``
follows ``rd_req`` in the same cycle, the decoder must not derive ``rd_req``
from ``rd_gnt`` within a cycle. Connect ``overflow`` to the ``llr_overflow``
status input.

Decoded-bit store
~~~~~~~~~~~~~~~~~

``dec_buf`` holds two block buffers in ``u_dec_mem``, buffer 0 at words 0 to 95
and buffer 1 at words 128 to 223. The decoder writes into the buffer after the
last complete one, and ``wr_free`` is high while fewer than two complete blocks
are held. Decoder writes are always taken. A BCH read is granted in a cycle
without a write, and its data comes three cycles after ``rd_gnt``, as in the
ring. ``wr_blk_done`` stores the block information with the buffer, and
``blk_release`` frees the oldest buffer.

BCH decoder
~~~~~~~~~~~

Sub-block i of a block is exactly the six block columns 6i to 6i + 5, that is
words 12i to 12i + 11 of the buffer. ``bch`` reads those twelve words twice, one
word ahead of use. A shift register gives one bit a cycle, bits 0 to 63 of an
even word and bits 0 to 62 of an odd word.

1. Syndrome pass. The 762 bits enter a division register, first bit first,
   ``s = s x + b mod g(x)``. At the end the register holds S = c(x) mod g(x).
2. Correction pass. A locator register starts at x^761 mod g(x) and is multiplied
   by x^-1 at every bit, so at bit j it holds x^(761 - j), the syndrome of an
   error in bit j. Where S is not 0 and the locator equals S, bit j is flipped.
   Bits 0 to 751 go out on the bit interface and the ten parity bits are
   stepped over.
3. At the end of the second pass, a sub-block whose S is not 0 pulses
   ``bch_corrected`` if the locator met S, and ``bch_failed`` if it did not.

After the last sub-block (4, 6 or 8 by the block's rate) the block is released.
The output carries ``out_block_start`` with the first bit of a block, and
``out_block_index`` and ``out_block_rate`` from the block information. A rate
0.8 block takes 12,547 cycles with the stream output attached, against the
21,296-cycle budget.

Stream output
~~~~~~~~~~~~~

``ts_out`` takes one bit a cycle. It descrambles with 1 + x^14 + x^15 and
assembles bytes with the first bit as the MSB. For the bit that carries
``in_block_start`` it loads the register state for the block's place: the seed
100101010000000 (r1 to r15) for block 0 of a frame, and the state k x 752 x n
bits on for block k, with n sub-blocks a block (4, 6 or 8 by the rate). Each
block thus starts at its own place in the frame's sequence, even when the LLR
ring discarded a block before it. A block with index 3 runs on from the block
before it. Packets
are counted from each ``in_block_start``, so the first byte of a block starts a
packet. Bytes wait in a four-entry queue with a sync flag (first byte of a
packet) and a last flag (byte 188). At each edge that closes a ``ts_launch``
cycle the pins take the next byte with ``ts_valid`` set, or go to 0. That edge
comes one core edge after the edge that raises ``ts_clk``. It lowers
``sram_clk``, so no SRAM pin switches together with the stream pins, and the
receiver samples the byte at the next rising edge of ``ts_clk``, seven core
cycles after the launch. The constraints time the stream pins with a
seven-cycle multicycle path, which two assertions back:

.. list-table:: Assertions in ``ts_out``
   :header-rows: 1

   * - Assertion
     - Checks
   * - ``a_launch_after_phase``
     - From the second cycle after reset, ``ts_launch`` is high exactly in
       the cycle after a ``ts_phase`` cycle
   * - ``a_pins_on_launch``
     - ``ts_data``, ``ts_valid`` and ``ts_sync`` change only at an edge
       that closes a ``ts_launch`` cycle, also in a datapath reset

The pin registers are cleared at once only by the chip reset. A datapath
reset empties the queue, so the pins go to 0 at the next launch edge, possibly
in the middle of a packet.

A packet is counted (``packet_sent``) when its last byte goes to the pins, and
a first byte other than 0x47 pulses ``sync_error`` as it goes to the pins.
The two pulse registers take the chip reset, as the pin registers do, because
a byte that is on the pins when a datapath reset begins stays there for the
receiver and must be counted.

Ports
~~~~~

Every unit also has ``clk`` and ``rst_n``. The units with macros have
``mem_clk``, ``bist_clk``, ``bist`` and ``bist_fail`` as in the project's macro
wrappers. The ring and store port lists are fixed by the decoder.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Unit
     - Port
     - Connection
   * - ``sym_in``
     - ``sym_clk``, ``sym_rst_n``
     - symbol clock (group 3 in test mode) and the symbol-side reset
   * - ``sym_in``
     - ``sym_valid``, ``sym_frame``, ``sym_i[5:0]``, ``sym_q[5:0]``, ``sym_csi[1:0]``
     - input pads
   * - ``sym_in``
     - ``dp_rst_n``
     - datapath reset as seen by the datapath units
   * - ``sym_in``
     - ``out_valid``, ``out_data[14:0]``, ``out_ready``
     - to ``tdi`` ``in_valid``, ``in_data``, ``in_ready``
   * - ``sym_in``
     - ``sym_overflow``
     - status pulse
   * - ``tdi``
     - ``depth_720``
     - from the register file
   * - ``tdi``
     - ``req_valid``, ``req_addr[19:0]``, ``req_wdata[15:0]``, ``req_ready``,
       ``rsp_valid``, ``rsp_data[15:0]``
     - to the same ports of ``xsram_if``
   * - ``tdi``
     - ``out_valid``, ``out_data[14:0]``, ``out_ready``
     - to ``demap`` ``in_valid``, ``in_data``, ``in_ready``
   * - ``tdi``
     - ``frame_mark``
     - status pulse
   * - ``xsram_if``
     - ``sram_phase``, ``test_mode``
     - phase enable from clk_rst, and the ``test_mode`` pin
   * - ``xsram_if``
     - ``sram_addr[19:0]``, ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``,
       ``sram_dq_out[15:0]``, ``sram_dq_en``, ``sram_dq_in[15:0]``
     - pads (``sram_dq_en`` enables the bidirectional pads)
   * - ``demap``
     - ``cfg``
     - ``frame_cfg_t`` from the register file
   * - ``demap``
     - ``wr_valid``, ``wr_data[124:0]``, ``wr_blk_start``, ``wr_blk_end``,
       ``wr_blk_drop``, ``wr_blk_info``
     - to the same ports of ``llr_ring`` (``wr_ready`` is left open)
   * - ``llr_ring``
     - ``overflow``
     - ``llr_overflow`` status pulse
   * - ``bch``
     - ``blk_avail``, ``blk_info``, ``rd_req``, ``rd_word[6:0]``, ``rd_gnt``,
       ``rd_valid``, ``rd_data[63:0]``, ``blk_release``
     - to the reader ports of ``dec_buf``
   * - ``bch``
     - ``out_valid``, ``out_bit``, ``out_block_start``, ``out_frame_start``,
       ``out_ready``
     - to ``ts_out`` ``in_valid``, ``in_bit``, ``in_block_start``,
       ``in_frame_start``, ``in_ready``
   * - ``bch``
     - ``bch_corrected``, ``bch_failed``
     - status pulses
   * - ``ts_out``
     - ``ts_phase``, ``ts_launch``
     - phase enables from clk_rst
   * - ``ts_out``
     - ``ts_data[7:0]``, ``ts_valid``, ``ts_sync``
     - pads (``ts_data`` through the scan-out mux)
   * - ``ts_out``
     - ``packet_sent``, ``sync_error``
     - status pulses

Unit tests
~~~~~~~~~~

``tests/units/run.sh`` builds each testbench with the simulator and runs it. You
can give a build folder as its argument (by default ``build/units``), and set
``RTL_DIR`` to test another copy of the RTL. It prints
the progress of each test and ends with ``stream units: PASS`` or ``FAIL``, and
its exit code is 1 if any test fails or cannot be built. The tests of the ring,
the store and the BCH decoder use the kit's SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Test
     - What it checks
   * - ``sym_in``
     - First symbol at the eighth ``sym_clk`` edge after reset for eight reset
       phases, order at the peak rate, a burst into a stalled reader (17 kept,
       3 overflow pulses), chip reset in twelve positions of mid-traffic with no
       duplicate or reordered symbol, draining during the datapath reset
   * - ``tdi``
     - With ``xsram_if`` and a flow-through SRAM model: every write address and
       value against the deinterleaver formulas, every output symbol against a
       reference model over 14,000 symbols (cells written and read back), no
       access before the first mark, realignment after short frames, every
       visit as read, turnaround, gap and write with the address held,
       ``sram_dq`` and ``sram_oe_n`` rules, pins in reset, a datapath reset in
       mid-traffic, the rate. The model drives from 1 ns after the edge that
       samples a read until 5 ns after the edge that ends its data cycle, and
       any overlap with ``sram_dq_en`` is a contention error. A stretch of
       ``test_mode`` in mid-frame, with write cycles in it, must leave the bus
       released, and a reset follows it. Run at M = 240 and 720
   * - ``demap``
     - Hand-computed LLRs for 4, 16 and 64QAM at every channel state, all LLRs
       of nine blocks against a reference, 3, 2 and 1 blocks a frame, block
       information, zero slots in the last word, a short frame dropped
   * - ``stores``
     - Ring blocks through a random copy, read data exactly three cycles after
       the grant, writer priority, overflow dropping two blocks whole, a drop
       at a frame mark. Store blocks with writes at full rate and slow reads
   * - ``bch``
     - With ``dec_buf`` and ``ts_out``: an error in the first, last and column
       boundary information bits, in the first and last parity bits, a
       syndrome outside the shortened code (failed), no error, at rates 0.4,
       0.6 and 0.8, and the block time
   * - ``ts_out``
     - Descrambler output 03 F6 08 34 30 B8 A3 93 for zero input, reseeding at
       a frame, packets of 2, 3 and 4 a block, ``ts_sync``, the sync error
       count, pins changing only at the core edge after a rising ``ts_clk``
       and changing at least once, pins at 0 in reset

Each test of release 1.0 was seen to fail with a bug planted in a copy of its
unit.

Size and timing
~~~~~~~~~~~~~~~

Each unit was synthesized alone with the slow-corner library (1.08 V, 125 C)
and the macros' slow views, at 8.696 ns with 0.26 ns uncertainty. The slack is
the synthesis estimate with wire load from the technology LEF, so it is only a
guide until placement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Cells
     - Registers
     - Slack (ns)
   * - ``sym_in``
     - 700
     - 1,214
     - 319
     - 4.21
   * - ``tdi``
     - 2,500
     - 3,553
     - 976
     - 3.37
   * - ``xsram_if``
     - 700
     - 375
     - 111
     - 3.88
   * - ``demap``
     - 1,500
     - 859
     - 207
     - 3.03
   * - ``llr_ring`` (with wrappers)
     -
     - 1,437
     - 350
     - 0.47
   * - ``dec_buf`` (with wrapper)
     -
     - 617
     - 165
     - 2.69
   * - ``bch``
     - 1,200
     - 771
     - 184
     - 2.17
   * - ``ts_out``
     - 800
     - 370
     - 92
     - 3.06

The deinterleaver is larger than planned because each of its 816 pointer bits
needs a hold path beside its flop. The symbol FIFO is larger for the same
reason (240 storage bits). The six planned units come to 7,142 cells against
7,400 planned. The slack of the ring assumes 2 ns of input delay on ``wr_valid``
and ``rd_req``, which both come from registers in the chip.
