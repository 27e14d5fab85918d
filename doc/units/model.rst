Reference model and test vectors
--------------------------------

The reference model in ``model/`` is Python 3 with numpy. It builds the code
tables, encodes test data, follows the chip bit for bit from the
deinterleaver to the transport stream, and writes the testbench vectors in
``tests/cases/``. Its decoder is vectorized over the 127 rows of a layer and
takes the circulants of each layer in the order of
``model/tables/schedule_rateNN.txt``. Without a schedule file it uses the code
table order and prints a warning.

Run the model's own checks with ``python3 model/selftest.py``. Each check
prints one line as it runs, and the command exits with status 1 if any check
fails. It covers an encode and decode round trip at every constellation and
rate, the vectorized decoder against an edge-by-edge form of the Decoding
algorithm (final posteriors compared at widths 6, 7 and 8), BCH correction at
all 762 positions, the first descrambler bits, the demapper's rounding, and
the deinterleaver's addresses and delay.

Code construction
~~~~~~~~~~~~~~~~~

``model/make_codes.py`` builds each code from a fixed seed, so it always
writes the same tables:

* The layers of the higher row degree come first, so that the degree falls
  only once an iteration and the decoder inserts one set of 8 stall cycles.
* Layer 0 holds one parity circulant and every other layer two. Systematic
  circulants fill each layer up to its degree.
* At rate 0.8 systematic columns 0 to 9 are in every layer. The other
  systematic columns share the remaining circulants as evenly as possible.
* Each layer takes the columns that still need the most circulants. Among
  equal needs it avoids the columns of the layer before, and at rates 0.4 and
  0.6 no two neighbouring layers share a systematic column.
* The diagonal parity circulant has shift 0. Every other shift, the
  sub-diagonal included, is drawn at random from the shifts that close no
  4-cycle, starting with the densest columns.

The script then checks each rule of the LDPC code section. With d the
largest row degree, it also checks that the check messages fit their store
(127 L (10 + ceil(log2 d)) + 127 E bits of 98,304) and that 8d + 16 FIFO
words fit in 256. It prints a report and exits with status 1 if a rule is
broken.

.. list-table::
   :header-rows: 1

   * - Rate
     - Layers
     - E
     - Row degrees
     - Systematic column degrees
     - Check-message bits
   * - 0.4
     - 35
     - 275
     - 30 of 8, 5 of 7
     - 14 of 9, 10 of 8
     - 92,710
   * - 0.6
     - 23
     - 296
     - 20 of 13, 3 of 12
     - 35 of 7, 1 of 6
     - 78,486
   * - 0.8
     - 11
     - 294
     - 8 of 27, 3 of 26
     - 10 of 11, 11 of 5, 27 of 4
     - 58,293

Decoder behaviour
~~~~~~~~~~~~~~~~~

The processing order within a layer changes no decoded value. Where two
circulants tie for min1, min2 equals min1 and n1 equals n2, so the tie rule
only decides which index the check-message store holds.

A posterior width of 6 does not decode, even without noise. A posterior
clipped at 31 has lost part of what the messages added, and when the next
layer subtracts an old message of up to 24 from it, the sign can flip. Use a
``POST_WIDTH`` of 7 or 8. The table gives the block error rate after 7
iterations, over 60 blocks of 64QAM at the sustained run's channel.

.. list-table::
   :header-rows: 1

   * - Rate
     - Es/N0 (dB)
     - Width 6
     - Width 7
     - Width 8
   * - 0.4
     - 12.3
     - 0.95
     - 0.20
     - 0.20
   * - 0.6
     - 15.85
     - 0.90
     - 0.22
     - 0.22
   * - 0.8
     - 19.05
     - 0.87
     - 0.23
     - 0.23
   * - 0.8
     - 22.0
     - 1.00
     - 0
     - 0

Channel
~~~~~~~

The vectors use Gaussian noise on the nominal constellation points. Es/N0 is
taken against the mean symbol energy on the demodulator's scale (512, 640
and 672 for 4, 16 and 64QAM). Each received value is rounded and clamped to
-32 to 31. The channel state of each symbol is drawn at random, and the noise
of a symbol is scaled by its state, as below.

.. list-table::
   :header-rows: 1

   * - Channel state
     - 3
     - 2
     - 1
     - 0
   * - Share of symbols
     - 85%
     - 8%
     - 5%
     - 2%
   * - Noise scale
     - 1
     - 1.4
     - 2
     - 4

Near threshold, about 20% of 64QAM blocks still have bit errors after 7
iterations. The moderate channel lies about 1.5 dB above the threshold, where
none of 40 to 60 blocks tried at each setting kept an error.

.. list-table::
   :header-rows: 1

   * - Constellation and rate
     - Near threshold (dB)
     - Moderate (dB)
   * - 4QAM 0.4
     -
     - 3.5
   * - 16QAM 0.4, 0.6, 0.8
     -
     - 9.0, 12.5, 14.5
   * - 64QAM 0.4, 0.6, 0.8
     - 12.3, 15.85, 19.05
     - 13.5, 17.0, 20.5

