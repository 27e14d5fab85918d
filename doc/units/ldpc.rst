LDPC decoder
------------

The decoder (``ldpc``) works on one block at a time in three steps. It copies
the block's LLRs from the LLR ring into the posterior store, runs the
configured number of iterations, and then reads the signs of the systematic
posteriors out into the decoded-bit store. The readout of one block and the
copy of the next share a single pass over the posterior store when the next
block is already waiting.

Sixteen check-node lanes process one circulant in a slot of 8 cycles. In lane
cycle k of a circulant, lane j handles check row 16k + j, so lane 15 is idle
in lane cycle 7. Every stage of the decoder runs at a fixed phase of a free
running 3-bit slot counter, and every stall the schedule asks for is a whole
slot. The row state can then sit in rings that turn once a slot, read at
fixed stages.

Slots and pipeline
~~~~~~~~~~~~~~~~~~

A circulant of block column c and shift s is read in slot σ. Its 8 words are
presented to the posterior store at cycles 8σ to 8σ + 7, in the order
a, a + 1, ... a + 7 (mod 8), where a = s >> 4. The table gives the stage of
lane cycle k of that circulant and of its write-back, which runs in write
slot σ' of the layer's write phase.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Stage
   * - 8σ + n
     - Read address n at the macro pins (n = 0 to 7)
   * - 8σ + n + 1
     - Macro access, data into the read register at the pins
   * - 8σ + k + 3
     - Rotator and the wire to the lanes, register at the lanes
   * - 8σ + k + 4
     - Q = sat(P - R_old), into the Q register, which also feeds the FIFO
       pins. R_old was formed a cycle earlier from the old ring
   * - 8σ + k + 5
     - FIFO write and minimum update of the 16 rows. After the layer's last
       circulant the normalized result goes into the new ring
   * - 8σ' + k - 2
     - FIFO read address at the pins
   * - 8σ' + k
     - R_new from the new ring and the sign of Q
   * - 8σ' + k + 1
     - P_new = sat(Q + R_new)
   * - 8σ' + k + 2
     - Inverse rotator and wire, merge with lane cycle k - 1, write register
   * - 8σ' + k + 3
     - Write of word a + k at the macro pins (k = 1 to 7). Word a is written
       at 8σ' + 11

The read side keeps the previous word and the circulant's first word in
registers, so 8 reads serve 8 lane cycles. Lane cycle k uses the words read
at positions k and k + 1, and lane cycle 7 uses word 7 and the kept first
word. The rotator shifts the 32 slots of the two words down by s & 15 and
then moves each lane that has passed slot 127 up by one slot. Lane j of lane
cycle k has passed it when 16k + s + j is 127 or more.

The inverse rotator does the same in reverse. Each written word takes its
upper slots from lane cycle k and its lower slots from lane cycle k - 1, so
the write of word a + k waits only for lane cycle k. For that reason a
circulant is written from the word read second (a + 1) up to the word read
last, and the word read first (a), which also depends on lane cycle 7, is
written last. A layer's first updated word is written 5 cycles after the
layer's last read, so a read 6 cycles after it sees the new value.

Row state
~~~~~~~~~

Each lane holds four rings of 8 entries, one entry for each of its rows. The
new message and running minimum rings rotate every cycle. The two old
message rings stay in place and are read where the rotation would have
brought an entry (see Ring storage below). Lane j's rings are clocked by ``lane_clk[j]``, which is group clock 0 for lanes 0 and 1, 1 for lanes 2 to 5, 2 for lanes 6 to 10 and 3 for lanes 11 to 15.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Ring
     - Bits a row
     - Contents
   * - Running minima
     - 16
     - min1, min2, idx and the sign parity of the layer being read. The first
       circulant of a layer starts from min1 = min2 = 31, idx = 0
   * - New messages
     - 16
     - n1, n2, idx and parity of the layer being written back, loaded from
       the minimum stage of the layer's last circulant
   * - Old messages, two rings
     - 15 each
     - n1, n2 and idx of the layer being read, and of the next layer. The
       rings alternate from layer to layer

The old records of the next layer are loaded while the current layer is read,
because the check-message store cannot deliver 127 records in the 8 cycles
between a row's last use in one layer and its first use in the next. The
second old ring holds them, so the row state is 62 bits a row and 7,936
flip-flops. In the first iteration of a block the old message is taken as 0.

Ring storage
~~~~~~~~~~~~

The two old message rings do not move. Each is a register file of 8 entries,
and stage s sits in entry (s + ``ring_phase``) mod 8, where ``ring_phase`` is
a 3-bit count in ``ldpc`` that all 16 lanes share. It is reset with ``rst_n``
and counts in step with the slot phase. An entry is clocked only when a load
gives it a new value, through a ``scan_clock_gate`` whose test input is
``scan_en``, so every chain through the rings keeps shifting in test mode.

