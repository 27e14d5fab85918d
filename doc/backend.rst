Back end
========

The back end takes the detailed placement of ``chepstow`` to a routed,
filled and sealed GDS. It builds the clock trees by hand around the clock
gates of ``clk_rst`` and gives every functional clock gate of the units a
tree of its own. It then repairs timing in every mode at the slow and the
fast corner, routes on Metal1 to Metal5, fills the rows and the layers, and
merges the kit's layouts into one GDS. Each stage is a Tcl script in
``flow/`` that reads the database of the stage before it from
``build/layout`` and writes its own. The GDS merge is a KLayout script,
``flow/gds.py``.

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
     - ``flow/eco.tcl``, ``flow/eco_patches.txt``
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
     - the result is more than 1 point off 56%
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
   * - Behind each of the 406 functional gates
     - the registers of one unit or bank
     - a tree of its own (see Clock gates)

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
stage therefore delays the register side. A chain of ``sg13g2_buf_2`` cells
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

The four group trees differ in size (4,711, 3,280, 3,122 and 2,404 registers
in release 1.0), so they come out up to 0.6 ns apart. After the chain, each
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
the pad later than the clock, and the stage arranges this in four steps:

* Each forwarded clock flop is fed from its group gate by a chain of
  ``sg13g2_buf_8`` cells, one at the gate, one beside the flop and one at
  most every 1,100 um between, so it is clocked ahead of the pin registers
  with a sharp edge at its pin. ``sram_clk_q`` sits 2,132 um from its gate
  near the east pads and gets three, and leads its group by 0.65 ns.
  ``ts_clk_q`` sits 681 um away and gets two. With one buffer at the gate
  alone the ``sram_clk_q`` clock pin saw 300 ps of slew at the typical
  corner, against the limit of 150 ps (run 004).
* A flop that still leads its group by more than 0.8 ns gets
  ``sg13g2_buf_2`` cells beside it. It is a port register, and must stay
  within 1.2 ns of the mean port-register arrival. ``ts_clk_q`` led the
  port registers of ``shift_clk1`` by 1.20 ns (run 004) and now leads its
  group by 0.70 ns.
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

Test clocks of the symbol and SPI registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In test mode the ``sym_clk`` and ``spi_clk`` registers take group 3's
clock through their clock muxes, and then the mux's own tree. With the mux
on a leaf of group 3's tree they came a whole tree later than the group:
the symbol input registers, which are port registers, stood 1.38 ns after
the mean port-register arrival in capture mode and 1.24 ns in shift
(``shift_clk3``) on run 013's layout, against the limit of 1.2 ns. The
mux's test input is now fed from the group gate by a chain of
``sg13g2_buf_8`` cells, as the forwarded clock flops are, and a register
set behind a mux that would still come more than 0.2 ns early gets
``sg13g2_buf_2`` cells in front of the input. The stage times func mode,
where the mux passes the pad clock, so the test arrival of a register
behind a mux is taken as the arrival at the mux's test input plus the
tree's latency from its pad input. In run 014 the symbol registers came
1.19 ns after group 3's mean instead of 1.77 ns. Their tree alone takes
1.77 ns, deeper than the group trees, because its 285 registers are spread
over 10 mm of wire. The SPI registers came 0.30 ns after (0.89 before).

Stagger counter
~~~~~~~~~~~~~~~

The two flops of the shift-stagger counter sit on the trunk ahead of the
group gates, about a group tree's delay ahead of the registers. Their D
input comes from the ``scan_en`` pins, which makes them port registers, and
in capture mode they stood 1.74 ns from the mean port-register arrival
against the limit of 1.2 ns (run 004). After the group balance they get
``sg13g2_buf_2`` cells in front of their clock pins until they are within
0.7 ns of the latest group mean (twelve cells in run 007). They then launch
after the gates' own clock edge, which only adds hold margin at the gate
enables, whose setup has most of a cycle.

Clock gates
~~~~~~~~~~~

Registers that keep their value for long stretches take their clock through
one of 406 functional clock gates, each a ``scan_clock_gate`` around the
kit's ``sg13g2_slgcp_1``. Each gate sits below its unit's group gate, and
its test enable is ``scan_en``, so all of them are open in shift. The stage
finds the gates by their cell and hands each output net to the tree builder
as a tree of its own, with the cluster size and skew bound above. The
builder buffers only the nets that it is given, and a gate left out would
drive its registers unbuffered. The log prints the number of gates found.

