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

You build the views from the layout in ``build/layout`` with:

.. code-block:: sh

   make handoff HANDOFF_RUN=017

``LAYOUT_DIR`` names another layout folder (for example
``LAYOUT_DIR=build/run017``), ``HANDOFF_DIR`` another output folder, and
``HANDOFF_RUN`` the run name that goes into the manifest (``unrecorded``
by default). The target never starts the layout flow: it stops if
``final.odb`` or ``final.gds`` is missing from the layout folder, so a
hand-off from a recorded run leaves that run's folder as it is. The
commands are in ``tools/handoff.mk``, and the logs go to
``build/handoff/logs``.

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
     - Parasitics of the routed wires that the corner's model was written
       with.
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
libraries loaded. The constraints are ``sdc/func.sdc`` with
``::timing_view`` set, which leaves out the board drivers
(``set_driving_cell`` and the SRAM data edges), because a driving cell on
a clock port would be counted into every arc of the model. The session
extracts the routed wires with the flow's rules
(``IHP_rcx_patterns.rules``), writes them as the corner's SPEF, reads that
SPEF back, and writes the model from it.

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

The flow's extraction rules hold one model, so the three SPEF files carry
the same resistance and capacitance. The sign-off command extracts its own
parasitics, with the capacitance raised by 12% at the slow corner and
lowered by 12% at the fast one, and those are not part of the hand-off.
This remains an open point. The slow and fast models and their SPEF leave
out that spread of the wires.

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
* Each model names its corner and gives that corner's voltage and
  temperature.
* Each model's port arcs match flat timing at the same corner.

For the last item, the timer reads the corner's kit libraries, the
netlist, the corner's SPEF and ``sdc/func.sdc`` without board drivers. In
a second session it reads the model alone inside a top with the chip's
ports, and the same constraints. In both sessions it finds the worst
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
difference in run 017 is 10.1 ps (``sram_addr[0]`` setup, slow corner). The
bound of 50 ps is the hold uncertainty that every clock carries in
``sdc/common.sdc``, so an arc that passes adds less error than the margin
that each hold check at the next level already holds. It also lies far
below the spread between corners: the smallest difference between the slow
and the fast value of any compared arc is 696 ps (``sym_valid`` hold, run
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
     - 10.1 (``sram_addr[0]`` setup)
     - -289.4 (``sram_addr[0]`` setup)
     - -2.8 (``spi_miso`` setup)
   * - typ_1p20V_25C
     - 38
     - -5.8 (``ts_data[0]`` setup)
     - -199.3 (``sram_we_n`` setup)
     - 1.1 (``sym_valid`` setup)
   * - fast_1p32V_m40C
     - 38
     - -2.3 (``ts_data[0]`` setup)
     - -151.1 (``sram_addr[0]`` hold)
     - 1.7 (``sym_valid`` setup)

.. list-table:: Other figures of the check, run 017
   :header-rows: 1

   * - Item
     - Value
   * - Views in the manifest
     - 14, run 017, commit ``704deea`` (layout built at ``e733037``)
   * - Cells in the netlist and in the GDS
     - 61,536 of 65 kinds, equal
   * - Other instances in the GDS (fill, vias, pad ring)
     - 735,211
   * - Abstract
     - 3159 x 3165 um, 75 signal pins, 4 supply pins
   * - Worst slack in the model's session (setup, hold)
     - slow 0.655 and 0.228 ns, typical 3.510 and 0.111 ns, fast 5.019
       and 0.043 ns
   * - Result
     - PASSED, 114 arcs within 50 ps
   * - Run time of ``make handoff`` (views, manifest, check)
     - about 85 s on 4 threads, of which the check takes about 60 s

A bad hand-off
~~~~~~~~~~~~~~

``make handoff-check-bad`` shows the check failing. It links the views of
an existing hand-off into ``build/handoff/bad``, replaces those that
``tests/cases/handoff_slow_as_fast/swap.txt`` names, writes a new manifest
so that the hashes agree, and runs the check, which must fail. The case
passes the slow model off as the fast one. On the views of run 017 the
check found 40 faults in about 66 s, among them these lines::

   fast_1p32V_m40C: chepstow_fast_1p32V_m40C.lib holds the library chepstow_slow_1p08V_125C
   fast_1p32V_m40C: chepstow_fast_1p32V_m40C.lib is characterized at 1.08 V and 125.0 C
   fast_1p32V_m40C: sram_dq[13] setup arc -1.908 ns in the model, -0.924 ns flat
   fast_1p32V_m40C: sram_addr[0] setup arc 11.324 ns in the model, 4.937 ns flat
   fast_1p32V_m40C: sram_clk at sram_addr[0] setup arc 6.920 ns in the model, 3.008 ns flat
   check_handoff: FAILED, 40 faults

All 38 fast arcs failed, and the 76 slow and typical ones passed.
