Run 003: first routed layout
============================

The placed design of run 002 (commit ``4a7ebd3``) was taken through the
clock trees, repair, routing, the ECO stage, fill and the GDS merge with the
stages of commit ``7bde368``. Figures are the flow's own, with extracted
parasitics, read at the end of the finish stage.

Clock trees
-----------

Each gated clock net gets its own tree of at most eight loads a buffer, so
that the macro branches are not balanced against the registers. A chain of
six buffers ahead of the four group gates makes every macro clock pin early,
and balance buffers bring the four group means within 0.024 ns of each other
(3.775 to 3.799 ns at the slow corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - Mean register clock arrival
     - 4.997 ns
     - 2.142 ns
     -
   * - Least macro clock offset (``u_chk_mem0`` BIST clock)
     - 1.001 ns
     - 0.437 ns
     - 0.80 and 0.35 ns

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func and mbist, slow
     - -20.527
     - -301.3
     - 0.375
   * - func and mbist, fast
     - -3.317
     - -45.8
     - 0.122
   * - capture, slow and fast
     - 10.183 and 22.060
     - 0
     - 0.375 and 0.122
   * - shift, slow
     - -12.205
     - -8,965
     - 0.375
   * - shift, fast
     - -5.174
     - -3,442
     - 0.122

Every register-to-register path meets setup (+0.850 ns, func, slow), and hold
holds in every mode at both corners with 503 hold cells, 0.60% of the
standard-cell area. The setup misses all start at ports:

* ``sram_dq`` read data misses by 20.5 ns. This is the limits' board driver
  into the 10 pF board load on a bidirectional port (see run 002).
* ``rst_n`` misses its 8 ns crossing bound by up to 2.5 ns in func. The board
  driver and pad take 4.1 ns, because the bond pad adds 1.6 pF, and repair
  strings about 30 repeaters across the 3 mm to the reset logic. Moving the
  reset synchronizers next to the ``rst_n`` pad would shorten it.
* In shift, ``rst_n`` recovery cannot meet the tester's 10 ns input budget on
  a 10 ns ``core_clk``, and the ports timed against the staggered group
  clocks miss in the same way.

Routing and layout
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Global-route overflow
     - no gcell short of tracks
   * - Router violations, antenna violations
     - 0 and 0
   * - Utilization
     - 56.4%
   * - Standard-cell area
     - 1.323 mm2
   * - Cells
     - 62,014

The kit's density rules are not met: Metal1 33.0% and Metal2 25.8% against
35%, and GatPoly 10% against 15%. The fill in tiles covers the core and
leaves these layers short.

Not run in this record: the sign-off command's timing, LVS, IR drop and
full DRC (see the sign-off record, if present), and the shift IR drop on
the routed layout.
