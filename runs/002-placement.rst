Run 002: scan groups and timing at placement
============================================

The first placed run (from commit ``aec4055`` with the decoder in) stopped at
the floorplan check: group 0 held 4,966 of 14,177 flip-flops (35%), over the
30% limit. Group 0 carried lanes 0 to 3 and the decoder's control, copy,
readout and memory registers, which together are about as large as five
lanes (536 flip-flops a lane).

Each lane now has its own clock port, and the core gives group 0 two lanes,
group 1 four, and groups 2 and 3 five each. The second run (commit
``4a7ebd3``, ``make synth layout LAYOUT_DIR=build/layout-r2``) passes the
floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Group 0 share
     - 35.0%
     - 27.5%
   * - Group 1, 2, 3 shares
     - 23.3%, 22.2%, 19.5%
     - 23.3%, 26.0%, 23.2%
   * - Chain lengths
     - 1,770 to 1,774
     - 1,770 to 1,775 (0.3% apart)
   * - Utilization
     - 55.5%
     - 55.5%
   * - Floorplan check
     - fails (group 0)
     - 450 passed, 0 failed

Timing at placement
-------------------

Timing was read after detailed placement with ideal clocks, placement
parasitics, 5% derates and 0.26 ns of setup uncertainty at the slow corner
(1.08 V, 125 C), in the func and mbist modes.

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup slack (ns)
   * - ``sram_dq`` read data to the capture registers
     - -12.60
   * - Every other path, func and mbist
     - +0.28 (``sram_dq`` output enable to the pads)
   * - Worst register-to-register path
     - +0.94 (posterior macro read data into its register)

Every path but the SRAM read data is within the target of -0.43 ns. The
read data misses because the limits give the ``sram_*`` ports both the board
driver ``sg13g2_buf_4`` and the 10 pF board load, and ``sram_dq`` is
bidirectional: the driver takes 10.6 ns to charge the load and the pad's
input stage 7.8 ns at that slew, on top of the 8.7 ns that the SRAM's own
clock-to-data budget already includes at the board load. No change of the
design reaches it, so it is listed in ``signoff/pending``.

Not run here: the clock tree, hold, and timing with extracted parasitics.
