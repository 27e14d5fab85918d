Hand-off views
==============

Chip integration receives ``chepstow`` as a set of views written from the
final layout: the GDS, an abstract, a timing model for each corner, the
routed netlist, the parasitics and the constraints of every mode. They are
written by ``make handoff`` into ``build/handoff`` together with a manifest,
and a read-back check then reads each of them in the timer. None of the
views is committed. Each rebuild of the layout needs a new hand-off.

Making the views
----------------

You build the views of the current release from its layout in
``build/layout``, with the constraints in ``sdc/``, with:

.. code-block:: sh

   make handoff HANDOFF_RUN=023

``make signoff`` writes the same views itself (``make handoff-views``, with
its ``RUN`` as the run name) and runs the read-back check among its own
checks. ``HANDOFF_LAYOUT_DIR`` names another layout folder, such as a
saved copy of a run's layout, ``HANDOFF_SDC`` the functional
constraints, beside which the other modes' files are taken, ``HANDOFF_DIR``
another output folder, and ``HANDOFF_RUN`` the run name that goes into the
manifest (``unrecorded`` by default). The target never starts the layout
flow. It stops if ``final.odb`` or ``final.gds`` is missing from the layout
folder, so a hand-off from a recorded run leaves that run's folder as it
is. The commands are in ``tools/handoff.mk``, the logs go to
``build/handoff/logs`` and the extraction rules of each corner to
``build/handoff/rules``.

The views of releases 1.0 and 1.1 are made by the ``make handoff`` of
their own commits, in the work trees that ``make release`` builds (Back
end, Earlier releases). The figures on this page come from release 1.0's
hand-off of run 017. Run 026 makes the hand-off of release 2.2.

.. list-table:: Views in ``build/handoff``
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents and how it is made
   * - ``chepstow.gds``
     - The layout's GDS (filled, sealed, bond pads in), copied from
       ``final.gds``.
   * - ``chepstow.lef``
     - Abstract of the chip, 3159 x 3165 um, with a pin on TopMetal2 over
       each bond pad and the metal of Metal1 to TopMetal2 as merged
       obstructions (``flow/handoff_views.tcl``).
   * - ``chepstow_<corner>.lib``
     - Timing model of the chip at one corner, written from the functional
       mode (``flow/handoff_model.tcl``).
   * - ``chepstow.v``, ``chepstow_pg.v``
     - Routed netlist, without and with supply pins. Fill cells and the
       pad ring's physical cells are left out, as in ``final.v``.
   * - ``chepstow_<corner>.spef``
     - Parasitics of the routed wires at the corner's RC, which the
       corner's model was written with.
   * - ``chepstow_<mode>.sdc``
     - Constraints of the ``func``, ``mbist``, ``capture`` and ``shift``
       modes, board drivers included, with propagated clocks. The rising
       and falling SRAM data edges are given at their slow values for
       setup and their fast values for hold.
   * - ``manifest.json``
     - Every file above with its size and SHA-256, the layout folder, the
       run name and the commit (``git rev-parse HEAD``, with ``-dirty``
       where the working tree has changes).

The corners are those of the sign-off configuration:
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Each
model reads the kit's cell, I/O and SRAM Liberty of its corner (the SRAM's
fast view is characterized at -55 C).

Timing models
-------------

Each model is written in a session of its own, with only its corner's
libraries loaded. The constraints are those of ``HANDOFF_SDC`` with
``::timing_view`` set, which leaves out the board drivers
(``set_driving_cell`` and the SRAM data edges), because a driving cell on
a clock port would be counted into every arc of the model. The session
extracts the routed wires at the corner's RC (see Parasitics), writes them
as the corner's SPEF, reads that SPEF back, and writes the model from it.

A model written in one session with both the slow and the fast libraries
loaded took the slow corner's minimum period for ``core_clk`` (7.16 ns for
3.08 ns) and the SRAM's -55 C as its temperature, although its arcs were
the fast ones. The one-corner sessions avoid that.

When you time the model at the next level, apply the derates of
``sdc/common.sdc`` to it. Its clock-to-output arcs are written without
them, while its setup and hold arcs already carry them. The model cannot
give credit for the clock path that a forwarded clock shares with its
data, so the slack of an SRAM or stream port at the next level comes out
lower than flat by that credit (see the table below).

Parasitics
----------