Vectors
~~~~~~~

The transmitter's interleaver is not modelled. Instead, ``make_vectors.py``
runs the chip's deinterleaver on the planned input and, for every output
position, finds the cell that it reads. If an input symbol of the case wrote
that cell last, that symbol is given the wanted output value. Otherwise the
wanted value goes into the SRAM preload. Input symbols that no output reads
get random values. The script then replays the finished inputs through the
deinterleaver, checks that the output is the wanted stream, and decodes that
output as the chip does to give the expected stream and counters.

.. list-table::
   :header-rows: 1

   * - Case
     - M
     - Input frames
     - Symbols
     - Preloaded cells
     - Blocks
     - Bytes out
   * - ``sustained``
     - 240
     - 64QAM at rates 0.4, 0.4, 0.6, 0.6, 0.8, 0.8, near threshold
     - 22,464
     - 21,840
     - 18
     - 10,152
   * - ``qam_mix``
     - 240
     - 16QAM 0.6, 16QAM 0.8, 4QAM 0.4, 64QAM 0.4
     - 14,976
     - 14,640
     - 8
     - 4,136
   * - ``depth720``
     - 720
     - 64QAM 0.8, 64QAM 0.8, 16QAM 0.4
     - 11,232
     - 11,016
     - 8
     - 5,264
   * - ``short_frame``
     - 240
     - 300 symbols without a mark, then 64QAM 0.8, the same cut after 1,000
       symbols, 64QAM 0.8, 64QAM 0.6
     - 12,532
     - 11,997
     - 9
     - 6,204
   * - ``dp_reset``
     - 240
     - 64QAM 0.8, 64QAM 0.6, datapath reset, 64QAM 0.8, 16QAM 0.8
     - 14,976
     - 7,344
     - 11
     - 7,708
   * - ``clean``
     - 240
     - 64QAM 0.8 without noise
     - 3,744
     - 3,672
     - 3
     - 2,256

Every frame runs 7 iterations. In ``sustained`` the generator draws the
channel again, from a fixed sequence of seeds, until 10% to 30% of the
blocks keep errors after decoding, at least one at each rate, and at least
one sub-block keeps exactly one error. The accepted draw leaves errors in 5
of the 18 blocks, corrects 19 sub-blocks (3 of them with a single error, the
others miscorrected) and fails 10, with 5 sync errors. The other cases decode
without errors.

Each case folder holds the files below. The first line of each is a comment
that names the generator.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``preload.memh``
     - SRAM contents at the start, as ``@`` addresses of 5 hex digits followed
       by 16-bit words. Cells not listed hold 0
   * - ``symbols.memh``
     - One 16-bit word an input symbol: I in bits 5:0, Q in 11:6, channel
       state in 13:12, ``sym_frame`` in bit 14, and in bit 15 a header gap of
       456 symbol periods before the symbol. Symbols are sent one every 4
       ``sym_clk`` cycles
   * - ``modes.memh``
     - The ``MODE`` value for each frame mark of the input, depth bit
       included. Write it before that mark is sent
   * - ``iters.memh``
     - The ``ITER`` value for each frame mark
   * - ``expected_ts.memh``
     - One word an output byte: ``ts_sync`` in bit 8 and the byte in bits 7:0
   * - ``expected_counts.memh``
     - ``FRAMES``, ``BLOCKS``, ``BCH_CORRECTED``, ``BCH_FAILED``, ``PACKETS``
       and ``SYNC_ERRORS`` once the case has been sent and the stream has
       drained
   * - ``case.txt``
     - One ``key value`` line a setting: ``depth``, ``frames`` (marks in the
       input), ``posts`` (``POST_WIDTH``), ``symbols``, ``bytes``, and any event
       the testbench must perform

Note that ``MODE`` resets to a depth of 720. For a case at M = 240 you must
write the first ``MODE`` value and then pulse ``CTRL.dp_reset`` before the
first symbol, because the depth is taken when the datapath reset ends.

The event ``dp_reset_before_frame 2`` asks for a datapath reset before the
third frame mark of the input. Assert it once the stream of the earlier
frames has drained, and release it before that mark is sent. The frames
after the reset read the cells that the frames before it wrote, because the
pointers restart at 0 and the SRAM keeps its contents.

Regenerating
~~~~~~~~~~~~

The tables and vectors are generated files and are not edited by hand.
Regenerate them from the repository root with these commands:

.. code-block:: sh

   python3 model/make_codes.py
   python3 model/make_vectors.py --post-width 7
   python3 model/selftest.py

``make_vectors.py`` takes the case names as optional arguments and writes all
cases by default, in about 15 s. The expected stream depends on
``POST_WIDTH``, so regenerate the vectors whenever the width changes. A new
code table needs new schedules before the vectors are regenerated.