A load comes only at ring phase 2, when it fills entries 4 to 7, or at ring
phase 6, when it fills entries 0 to 3, and it writes the plane group
``stage_index`` of each of the four. One gate therefore serves a plane group
of half a ring (12 bits), and no bit needs a hold multiplexer. Each lane has
20 gates, and each enable is decoded from the registered ``stage_load``,
``stage_ring`` and ``stage_index`` of the check store and from the top bit of
the count.

The Q stage reads stage 1 of both rings through 8-to-1 multiplexers whose
select is ``read_select_q``, a one-hot register that each lane decodes from
``ring_phase`` a cycle ahead. This keeps the count's fan-out to 16 lanes out of
the old message path. No read is registered, so no read needs a bypass.

The new message and running minimum rings stay shift registers. Their reads
(stage 0, and stages 7, 0, 1 and 2 for records) need 8-to-1 multiplexers
and their gates need trees of their own. With the new rings in place as
well, the trial layout filled the fixed core to 58.1% (trial 021d,
``runs/021-trials.rst``). over the limit of
57%, so they stay as they were.

The old ring gates depend on the load rule of the check store, which raises
``stage_load`` only at slot phases 2 and 6. You must keep that rule, and the
count in step with the slot phase, if you change the control or the check
store. Two assertions in ``ldpc`` guard it:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Assertion
     - Fails when
   * - ``a_ring_phase``
     - ``ring_phase`` differs from the slot phase of the control module
   * - ``a_load_on_half``
     - ``stage_load`` is raised at a ring phase other than 2 or 6

On a copy of ``ldpc`` whose count resets to 1 instead of 0, the unit
testbench stops at ``a_ring_phase`` in the first cycle, and at
``a_load_on_half`` on the first load once ``a_ring_phase`` is taken out.

The first posterior word (``first_q``) and the first low half of the
unrotator (``low_first_q``) in ``ldpc`` load once a slot, through the gates
``u_first_gate`` and ``u_low_first_gate``.

.. list-table:: One lane, synthesized within ``ldpc`` at slow_1p08V_125C
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Old rings shifted
     - Old rings in place
   * - Flip-flops
     - 536
     - 544
   * - Clock gates
     - 0
     - 20
   * - Cell area (um2)
     - 32,790
     - 33,776
   * - Slack of the old message path (ns)
     - 3.17
     - 3.55

The lane testbench ``tests/lane/run.sh`` drives the lane and the lane of
commit ec21b10 side by side with the same random inputs and compares every
output in every cycle. Both start from different random contents, so the
first 128 cycles write every ring entry before the comparison starts. The
stimulus keeps the load rule above and is otherwise free in every cycle:
``m_clear``, ``m_valid`` and ``m_last`` in random regimes (some held for a
whole slot as the control module holds them), loads of both old rings at
every ``stage_index`` and ``stage_keep``, and every ``record_index``. It runs
six seeds of 2,000,000 cycles each, and then a copy of the lane that reads
the old rings at stage 0 instead of stage 1, which must fail. Set
``LANE_SEEDS`` and ``LANE_CYCLES`` to change the run.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Store
     - Layout
   * - Posteriors
     - Column c, word w (slots 16w to 16w + 15) at address 8c + w. Slot i is
       in macro i / 4, bits W (i mod 4) and up. Slot 127 holds 0 after the
       copy and is never read into a lane
   * - FIFO
     - Q of 16 lanes a lane cycle, in the same packing, at a pointer that
       advances with each lane cycle. The write phase reads it in the same
       order
   * - Check messages, records
     - A layer's records are bit-planes of 16 rows. Planes 0 to 4 hold n1,
       5 to 9 n2 and 10 upwards idx, 10 + ceil(log2 d) planes in all. Plane
       b is in macro b mod 3. Word 2i + h of the layer holds plane
       3i + (macro number) of groups 4h to 4h + 3, 16 bits a group, one bit a
       lane. Layer l starts at word l times twice the macro's plane count
   * - Check messages, signs
     - The sign of each R of a circulant, 128 bits in two words of one macro,
       word 0 for lane cycles 0 to 3. The sign words follow the records,
       with the circulants of an iteration shared out among the macros as the
       schedule generator places them

Each phase of a slot has one kind of access, so record and sign transfers
never compete for a macro.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Phase
     - Access
   * - 0, 4
     - Record reads of the next layer, groups 0 to 3 then 4 to 7, in the
       slots of positions 1 to 5 of the layer being read. Data lands in the
       idle old ring two cycles later
   * - 1, 5
     - Sign reads of the circulant being read
   * - 2, 6
     - Record writes of the layer being written, in its first 5 write slots
   * - 3, 7
     - Sign writes: word 1 of the previous write slot at phase 3, word 0 of
       the current one at phase 7

Schedule and timing model
~~~~~~~~~~~~~~~~~~~~~~~~~

``model/make_schedule.py`` reads the code tables, orders the circulants of
each layer and inserts stall slots. It writes
``model/tables/schedule_rateNN.txt`` (layer, position, column, shift and the
stall cycles before the circulant) and the ROM module
``rtl/ldpc_schedule_rom.sv``, and reports in
``model/tables/schedule_report.txt``. Run it with ``python3
model/make_schedule.py``. It exits with status 1 if a rate breaks a rule, runs
over 21,296 cycles a block, or does not fit a memory or a ROM field.

