Run 001: first synthesis and the choice of POST_WIDTH
=====================================================

The whole chip was synthesized at the slow corner (1.08 V, 125 C) at each
accepted posterior width, from commit ``aec4055`` (``make synth-widths``).
Counts leave out the pads and macros; buffers and tie cells are counted
apart from the logic cells.

.. list-table::
   :header-rows: 1

   * - POST_WIDTH
     - Logic cells
     - Buffers and ties
     - Flip-flops
     - Standard-cell area (um2)
   * - 6
     - 44,770
     - 3,000
     - 14,035
     - 985,188
   * - 7
     - 44,810
     - 3,219
     - 14,179
     - 997,760
   * - 8
     - 45,552
     - 3,323
     - 14,323
     - 1,010,273

Macros take 1,831,360 um2 and the 88 pads 1,267,200 um2 at every width.

Every width is well above the planned 31,000 cells. The decoder alone is
about 35,800 cells and 11,400 flip-flops at width 7, against the plan's
18,000 cells and 5,700 flip-flops of row state. The row state holds four
sets for 127 rows, not three: the old messages of the next layer are loaded
while the current layer reads, because the check-message store cannot
deliver 127 records in the 8 cycles between two layers. The copy window and
its queue add about 3,000 cells and the schedule ROM about 2,100. The rest of
the chip is within about 10% of its plan. The cell count stays under the
limits' ceiling of 62,000.

The width moves the size by under 2%, so the nearest width to the plan
would be 6. The reference model shows that width 6 cannot decode, even
without noise: a posterior that saturates at 31, less an old message of up to
24, can change sign, and the clean 64QAM frame fails at width 6. At the
sustained run's signal levels the block error rate is 0.87 to 0.95 at width 6
and 0.20 to 0.23 at widths 7 and 8, which give identical output. POST_WIDTH
is therefore set to 7, the smallest width that decodes.

Not measured here: timing after placement (see the next runs).
