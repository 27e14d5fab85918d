Back end
========

The back end takes the detailed placement of ``chepstow`` to a routed,
filled and sealed GDS. It builds the clock trees by hand around the clock
gates of ``clk_rst``, repairs timing in every mode at the slow and the fast
corner, routes on Metal1 to Metal5, fills the rows and the layers, and merges
the kit's layouts into one GDS. Each stage is a Tcl script in ``flow/`` that
reads the database of the stage before it from ``build/layout`` and writes
its own. The GDS merge is a KLayout script, ``flow/gds.py``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Reads
     - Writes
   * - Clock trees
     - ``flow/cts.tcl``
     - ``detail_place.odb``
     - ``cts.odb``, ``cts_clocks.rpt``, ``cts_hold_cells.txt``
   * - Timing repair
     - ``flow/repair.tcl``
     - ``cts.odb``
     - ``repair.odb``, ``repair_timing.rpt``, ``hold_cells.txt``
   * - Global routing
     - ``flow/global_route.tcl``
     - ``repair.odb``
     - ``global_route.odb``, ``route.guide``, ``global_route.rpt``
   * - Detailed routing
     - ``flow/route.tcl``
     - ``global_route.odb``
     - ``route.odb``, ``route_drc.rpt``
   * - ECO
     - ``flow/eco.tcl``
     - ``route.odb``
     - ``eco.odb``, ``eco_hold_cells.txt``
   * - Finish
     - ``flow/finish.tcl``
     - ``eco.odb``
     - ``final.odb``, ``final.def``, ``final.v``, ``final_timing.rpt``
   * - GDS
     - ``flow/gds.py``
     - ``final.def``
     - ``final.gds``

Running the back end
--------------------

You run the whole back end with ``make backend``, after ``make layout`` has
written ``build/layout/detail_place.odb``. One stage runs with
``make backend-<stage>``, for example ``make backend-cts``, and each log is
``build/layout/<stage>.log``. The commands are in ``tools/backend.mk``, and
the ``tools/`` README says which tool runs each step. Every stage prints its
progress and its slack table, and stops with an error when it finds a fault
that it cannot mend.

``make backend-check`` runs the three checks of the final layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Fails when
   * - ``scripts/macro_clock_offset.tcl``
     - how early every macro clock pin (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``,
       ``B_BIST_CLK``) arrives against the mean register arrival on
       ``core_clk``, at the slow and the fast corner
     - any pin is less than 0.8 ns early at slow or 0.35 ns at fast
   * - ``scripts/utilization.py``
     - standard cells and macros over the core, fill cells left out
     - the result is more than 3 points off 56%
   * - ``scripts/hold_share.py``
     - area of the hold cells of every repair over the standard-cell area
     - the share is over 10%

A register counts in the offset midway between its early and late
arrival, as the sign-off timing counts it, and a macro pin at its late
arrival, which is the one that macro input hold sees. Each script also
fails when its input is missing. The offset script reads the stage named
by ``OFFSET_STAGE`` (``cts`` by default) with the parasitics named by
``OFFSET_PARASITICS`` (``placement``, ``global_routing`` or ``extracted``).

Clock trees
-----------

The trees are designed, not left to the tree builder. ``core_clk`` enters
at the north end of the west pad row and feeds six clock gates and the two
flops of the shift-stagger counter. Every net behind a gate is built as a
tree of its own, so the builder never balances one branch against another.
The stage then sets the relation between the branches by hand.

.. list-table::
   :header-rows: 1

   * - Net
     - Sinks
     - Built as
   * - Pad to gates (trunk)
     - ``u_group_gate0`` to ``u_group_gate3``, ``u_mem_gate``,
       ``u_bist_gate``, the stagger counter
     - a tree of its own, then the delay chain and the balance buffers
       described below
   * - Behind each group gate
     - the registers of that group, and for group 3 the test inputs of
       ``u_sym_clk_mux`` and ``u_spi_clk_mux``
     - a tree of at most 8 loads a buffer
   * - Behind ``u_mem_gate``
     - ``A_CLK`` and ``B_CLK`` of the 14 macros (22 pins)
     - an unbalanced, early tree
   * - Behind ``u_bist_gate``
     - ``A_BIST_CLK`` and ``B_BIST_CLK`` of the 14 macros (22 pins)
     - an unbalanced, early tree
   * - Behind ``u_sym_clk_mux`` and ``u_spi_clk_mux``
     - the ``sym_clk`` and ``spi_clk`` domains
     - a tree each