The generator models the decoder in slots:

* The reads of a layer take one slot a circulant, after the stall slots of
  each circulant.
* The write phase of a layer starts in the slot after its last read and
  writes circulant m (in read order) in write slot W + m.
* A column written in write slot W + m can be read from slot W + m + 2 on.
  Any earlier layer with a write pending for the column counts.
* Write phases never overlap, so a layer must end its reads no earlier than
  the previous layer's write phase ends. A fall of n in the row degree
  costs 8n stall cycles.

It orders each layer greedily. At each slot it takes a column that is ready
and that a later layer needs soonest, so such columns are written back
early. It runs the pass three times round the layers so that the wrap from
the last layer to the first is seen, tries 50 random tie-breaks, and then
raises stalls until the fixed order meets every rule over 15 iterations.

.. list-table::
   :header-rows: 1

   * - Rate
     - S (cycles an iteration)
     - Generator's block cycles
     - Measured block cycles
     - FIFO peak (words)
     - Check macros (words)
   * - 0.4
     - 8
     - 16,052
     - 16,030
     - 57
     - 512, 474, 474
   * - 0.6
     - 8
     - 17,268
     - 17,246
     - 97
     - 428, 428, 380
   * - 0.8
     - 176
     - 18,444
     - 18,422
     - 209
     - 306, 306, 306

The generator's figure is 7 x (8E + S) plus 496 cycles of copy, the last
layer's write-back (8d + 12) and 32 cycles of control, and is meant as an
upper bound. The measured figure is the decoder's own ``block_cycles`` in
the unit testbench. At rate 0.8 the ten columns in every layer cost two
stall slots a layer, which is the least any order can give under this model.

Copy and readout
~~~~~~~~~~~~~~~~

The copy writes the 472 posterior words in address order, one a cycle. Word
(c, w) takes the LLRs of codeword bits 127c + 16w onwards. LLR k of the
block belongs to bit k below K and to bit k + 5 from K on. Slots 0 to 4 of
column K / 127, word 0 (the punctured bits) and slot 127 of every column are
written as 0. The LLRs of a word span at most two ring words, so the copy
keeps the last two ring words in a window, with two more in a queue for
reads that were granted early. It asks for a ring word whenever fewer than
two are owed, counting words in flight and in the queue less the one the
window takes in that cycle. A read refused by the ring's writer only delays
it. The copy takes 475 cycles, and 477 with one read in 16 refused. After
the last ring word has arrived, ``blk_release`` is pulsed.

The readout reads the 8K / 127 systematic posterior words in order, one a
cycle, and writes the sign bits of column c to words 2c and 2c + 1 of the
decoded-bit store, slot 127 as 0. It pulses ``dec_blk_done`` after the last
word, together with the block's ``block_info``, and ``block_decoded`` follows
a cycle later with ``block_cycles``. The readout starts when the iterations
end and the decoded-bit store has a free buffer, with the next block's copy
in the same pass if that block is complete in the ring. A copy's write of a
word always comes at least a cycle after the readout's read of it.

``block_cycles`` counts from the first cycle of the copy to the first cycle
in which a new pass could start, that is, after the last write-back of the
last iteration. A value of 0 for ``block_info.iter`` runs one iteration.

Checks in the RTL
~~~~~~~~~~~~~~~~~

The control module asserts the schedule's rules in every simulation:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Assertion
     - Fails when
   * - ``a_read_pending``
     - A circulant is read while its column has a write-back pending from
       any earlier layer
   * - ``a_write_overlap``
     - A write phase starts before the previous one has ended, which would
       need two posterior writes in one cycle
   * - ``a_first_write_late``
     - A layer's first updated word becomes readable more than 10 cycles
       after the layer's last read
   * - ``a_same_word``
     - The posterior store is read and written at one address in one cycle
   * - ``a_fifo_room``
     - The FIFO holds 256 words, so a write would overtake the reads

Unit testbench
~~~~~~~~~~~~~~

``tests/ldpc/run.sh`` makes nine blocks with the reference model (all three
rates, ITER of 0, 2, 3, 7 and 15, some that converge and some that do not),
builds ``tests/ldpc/ldpc_tb.sv`` with Verilator and the kit's SRAM models,
and runs it at each posterior width 6, 7 and 8. Set ``LDPC_WIDTHS`` to run
fewer. The testbench models the LLR ring, refusing one read in 16 and holding
back the sixth block, and the decoded-bit store with a slow reader. It
compares every decoded word with the model and prints the block cycles of
each rate. All nine blocks match at each width, with the assertions enabled.

Three checks in the testbench look at registers whose values decoding does
not show, but scan capture does. In every cycle the inverse rotator's output
is compared with a plain placement of the lanes, the merge mask register
with an ungated copy, and every check store access with the number of words
that the schedule report gives its rate in that macro. Set ``RTL_DIR`` to
run the testbench on another copy of the RTL.
