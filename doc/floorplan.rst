Floorplan and clock tree
------------------------

The chip is one flat level, a square core inside a ring of 88 pads. The 14
macros stand in two columns along the west and east core edges, one macro
to a row, and the decoder fills the band between the columns. Every macro
has its pins on its bottom edge, on Metal2, and blocks Metal1 to Metal4, so
no bus can cross it. Each pair of macros therefore turns its pin edges
toward a common channel between them, and every channel opens into the
central band.

Die and core
~~~~~~~~~~~~

The core is fixed at 2363.52 x 2366.28 um (5.593 mm2), the outline of
release 1.x, so that a new synthesis changes the utilization and not the
die, the pads or the macro columns. It was sized for release 1.0's
synthesis, for standard cells and macros to fill 56% of it. The synthesized
cell area was multiplied by 1.30 for the scan flops, the clock tree and
timing repair, the macro area was added, and the sum was divided by 0.56,
with each side rounded up to whole sites (0.48 um) and rows (3.78 um). The
table gives the figures of the netlist at RTL freeze, at ``POST_WIDTH`` 7.
Release 1.0's final synthesis was slightly smaller, and its core, 1.44 um
narrower than the one in the table, is the core that is kept.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
     - Note
   * - Macros
     - 1.83 mm2
     - 4 x 685.49 x 219.77, 4 x 702.83 x 136.97, 5 x 784.48 x 191.34 and
       1 x 784.48 x 118.78 um
   * - Standard cells from synthesis
     - 1.00 mm2
     - 14,185 flops
   * - Standard cells after growth
     - 1.30 mm2
     - synthesized area x 1.30
   * - Core at 56%
     - 5.60 mm2
     - 2364.96 x 2366.28 um

The floorplan stage prints the utilization that the current synthesis gives
the fixed core after the same growth, and the floorplan check holds the
placed design to within 1 point of 56%. Release 2.0's synthesis has
966,097 um2 of cells against release 1.1's 997,700 um2 (run 022), and
releases 2.1 and 2.2 have 967,910 um2 (runs 025 and 026). Their
functional clock gates need a clock tree below each gate, which is why the
LDPC lanes' new message and minimum rings stay shift registers (Back end,
Clock gates).

Outside the core you find, in order, 70.56 um for the core ring, the pad row
(180 um), 7 um of exit metal on TopMetal2, the bond pads (70 um) and 70 um
to the die edge for the seal ring. The die is therefore about 0.8 mm wider
than the core, 3159 x 3165 um. The exit metal is the kit's recommended 7 um
from a pad opening (rule Pad.fR), because the I/O cell's own pad pin is only
3 um deep, with another net on TopMetal2 5.5 um behind it. The bond pad's
abstract, ``flow/bondpad_70x77.lef``, holds the opening and the exit metal,
so that it abuts the I/O cell and the pad ring script joins it to the pad's
net as before. The core's corner is snapped to the site and row grid, and
the routing tracks of Metal1 to Metal5 lie on that grid (0.48 um in x, 0.42
um in y) from the die origin.

Macro columns
~~~~~~~~~~~~~

Macros keep their drawn poly direction, so only R0 and MX are used. In a
pair the upper macro is R0, with its pins at the bottom, and the lower one
is MX, with its pins at the top, so that both face the channel between
them. The backs of two pairs are 40 um apart. A single macro is R0 and faces
the channel below it. The west column hangs from the north core edge, and
the east column stands on the south core edge, which leaves the north-east
corner free.

.. list-table::
   :header-rows: 1

   * - Column
     - Rows, north to south
     - Channel holds
   * - West, flush with the west core edge
     - ``u_post_mem0`` and ``u_post_mem1``, ``u_post_mem2`` and ``u_post_mem3``,
       ``u_chk_mem0`` and ``u_chk_mem1``, ``u_chk_mem2``
     - the read and write registers of each macro. The two posterior
       channels open onto the rotators
   * - East, flush with the east core edge
     - (north-east corner free), ``u_vc_fifo_mem0`` and ``u_vc_fifo_mem1``,
       ``u_vc_fifo_mem2`` and ``u_vc_fifo_mem3``, ``u_llr_mem0`` and
       ``u_llr_mem1``, ``u_dec_mem``
     - the registers of each macro