The builder is given a cluster size of 8, because the kit's Liberty allows
a fanout of 8 on every net, clocks included, and a skew bound of 0.15 ns.
It is run without timing, so it spends no skew on data paths. The stage
checks every net of every tree for a fanout above 8 and stops if it finds
one.

Macro branch
~~~~~~~~~~~~

Macro input hold is 1.00 to 1.07 ns at the slow corner and about 0.42 ns at
the fast one. Rather than padding about 3,000 macro inputs, every macro
clock pin arrives early. The macro branches are shallow, but they span both
macro columns, so they come out about as late as the register trees. The
stage therefore delays the register side: a chain of ``sg13g2_buf_2`` cells
is put in front of the four group gates and the stagger counter together,
one cell at a time, until the latest group is 1.25 ns behind the latest
macro pin at the slow corner. The counter moves with the gates, so its
outputs still reach the gate enables just after the gates' own clock edge.

The chain is sized at the slow corner only. The fast corner keeps a little
under half of each delay (0.44 of it on this die), so 1.25 ns at slow
leaves about 0.45 ns at fast, and the check script confirms both. The macro
branches themselves get no buffers beyond their trees, so their paths stay
as short as the floorplan allows.

Group balance
~~~~~~~~~~~~~

The four group trees differ in size (4,711, 3,280, 3,122 and 2,404
registers), so they come out up to 0.6 ns apart. After the chain, each
group whose mean register arrival is early gets ``sg13g2_buf_2`` cells in
front of its own gate, one at a time, until it is within half a buffer
(about 0.05 ns) of the latest group. The tree below a gate is not touched,
so the gate's own arrival tracks the mean of its group. Paths between the
groups, such as decoder control to the lanes, then see only the skew of the
trees.

Forwarded clocks
~~~~~~~~~~~~~~~~

``sram_clk`` and ``ts_clk`` come from flops of group 1 and leave through
the same 16 mA pads as their data. Hold at the pins needs the data to reach
the pad later than the clock, and the stage arranges this in three steps:

* Each forwarded clock flop is fed by one ``sg13g2_buf_8`` at its group
  gate, so it is clocked ahead of the pin registers. How far ahead depends on
  how far the flop sits from the gate (0.38 ns for ``sram_clk_q`` near the
  east pads, 1.23 ns for ``ts_clk_q``).
* The flop is given its ``_2`` size and every buffer between it and its pad
  becomes an ``sg13g2_buf_8``. Repair at placement had left a ``buf_1`` in
  front of the ``sram_clk`` pad, whose rising edge then took 5.0 ns into the
  board load against 3.9 ns for the address pads.
* The next flop of the scan chain behind each forwarded clock flop gets one
  ``sg13g2_dlygate4sd3_1`` on its scan input, because that flop now
  launches early. Repair does not touch these nets, since they carry a
  generated clock.

The rising edge of a 16 mA pad into 10 pF is still slower than the falling
edge of the data pads. What hold remains at the SRAM pins is mended by the
repair stage with delay cells at the pads, and is counted with the hold
cells.

Timing repair
-------------

The repair stage reads every mode file with ``clock_tree_built`` set, so
the clocks are propagated and the port budgets follow the tree. It times
eight scenes at once: ``func``, ``mbist``, ``capture`` and ``shift``, each at
the slow corner (1.08 V, 125 C) and the fast one (1.32 V, -40 C, macros at
-55 C). One repair therefore closes every mode together.

The steps are:

#. Remove buffer chains. A buffer that is the only load of another buffer
   is taken out, and repair buffers the net again as a tree. Repair at
   placement had strung about twenty buffers from the ``rst_n`` pad, which
   cost 2.5 ns on a path bounded at 8 ns.
#. Repair slew, load and fanout, which also gives ``scan_en`` its buffer tree.
#. Repair setup with a margin of 0.05 ns. Pins are not swapped and logic is
   not rebuilt, so the equivalence check can pair every register.