The port registers stay on their group clock: the SRAM address, write data
and read-data capture registers and the stream output registers. Their
skew and insertion delay are held as in release 1.x, because the port
budgets and the forwarded clocks above rely on them. Every synchronizer
also stays on an ungated clock. In a trial layout of run 021
(``runs/021-trials.rst``, trial 021c) the capture register had a gate of its
own, whose tree reached the 16 data pads round the die edge and clocked it
2 ns after its group. The tester's data on ``sram_dq`` then missed hold by
4.0 ns at 14 of the 16 bits in capture mode.

Each gate's tree adds clock buffers (64,769 um2 in trial 021c against
37,429 um2 in release 1.1), and the gates must fit the core of release
1.x, which is fixed (Floorplan and clock tree, Die and core). With the
LDPC lanes' new message and minimum rings gated as well, trial 021d filled
that core to 58.1%, more than 1 point above 56%, so those rings stay shift
registers.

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
   is under 0.25 ns, because repair leaves paths into inout ports alone.
   The cell goes on the net where every load misses, so one cell serves the
   16 ``sram_dq`` output enables, and at the pins otherwise. The margin is
   wider than the core's because the routed wires took 0.1 to 0.2 ns of
   hold from the SRAM data pins (run 005), and those paths have about
   4.9 ns of setup slack.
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

``scripts/check_signal_layers.py`` (``make signal-layers``) holds the routed
layout to Metal1 to Metal5. It reads every wire, via and patch of the signal
and clock nets in ``final.def``, with the vias of the kit's tech LEF and of
the DEF itself, and fails on any of them above Metal5. The port pins on the
bond pads' TopMetal2 openings are the only signal shapes allowed there. They
stand in the DEF's PINS section, and the check reports their number (75
signal pins) apart from the wiring. The check also fails on a DEF that it
cannot read to the end, and on one without signal nets or without wiring on
each of Metal1 to Metal5. ``make signal-layers-bad`` adds one TopMetal1 wire
to a signal net in a copy of ``final.def``, and the check must fail on the
copy. The sign-off command's ``routing:top_layer`` item counts those port
pins as wiring, so this check stands in for it (see ``signoff/pending``).

ECO on the routed layout
------------------------

``flow/eco.tcl`` times the routed wires with extracted parasitics, mends
what the wires broke and routes the changed nets again. It repairs slew and
load, then hold with a margin of 0.03 ns, then puts delay cells in front of
pad inputs whose hold is under 0.1 ns, as the repair stage does. In run 006
the repair of load had sharpened the ``sram_dq`` output-enable net and
taken 0.32 ns of hold from sixteen pins, which hold repair leaves alone.
Setup is not repaired here, because it is closed at placement and moves
little on the wires. The cells it adds are listed in
``eco_hold_cells.txt``.

Last, the stage adds the metal patches listed in ``flow/eco_patches.txt``.
Each joins two wires of one net that stand closer than the layer's spacing
where the router's own check passes them and the sign-off command's routing
check marks Metal Spacing. In run 013 there was one such place, two Metal2
wires of one net, 45 nm apart beside a pin's access via and joined only by a
small router patch. A patch of 0.345 x 0.445 um makes one shape of them, and
the routing check then marks no spacing. Rerouting the net gave the same
access and the same gap. A patch fits one layout only, so the stage stops
unless a patch joins two shapes of its net that stand apart, and a changed
layout cannot carry a stale one. Run 014's clock tree changed the routing
there, its routing check marks no such gap, and its list is empty.

Earlier releases
----------------

Release 1.1 was a functional ECO on the routed layout of release 1.0. Its
patch, the two ECO scripts and its sign-off configuration stand at commit
``ec21b10``, whose back-end notes describe them. Since its sources were
folded into ``rtl/``, ``sdc/`` and ``tb/``, the current flow lays the design
out anew. You rebuild an earlier release in a work tree of its own commit
under ``build/releases``:

.. code-block:: sh

   make release RELEASE=1.1                # commit ec21b10, 1.0 and its ECO
   make release RELEASE=1.0                # commit e733037
   make release RELEASE=1.1 JUDGE=1        # and that commit's own sign-off
   make release RELEASE=1.1 SYNTH_ONLY=1   # synthesis only

The target prints the SHA-256 of the release's final DEF and GDS. Run 020
rebuilt release 1.1 to the DEF ``b0f80926...`` and GDS ``aac4858d...`` that
runs 018 and 019 recorded. Note that the lock check of a judged release 1.1
fails today, because that commit's ``tb/`` holds release 1.0's bench files
while the locked bench is now release 1.1's. The verdicts of runs 017 and
019 stand for releases 1.0 and 1.1.

Finish
------

The finish stage fills the rows with ``sg13g2_fill_8``, ``sg13g2_fill_4``,
``sg13g2_fill_2`` and ``sg13g2_fill_1``, the widest first, since the dummy
gates of the wide ones carry GatPoly and Activ. With ``fill_2`` and
``fill_1`` alone the chip's GatPoly density was 9.9% against the kit's 15%
(run 004). Decap cells are not used, because they break the kit's rule M1.b.
The stage then runs the router's own checker (``final_drc.rpt``) and the
antenna check, and writes ``final.odb``, ``final.def`` and ``final.v``
before any extraction, which would drop the router's patches. The netlist
leaves out the fill cells and the pad ring's physical cells. Last, it
extracts the parasitics and writes the slack of every scene to
``final_timing.rpt``.

GDS
---

``flow/gds.py`` runs in KLayout with the kit's technology (``-n sg13g2``).
It reads ``final.def`` with the technology LEF, the cell LEFs and the macro
LEFs given by full path, because a relative path would be looked for beside
the DEF and the vias would be lost. Each cell the DEF uses is then filled
from the kit's GDS: standard cells, I/O cells and the four SRAM types.
Every library is read on its own and copied under its cell, so cells of the
same name in two libraries stay apart.

The bond pad is the kit's square bond pad cell of 70 um (``bondpad`` of
the ``SG13_dev`` library) without its metal stack: TopMetal2 with the
passivation opening, joined to the I/O cell's pad pin on TopMetal2. The flow
platform's pad of the same name stacks Metal2 to TopMetal2 with 144 TopVia2
cuts under the opening, which the kit's rule Pad.kR advises against
(12,672 markers in run 010). Floating plates on Metal2 to TopMetal1,
2 um inside the pad and joined to nothing, keep the global Metal2 density
that the platform pad's plates gave (36.46% in run 012, 32.59% without
them). Between the opening and the I/O cell a TopMetal2 strip of 7 um,
as wide as the cell's pad pin, gives the exit metal that the kit's rule
Pad.fR recommends, because the pad pin alone is 3 um deep, with another net
on TopMetal2 5.5 um behind it (106 Pad.fR markers in run 012, where the pad
abutted the cell). The bond pads therefore stand 7 um further out, and the
die is 14 um wider and taller. The script stops unless every strip meets
an I/O cell across its whole width.

Fill is drawn in tiles of 200 um on the kit's filler datatype (22). On
every layer the squares keep clear of the drawn shapes of the layer by the
keep-out below, and of every macro, pad, corner and bond pad by the same
keep-out, because their own shapes reach their outlines. The front-end
keep-outs are drawn 0.2 um wider than the rule. Fill stays 75 um inside the
die edge.