The central band is about 715 um wide between the halos of the
check-message and LLR macros. It holds the rotators between the two
posterior channels, the 16 lanes and the decoder control. ``xsram_if`` and
``tdi`` sit in the north-east corner between the address pads and the data
pads, and ``demap`` next to the LLR ring. ``bch``, ``ts_out``, ``spi_regs``
and the test control sit in the south of the band near the south pads, and
``sym_in`` with the reset synchronizers in the free south-west corner below
the west column. These places follow from the connections, and no region
constrains them.

The flow finds the macros by their masters (``RM_IHPSG13_*``) and by the
wrapper instance names in their paths, and it stops unless every macro of
the netlist is in the plan exactly once. Each macro is placed on the site
and row grid, which also puts it on the manufacturing grid (5 nm), and is
locked.

Channels and halos
~~~~~~~~~~~~~~~~~~

Every macro has a 40 um placement blockage around it, clipped to the core,
and the rows under macros and halos are cut. A channel between two pin edges
must hold two halos and a strip of registers, and it must carry the signals
out to the band on the horizontal layers. For a row whose macros bring n
signal nets to the channel, the flow takes the larger of

* 2 x 40 um + n x 69 um2 / (0.5 x W), a scan flop at each pin placed at
  50% density along the macro width W, and
* n x 0.42 um / (2 x 0.5), n wires on Metal3 and Metal5 at half use,

rounded up to whole rows. Tie nets are not counted, because their tie cells
sit at the pins. The flow prints the count and the height of each channel in
its log.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets
     - Height
   * - ``u_post_mem0`` and ``1``, ``u_post_mem2`` and ``3``
     - 221 each
     - 124.74 um
   * - ``u_chk_mem0`` and ``1``
     - 296
     - 132.30 um
   * - ``u_chk_mem2``
     - 156
     - 109.62 um
   * - ``u_vc_fifo_mem0`` and ``1``, ``u_vc_fifo_mem2`` and ``3``
     - 218 each
     - 124.74 um
   * - ``u_llr_mem0`` and ``1``
     - 281
     - 132.30 um
   * - ``u_dec_mem``
     - 154
     - 109.62 um

With these heights the west column ends 284 um above the south core edge,
and the free north-east corner is 691 um high. At global route after
placement the channels carry their buses, and the few overflowing edges lie
at the mouth of the check-message channel and in the densest part of the
band.

Pads
~~~~

Pads are spread evenly along each side, so every gap holds an I/O filler.
This also keeps the supply pads that break the kit's rules where they abut
another pad apart from their neighbours. The order follows the data flow.
The core VDD and VSS pads of each side sit at its middle, where the core
ring takes them.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
     - Count
   * - West, south to north
     - ``sym_clk``, ``sym_valid``, ``sym_frame``, ``sym_i[0..5]``, VSS, VDD,
       ``sym_q[0..5]``, ``sym_csi[0..1]``, ``rst_n``, ``core_clk``
     - 21
   * - North, west to east
     - ``sram_addr[0..9]``, IOVSS, VSS, VDD, IOVDD, ``sram_addr[10..19]``
     - 24
   * - East, south to north
     - ``sram_dq[0..9]``, IOVSS, VSS, VDD, IOVDD, ``sram_dq[10..15]``,
       ``sram_oe_n``, ``sram_we_n``, ``sram_ce_n``, ``sram_clk``
     - 24
   * - South, west to east
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``test_mode``,
       ``ts_clk``, ``ts_valid``, ``ts_sync``, VSS, VDD, IOVSS, ``ts_data[0..7]``
     - 19