#. Repair hold with a margin of 0.06 ns in every scene.
#. Put delay cells in front of pad inputs (``c2p``, ``c2p_en``) whose hold
   still misses, because repair leaves paths into inout ports alone. The
   cell goes on the net where every load misses, so one cell serves the 16
   ``sram_dq`` output enables, and at the pins otherwise.
#. Legalize, and report every scene.

Every cell that hold repair adds is listed in ``hold_cells.txt`` for the
share script. Repair names its own hold cells ``hold<N>``, and the script
counts those too, wherever they were added.

Routing
-------

Signals and clocks route on Metal2 to Metal5 in global routing, with pin
access on Metal1. TopMetal1 and TopMetal2 carry the power grid alone.
Global routing keeps capacity in hand on the lower layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity held back
     - Reason
   * - Metal2
     - 65%
     - pin access of every cell and every macro pin
   * - Metal3
     - 50%
     - short hops between rows
   * - Metal4, Metal5
     - 15%
     - long wires across the band and the channels

This also halves the time of detailed routing. The router's report is
``global_route_congestion.rpt``. Overflow against the held-back capacity is
accepted only where tracks remain free, and the log says so. You judge
changes to placement or settings at global route, and start detailed
routing only when no gcell lacks tracks and setup is close to met.

After global routing, antenna diodes (``sg13g2_antennanp``) are put in with
a margin of 30% on the ratio, which leaves room for the detours of the
router. The macros' LEF views carry antenna values, so their pins are
judged like any other. Detailed routing runs to the end on Metal1 to
Metal5. If nets still break an antenna rule, the stage adds diodes with a
margin of 10% and routes again, for two rounds at most.

ECO on the routed layout
------------------------

``flow/eco.tcl`` times the routed wires with extracted parasitics, mends
what the wires broke and routes the changed nets again. It repairs slew and
load, then hold with a margin of 0.03 ns. Setup is not repaired here,
because it is closed at placement and moves little on the wires. The cells
it adds are listed in ``eco_hold_cells.txt``. A change asked for as an ECO
on a frozen design is scripted in the same way on that design's routed
database.

Finish
------

The finish stage fills the rows with ``sg13g2_fill_2`` and ``sg13g2_fill_1``.
Decap cells are not used, because they break the kit's rule M1.b. It then
runs the router's own checker (``final_drc.rpt``) and the antenna check, and
writes ``final.odb``, ``final.def`` and ``final.v`` before any extraction,
which would drop the router's patches. The netlist leaves out the fill cells
and the pad ring's physical cells. Last, it extracts the parasitics and
writes the slack of every scene to ``final_timing.rpt``.

GDS
---

``flow/gds.py`` runs in KLayout with the kit's technology (``-n sg13g2``).
It reads ``final.def`` with the technology LEF, the cell LEFs and the macro
LEFs given by full path, because a relative path would be looked for beside
the DEF and the vias would be lost. Each cell the DEF uses is then filled
from the kit's GDS: standard cells, I/O cells, bond pads and the four SRAM
types. Every library is read on its own and copied under its cell, so cells
of the same name in two libraries stay apart.

Fill is drawn in tiles of 200 um on the kit's filler datatype (22). On each
layer the squares stand on one grid across all tiles, clear of the drawn
shapes of the layer by the keep-out below, and clear of every macro, pad,
corner and bond pad by the same keep-out, because their own shapes reach
their outlines. Activ and GatPoly fill also keep out of the standard-cell
rows, whose outlines hold all of their front-end layers and NWell, and
GatPoly fill keeps clear of the Activ fill, which it would otherwise cross
as a gate. Each keep-out is drawn 0.2 um wider than the rule, because a
grown region cuts its corners.