Each corner's SPEF carries the RC corner that sign-off times that corner
with: max RC at ``slow_1p08V_125C``, nominal at ``typ_1p20V_25C`` and min
RC at ``fast_1p32V_m40C``. The kit's rules (``IHP_rcx_patterns.rules``)
hold a single model, and sign-off makes its max and min corners by scaling
the wire capacitance, coupling and ground alike, to 1.12 and 0.88 times
nominal, while resistance stays nominal. The model session writes a copy
of the rules with every capacitance entry scaled by the corner's factor
into ``build/handoff/rules/rcx_<corner>.rules``, leaves the resistance
tables as they are, and extracts with that copy. Because the extraction is
linear in the rules' entries, the total wire capacitance of the slow and
fast SPEF comes out at 1.1200 and 0.8800 times the typical one.

The router's extraction is not the one that sign-off runs, so the two
differ slightly on the same layout. On run 017 the hand-off SPEF files
hold about 1.7% more wire capacitance than the sign-off command's own, on
the 62,353 nets that both files contain:

.. list-table:: Wire capacitance, hand-off against sign-off, run 017
   :header-rows: 1

   * - Corner
     - RC
     - All nets, hand-off (pF)
     - All nets, sign-off (pF)
     - ``net8789``, hand-off (pF)
     - ``net8789``, sign-off (pF)
   * - slow_1p08V_125C
     - max
     - 803.5
     - 790.0
     - 0.4035
     - 0.4090
   * - typ_1p20V_25C
     - nominal
     - 717.4
     - 705.4
     - 0.3603
     - 0.3652
   * - fast_1p32V_m40C
     - min
     - 631.3
     - 620.8
     - 0.3170
     - 0.3213

``net8789`` is the net with the largest capacitance at the typical corner.
The hand-off SPEF also holds the 75 port nets, which the sign-off
command's files leave out.

Read-back check
---------------

``make handoff`` runs the check after writing the views. You run it alone
on an existing folder with ``make handoff-check``. It is
``scripts/check_handoff.py``, with ``scripts/handoff_arcs.tcl`` for the
timer, and it fails on any missing or unreadable view:

* Every file in the manifest is present and matches its SHA-256.
* The two netlists hold the same cells, and the one with supply pins has
  the ports ``IOVDD``, ``IOVSS``, ``VDD`` and ``VSS``.
* The GDS has the netlist's count of every cell kind, once fill, vias and
  the pad ring's physical cells are set aside.
* The abstract, read by OpenROAD, has the size of the GDS and one pin with
  shapes for each port of the netlist.
* The constraints of each mode, read by OpenSTA on the netlist, give no
  warning and no error.
* The three SPEF files are present and differ, and the total wire
  capacitance of each stands to the typical one as its corner's factor,
  within 0.01.
* Each model names its corner and gives that corner's voltage and
  temperature.
* Each model's port arcs match flat timing at the same corner.

For the last item, the timer reads the corner's kit libraries, the
netlist, the corner's SPEF and the constraints of ``HANDOFF_SDC`` without
board drivers. In a second session it reads the model alone
inside a top with the chip's ports, and the same constraints. In both sessions it finds the worst
setup and hold path of each compared port and works out the arc as the
model defines it. For an input, the setup arc is the data delay from the
port less the capture clock's latency plus the register's setup time, and
the hold arc the reverse. For an output, the arc is the arrival at the
port after the launching edge at ``core_clk`` or ``spi_sclk``, and the
latency of the forwarded clock (``sram_clk``, ``ts_clk``) it is timed
against is compared as an arc of its own. The compared ports are
``sym_i[0]``, ``sym_q[5]``, ``sym_valid``, ``sram_dq[0]``, ``sram_dq[13]``
and ``spi_mosi`` (inputs), and ``sram_addr[0]``, ``sram_addr[19]``,
``sram_we_n``, ``ts_data[0]``, ``ts_data[7]``, ``ts_valid`` and
``spi_miso`` (outputs).

Tolerance
~~~~~~~~~

Every arc of the model must be within 50 ps of flat timing. The model is
written from the same netlist and parasitics that the flat timing reads, so
what remains is the interpolation of its tables: the load axis of the
compared output arcs has points at 7 and 12 pF, and the 10 pF board load
lies between them. The largest
difference in run 017 is 10.2 ps (``sram_addr[0]`` setup, slow corner). The
bound of 50 ps is the hold uncertainty that every clock carries in
``sdc/common.sdc``, so an arc that passes adds less error than the margin
that each hold check at the next level already holds. It also lies far
below the spread between corners: the smallest difference between the slow
and the fast value of any compared arc is 751 ps (``sym_valid`` hold, run
017), so a model of the wrong corner fails every arc.