Pad instances are named ``u_pad_<port>`` or ``u_pad_<port>_<bit>``, and the
supply pads ``u_pad_vdd_<side>``, ``u_pad_vss_<side>``,
``u_pad_iovdd_<side>`` and ``u_pad_iovss_<side>``. On the die of run 015 the
pad pitch is about 105 um on the north and east sides, 120 um on the west
and 132 um on the south. The address pads meet the SRAM control and clock
pads at the north-east corner, next to ``xsram_if``. The order above is the
plan that the pad ring stage follows. You find the placed order with the
bond pad coordinates in the Chepstow-FEC integration notes (Pinout and bond
pads), which are generated from the layout.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Layers
     - Width and pitch
   * - Core ring, VDD and VSS
     - TopMetal1 (vertical sides), TopMetal2 (horizontal sides)
     - 10 um wires 4 um apart, 8 um outside the core
   * - Mesh over the core
     - TopMetal1 vertical, TopMetal2 horizontal
     - 4 um straps, each net every 60 um
   * - Rails
     - Metal1 along the rows
     - 0.44 um
   * - Macro straps
     - Metal5 horizontal over each macro, with vias down to its Metal4
       supply pins and up to the TopMetal1 mesh
     - 2 um, each net every 12 um

The grid generator joins the ring to the core-side supply pins of the east
and west pad rows with TopMetal2 stubs. On the north and south sides both
ring wires are on TopMetal2 and the pads' vss bus lies between the core
and their vdd bus on TopMetal1, so the generator draws no stub there, and
the power grid stage adds them. Each Vdd pad gets a TopMetal2 stub from the
outer (VDD) ring wire into its TopMetal2 vdd bus. Each Vss pad gets two
TopMetal1 stubs from the inner (VSS) ring wire into its vss bus, clear of
the mesh straps, with TopVia2 cuts where they cross the VSS wire. The VDD
and VSS pads that feed the ring sit at the middle of each side, and all
eight now reach it. The macros' ``VDD!`` and ``VDDARRAY!`` pins are on
VDD, and ``VSS!`` on VSS. Signals route on Metal1 to Metal5 only, and
TopMetal1 and TopMetal2 carry supplies alone. ``make signal-layers`` checks
this on the routed layout (see Routing in ``doc/backend.rst``). Sign-off's
``ir`` check and ``scripts/shift_ir_drop.py`` give the static drop (see the
README).

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the north end of the west side and reaches the logic
through the four group clock gates in ``clk_rst``. Below the group gates,
406 functional clock gates in the units each drive a tree of their own (Back
end, Clock gates). The macro clock gates (``u_mem_gate``, ``u_bist_gate``)
must sit on an early branch of the tree that arrives at least 0.8 ns (slow
corner) and 0.35 ns (fast corner) before the mean register arrival. The
clock tree is built after detailed placement by the next stage of the flow.

Scan chains
~~~~~~~~~~~

Synthesis maps plain flops, and the layout makes them scan flops in two
steps. After the power grid, every ``sg13g2_dfrbp`` and ``sg13g2_dfrbpq``
is rebuilt as its ``sg13g2_sdfrbp`` or ``sg13g2_sdfrbpq`` twin under the same
name, except the two stagger counter flops (``*stagger_phase_q*``). Their SI
pin is tied to their own Q until the chains are stitched, which leaves
placement unaffected. Synthesis folds ``test_mode`` AND ``sym_valid`` into the
logic that reads it, so the flow adds one AND gate (``scan_enable_gate``)
between the two pads, and its net ``scan_en`` drives every SE pin. Repair
gives this net a buffer tree after placement.

After global placement the flops are stitched by location into 8 chains:

* A flop's group is the group clock gate (``u_group_gate<g>``) that its clock
  comes from, traced back through buffers, gates and clock muxes. The sym and
  SPI domains reach group 3 through their test clock muxes.
* Each group is split into 8 horizontal strips of equal count, handed out
  from the south, since chain 0 enters lowest on the west side. Within a
  strip the flops are taken nearest first.
* Each chain visits group 3 first, then 2, 1 and 0, so every hand-off between
  groups is launched 10 ns after the capture edge of the next group.
* Within a group, the flops of each functional clock domain are dealt out to
  the chains on their own, in the order ``sym_clk``, ``core_clk``,
  ``spi_sclk``. Every chain then starts in the clock domain of its scan input
  pin, and no hand-off joins the symbol and SPI domains, between which the
  functional constraints have no bound.