.. list-table::
   :header-rows: 1

   * - Layer
     - Square (um)
     - Pitch x, y (um)
     - Keep-out (um)
   * - Metal1
     - 5.0 x 2.0
     - 6.2, 3.78
     - 0.42
   * - Metal2, Metal4
     - 5.0 x 2.0
     - 6.2, 3.2
     - 0.42
   * - Metal3, Metal5
     - 2.0 x 5.0
     - 3.2, 6.2
     - 0.42
   * - TopMetal1
     - 10.0 x 5.0
     - 13.0, 8.0
     - 4.9
   * - TopMetal2
     - 5.0 x 10.0
     - 8.0, 13.0
     - 4.9
   * - Activ
     - 3.4 x 3.4
     - 5.0, 5.0
     - 1.1
   * - GatPoly
     - 5.0 x 1.4
     - 8.6, 5.0
     - 1.1

Metal1 fill runs along the rows at the row pitch, 0.89 um above each row
edge, so that one square fits between the rails wherever a fill cell
leaves the row empty. Fill stays 75 um inside the die edge.

The seal ring is the kit's ``sealring`` cell from the ``SG13_dev`` library,
asked for the die less its 25 um edge box on each side and placed at the
origin, so it covers the outer 70 um that the pad ring leaves free. Fill
and seal ring are then flattened into the top cell, so that the GDS holds
the database's cells and nothing else, and only the top cell's hierarchy is
written.

Results
-------

The latest whole run took the placed design of the layout flow at
``POST_WIDTH`` 7 (62,014 cells after repair, 14 macros) through every stage
to a GDS. Slack is from extracted parasitics of the finished layout, at the
slow and the fast corner, with the present mode files.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - ``func``, slow
     - -20.527
     - -301.3
     - 0.375
   * - ``func``, fast
     - -3.317
     - -45.8
     - 0.122
   * - ``mbist``, slow and fast
     - as ``func``
     - as ``func``
     - as ``func``
   * - ``capture``, slow
     - 10.183
     - 0
     - 0.375
   * - ``capture``, fast
     - 22.060
     - 0
     - 0.122
   * - ``shift``, slow
     - -12.205
     - -8,964.9
     - 0.375
   * - ``shift``, fast
     - -5.174
     - -3,441.9
     - 0.122

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Limit
   * - Stage reached
     - routed, filled and sealed GDS
     -
   * - Worst register-to-register setup, ``func``, slow
     - 0.850 ns
     - 0 ns or more
   * - Global route
     - no gcell short of tracks (23 edges over the held-back capacity)
     - none short
   * - Router violations, antenna violations
     - 0, 0
     - 0
   * - Macro clock offset, slow and fast
     - 1.001 ns, 0.437 ns
     - 0.8 ns, 0.35 ns
   * - Group means after balancing, slow, at the tree
     - 3.775 to 3.799 ns
     -
   * - Utilization
     - 56.4%
     - 56% +/- 3 points
   * - Standard-cell area
     - 1.323 mm2
     -
   * - Hold cells
     - 503 cells, 0.60% of cell area
     - 10%

Hold is met in every mode at both corners. Every register-to-register
path meets setup. The setup misses all start at ports:

* The SRAM read data (``sram_dq`` to ``u_xsram_if.capture_q``) misses by
  20.5 ns, because the board driver of the limits needs 10.6 ns to charge
  the 10 pF board load, and the pad's input stage is then slow. This is the
  miss already listed for the synthesized netlist.
* Paths from ``rst_n`` miss their 8 ns bound by up to 2.5 ns in ``func``.
  The board driver and the input pad alone take 4.1 ns, because the bond
  pad adds 1.6 pF to the port's net. Repair then strings about 30
  repeaters over the 3 mm from the pad on the west side to the reset logic.
  The stage takes out such strings, but repair builds this one again.
* In ``shift``, ``rst_n`` reaches the recovery checks of every flop within
  a tester budget of 10 ns on a 10 ns clock, which no layout can meet.

Of the kit's DRC deck, the tables that the merge, the fill and the seal ring
touch (Activ, GatPoly and metal fill, Metal1 to Metal5, seal ring) report no
marker on the GDS with this fill. The density rules are not met yet: Metal1
reaches 33.0% and Metal2 25.8% against 35%, GatPoly 10% against 15%, and
some 800 um windows stay under 25% on Metal1 to Metal5, because the routing
leaves little room for fill on the lower layers and GatPoly fill may not
enter the rows. The sign-off configuration does not ask for the density
rules. The remaining tables of the deck, LVS, static IR drop and sign-off
timing have not been run on this layout.