The difference in slack is printed beside each arc and is not judged. On
the SRAM and stream ports it is the clock path credit that the model
cannot give.

.. list-table:: Arc comparison, run 017
   :header-rows: 1

   * - Corner
     - Arcs
     - Largest arc difference (ps)
     - Largest slack difference (ps)
     - Largest slack difference, symbol and SPI ports (ps)
   * - slow_1p08V_125C
     - 38
     - 10.2 (``sram_addr[0]`` setup)
     - -292.7 (``sram_addr[0]`` setup)
     - -2.9 (``spi_miso`` setup)
   * - typ_1p20V_25C
     - 38
     - -5.8 (``ts_data[0]`` setup)
     - -199.3 (``sram_we_n`` setup)
     - 1.1 (``sym_valid`` setup)
   * - fast_1p32V_m40C
     - 38
     - -2.3 (``ts_data[0]`` setup)
     - -147.9 (``sram_addr[0]`` hold)
     - 1.3 (``sym_i[0]`` setup)

.. list-table:: Other figures of the check, run 017
   :header-rows: 1

   * - Item
     - Value
   * - Views in the manifest
     - 14, run 017 (layout built at ``e733037``)
   * - Cells in the netlist and in the GDS
     - 61,536 of 65 kinds, equal
   * - Other instances in the GDS (fill, vias, pad ring)
     - 735,211
   * - Abstract
     - 3159 x 3165 um, 75 signal pins, 4 supply pins
   * - Worst slack in the model's session (setup, hold)
     - slow 0.510 and 0.226 ns, typical 3.510 and 0.111 ns, fast 5.048
       and 0.044 ns
   * - Result
     - PASSED, 114 arcs within 50 ps
   * - Run time of ``make handoff`` (views, manifest, check)
     - about 75 s on 4 threads, of which the check takes about 55 s

A bad hand-off
~~~~~~~~~~~~~~

``make handoff-check-bad`` shows the check failing. For each case in
``tests/cases/handoff_*`` it links the views of an existing hand-off into
``build/handoff/bad/<case>``, replaces those that the case's ``swap.txt``
names, writes a new manifest so that the hashes agree, and runs the check,
which must fail. The check's output goes to ``build/handoff/bad/<case>.log``.

.. list-table:: Bad hand-offs on the views of run 017
   :header-rows: 1
   :widths: 22 40 12 26

   * - Case
     - Views replaced
     - Faults
     - Arcs failed
   * - ``handoff_single_rc``
     - the typical SPEF in place of the slow and the fast one
     - 44
     - 33 slow, 7 fast
   * - ``handoff_slow_as_fast``
     - the slow model in place of the fast one
     - 40
     - all 38 fast

The single RC case fails on the parasitics first, and its arcs then show
what the RC corners are worth. The slow model was written with max RC, and
timed flat with nominal RC it is up to 190.7 ps slower (``ts_data[7]``
setup). Among its lines::

   chepstow_typ_1p20V_25C.spef and chepstow_slow_1p08V_125C.spef are the same file
   chepstow_fast_1p32V_m40C.spef and chepstow_typ_1p20V_25C.spef are the same file
   chepstow_slow_1p08V_125C.spef holds 1.0000 of the typical wire capacitance, not 1.12
   chepstow_fast_1p32V_m40C.spef holds 1.0000 of the typical wire capacitance, not 0.88
   slow_1p08V_125C: sram_addr[0] setup arc 11.471 ns in the model, 11.314 ns flat
   check_handoff: FAILED, 44 faults

The slow model in place of the fast one fails on its header and on every
fast arc::

   fast_1p32V_m40C: chepstow_fast_1p32V_m40C.lib holds the library chepstow_slow_1p08V_125C
   fast_1p32V_m40C: chepstow_fast_1p32V_m40C.lib is characterized at 1.08 V and 125.0 C
   fast_1p32V_m40C: sram_addr[0] setup arc 11.471 ns in the model, 4.872 ns flat
   check_handoff: FAILED, 40 faults

Both cases together take about two minutes. A hand-off with a SPEF
missing fails as well, on the manifest and on the parasitics.