* A chain never ends on the first stage of a synchronizer (``*sync*stage1_q*``).
  Where the last flop is one, a flop of the same group takes its place.
* Chain i runs from the net of its scan input pad to input A1 of the mux
  ``g_scan_out[i].u_mux`` in ``chepstow_core``, which drives ``ts_data[i]`` in
  test mode. The tie on A1 is removed.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0 to 5
     - 6, 7
   * - Scan input pin
     - ``sym_i[0]`` to ``sym_i[5]``
     - ``sym_q[0]``, ``sym_q[1]``
   * - Scan output pin
     - ``ts_data[0]`` to ``ts_data[5]``
     - ``ts_data[6]``, ``ts_data[7]``

Chain lengths differ by a few flops at most. The stage stops if they differ
by more than 5% or if a flop has no group clock. It writes the chains to
``build/layout/chains.txt`` for the scan shift simulation. After three
comment lines, a line ``chain <index> <length> <input pin> <output pin>``
opens each chain, followed by one line a flop in shift order from the scan
input: ``<chain> <position> <group> <instance>``. Instance names are those of
the layout database, with the brackets of an escaped name preceded by a
backslash.

Running the flow
~~~~~~~~~~~~~~~~

You run the layout with ``make layout``. Each stage reads the database of
the stage before it from ``build/layout`` and writes its own. Stages whose
result other tools read also write a DEF and a netlist without the pad
ring's filler, corner and bond pad cells. ``detail_place.v`` is the netlist that
equivalence checking takes in CI. The commands are in the ``tools/``
folder, whose README says which tool runs each step. You can run one stage
with ``make layout-<stage>``, and ``make layout-ci`` runs the stages
through detailed placement, as CI does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Writes
     - Stops on
   * - ``floorplan``
     - ``floorplan.odb``
     - a constraint that matches nothing, an unconstrained endpoint or an
       unclocked register
   * - ``pads``
     - ``pads.odb``
     - a pad missing from the plan or from the netlist, a side without room
       for fillers
   * - ``macros``
     - ``macros.odb``
     - a macro missing or found twice, turned, outside the core, off the grid
       or overlapping another
   * - ``pdn``
     - ``pdn.odb``, ``pdn.def``, ``pdn.v``
     - a supply pin on no net, a supply net with unconnected shapes
   * - ``scan_swap``
     - ``scan_swap.odb``
     - a plain flop left over
   * - ``place``
     - ``place.odb``, ``place.def``, ``place.v``
     - the endpoint and constraint checks again, a moved macro
   * - ``scan_stitch``
     - ``scan_stitch.odb``, ``chains.txt``
     - a flop without a group clock, unbalanced chains, a chain that can only
       end on a synchronizer
   * - ``detail_place``
     - ``detail_place.odb``, ``detail_place.def``, ``detail_place.v``
     - an illegal placement

The last stage reports the worst setup slack in ``func`` at the slow corner,
with the worst paths in ``build/layout/detail_place_timing.rpt``. At this
point the worst slack must be within 0.43 ns of zero, and the stage warns
when it is not. ``make layout-picture`` draws ``build/layout/placed.png`` and
the small copy ``doc/layout_placed.png``.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` reads the placed DEF, the chain list and the
flow's settings, and fails on any of these:

* utilization of cells and macros more than 1 point from 56%,
* a macro count that differs from the plan, a macro turned other than R0 or
  MX, outside the core or within 40 um of another,
* a macro without its 40 um keep-out, or a cell inside one,
* a pin edge that faces no open channel reaching the central band,
* a pad on the wrong side or out of order, or VDD and VSS pads away from
  the middle of their side,
* other than 8 chains, chains that differ by more than 5%, a group with over
  30% of the flops, a chain that visits the groups out of falling order or
  ends on a synchronizer's first stage,
* signal or clock routing layers outside Metal1 to Metal5 in the flow's
  settings.

You run it with ``make layout-check``.