Metal1 to Metal5 squares are fitted to each gap between the wires. A first
pass places squares of the layer's size on a grid of its own in every free
polygon, 0.5 um apart (the kit's least fill spacing is 0.42 um), and two
more passes fill what is left, at least 0.5 um from them, with 2 x 2 um and
then 1 x 1 um squares (the kit's least fill width is 1 um). The metal
keep-out is drawn only 0.01 um wider than the rule, since a grown rectangle
keeps its corners. The 0.2 um margin of run 007 left the gaps between wires
in the routed core mostly unfilled, and the window of 800 um at the middle
of the core had 18.0% on Metal2. The squares lie along the layer's routing
direction. Each tile keeps 0.25 um from its edges, so squares of
neighbouring tiles keep the spacing too. With the kit's own pattern (1.2 um
apart, on one grid) the chip missed the global Metal1 and Metal2 densities
and the 800 um windows over the routed core on Metal2 to Metal5 (run 004).

TopMetal1, TopMetal2, Activ and GatPoly squares stand on one grid across
all tiles. Activ and GatPoly fill keep out of the standard-cell rows, whose
outlines hold all of their front-end layers and NWell. Outside them they
share the ground in bands 9.6 um high. Each band holds a row of Activ
squares 0.5 um apart and a row of GatPoly bars 1.3 um clear of it, which
gives about 42% Activ and 22% GatPoly there. With 3.4 um squares in 8 um
bands the chip's Activ density was 33.9% against the kit's 35% (run 007).
GatPoly fill keeps clear of the Activ fill, which it would otherwise cross
as a gate.

.. list-table::
   :header-rows: 1

   * - Layer
     - Square (um)
     - Pitch x, y (um)
     - Keep-out (um)
   * - Metal1, Metal3, Metal5
     - 5.0 x 2.0, then 2.0 x 2.0 and 1.0 x 1.0
     - fitted, 0.5 apart
     - 0.42
   * - Metal2, Metal4
     - 2.0 x 5.0, then 2.0 x 2.0 and 1.0 x 1.0
     - fitted, 0.5 apart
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
     - 4.5 x 4.5
     - 5.0, 9.6
     - 1.1
   * - GatPoly
     - 5.0 x 2.46
     - 5.8, 9.6 (5.82 above the Activ row)
     - 1.1

The seal ring is the kit's ``sealring`` cell from the ``SG13_dev`` library,
asked for the die less its 25 um edge box on each side and placed at the
origin, so it covers the outer 70 um that the pad ring leaves free. Fill
and seal ring are then flattened into the top cell, so that the GDS holds
the database's cells and nothing else, and only the top cell's hierarchy is
written. The file carries no write time in its library and cell headers,
so two builds of one layout give the same SHA-256, which is how an
integrator checks a hand-off against its manifest. Run 020 rebuilt release
1.1's GDS from its commit to the checksum recorded in run 019.

Checks on the GDS
-----------------

Two short checks of the GDS run in ``make signoff`` ahead of the sign-off
command, which they do not replace.

``scripts/fill_check.py`` (KLayout, about a minute) holds every Metal1 to
Metal5 fill square to the 5 nm grid and 0.42 um from every other fill
square. The sign-off decks check both, but take over an hour on this die.

``scripts/antenna_check.sh`` (``make antenna-check``, about 55 minutes on
three threads) runs the kit's antenna deck on the GDS. The sign-off
command's antenna check reads the antenna areas of the LEF, and the inputs
of the ``sg13g2_IOPadOut16mA`` and ``sg13g2_IOPadInOut16mA`` pads have none,
so the nets from the core into the output pads are not checked there. The
script writes a copy of the kit's deck into ``build/antenna`` in which a
diode protects a gate only from the layer at which it joins the net, since
a diode that only a higher metal reaches does not protect the gate while
the lower metals are etched. It fails on any marker, and when the kit's deck
no longer has the four lines that it rewrites.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Fill on the grid and apart
     - run 008 GDS
     - Fail, as it must, with off-grid squares and squares 0.42 um apart or
       less
   * - Fill on the grid and apart
     - run 009 GDS
     - Pass
   * - Antenna rules
     - ``tests/cases/antenna/make_gds.py``, one gate under a 50 um Metal1
       plate
     - Fail, as it must, with Ant.b on Metal1 to TopMetal2
   * - Antenna rules
     - the same gate under a 2 um plate
     - Pass
   * - Antenna rules
     - run 009 GDS
     - Pass, no marker (53 minutes)

Results
-------

The figures of release 2.2 come from its full sign-off, run 026. The
hand-over results (``doc/handover.rst``) are generated from that run and
give the IR drop, hold slack, scan shift and MBIST simulations, dead time
and I/O bounce. The table of runs in ``runs/`` gives its stage, slacks,
DRC count and area. The trial layouts of run 021 give the first slacks of
the gated design on the routed wires. Release 1.0's results are in the
record of run 017, release 1.1's in that of run 019, release 2.0's in
that of runs 023 and 024 and release 2.1's in that of run 025.
