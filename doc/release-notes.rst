Release notes
=============

Chepstow-FEC is released as a routed layout together with the sign-off
verdict of the run that built it. Release 1.0 is the frozen design,
release 1.1 is a functional ECO on release 1.0's routed layout, release
2.0 is release 1.1's function with functional clock gates, laid out anew,
release 2.1 mends two faults of release 2.0 that are seen at the pins, and
release 2.2 mends a third, in the stream counters. ``make`` builds the
current release, and ``make release RELEASE=1.0`` or ``1.1`` rebuilds an
earlier one from its own commit. Releases 2.0 and 2.1 are commits
``f775525`` and ``646bf52``, whose own ``make signoff`` builds each. The
newest release comes first.

Release 2.2
-----------

Release 2.2 is release 2.1 with one fault mended at its cause, and laid out
anew from synthesis to GDS by the same flow on the same outline, pads and
macro columns. No ECO or metal patch was needed.

* A stream byte that a datapath reset leaves on the pins is now counted.
  The registers that pulse ``PACKETS`` and ``SYNC_ERRORS`` took the
  datapath reset in release 2.1, while the stream pins take only the chip
  reset, so a reset whose hold register rose at the launch edge of a
  packet's last byte, or of a first byte other than 0x47, let the byte reach
  the receiver and lost its count. They now take the chip reset, as the
  pins do.
* The comments on the two output multicycle paths in
  ``sdc/functional.sdc`` name the testbenches that check each pin rule
  through datapath resets. The commands are unchanged.
* The pin testbench gains ``dp_reset_counts``, which fails on release 2.1's
  RTL. The stream unit testbench checks the counts around the same launch
  edges, and the deinterleaver unit testbench drives the datapath reset
  apart from the chip reset, so that ``a_pins_on_phase`` runs through eight
  datapath resets.

Run 026, one ``make -j3 --output-sync=target signoff`` in a clean checkout
of commit ``950a3b5`` with an empty build folder, built release 2.2 and
judged it (``runs/026-signoff.rst``)::

    SIGNOFF OPEN chepstow (not signed off): 28 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, record

The open checks and the listed bounce estimate are those of release 2.1,
with the same figures. Setup is +0.200 ns and hold +0.058 ns, the power goal
is met with 181.3 mW, and every other project check passes.

Release 2.1
-----------

Release 2.1 is release 2.0 with two faults mended at their cause, and laid
out anew from synthesis to GDS on the same outline, pads and macro columns.

* A block that the full LLR ring discards no longer moves the descrambler
  for the rest of its frame. Release 2.0 reseeded the descrambler only for
  a frame's first block and ran on from the last block it was given, so at
  ``ITER`` = 15 with whole 64QAM frames, block 2 of a frame whose block 1 was
  lost came out descrambled from bit 6,016 instead of 12,032, every byte
  wrong. Each block now carries its index in the frame from the demapper,
  and the descrambler starts every block at the state for its place.
* A datapath reset (``CTRL.dp_reset`` or an MBIST start) no longer moves
  the SRAM and stream pins at whatever core edge it lands on. Release 2.0
  cleared those pin registers asynchronously, so the SRAM pins could change
  0.9 ns before the SRAM sampled them, and the stream pins inside the
  receiver's setup time, both groups at once. Only the chip reset clears
  them now. In a datapath reset the SRAM pins rest at the next rising edge
  of ``sram_clk`` and the stream pins at the next launch edge, which is what
  the two output multicycle paths assume. Their assertions now hold through
  datapath resets.
* The placement stage moves every gate between a read-data pad and its
  capture register beside the pad, not only the last one. With release
  2.1's netlist the SRAM read path of bit 7 otherwise missed setup.
* ``scripts/check_signal_layers.py`` reads the routed wiring of every
  signal and clock net and stands in for the sign-off command's
  ``routing:top_layer`` item, in place of a comparison of the router's
  settings.
* A testbench at the pins (``tests/pins``) covers both faults, and fails on
  release 2.0's RTL.

Run 025, one ``make -j3 --output-sync=target signoff`` in a clean checkout
of commit ``646bf52`` with an empty build folder, built release 2.1 and
judged it (``runs/025-signoff.rst``)::

    SIGNOFF OPEN chepstow (not signed off): 28 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, record

Both open checks stand in ``signoff/pending`` as in release 2.0. The bounce
estimate is over 0.4 V only at the scan capture edge now, since the
datapath reset class gives 0.38 V. Setup is +0.231 ns and hold +0.059 ns,
the power goal is met with 181.9 mW, and every project check passes.

Release 2.0
-----------

Release 2.0 recovers power by clock gating. It is release 1.1's function at
the pins, cycle for cycle, laid out anew from synthesis to GDS on release
1.x's outline, pads and macro columns. Its sign-off configuration is
``signoff/chepstow.toml``, with a goal of 195 mW at the sustained workload
beside the locked limits.

* Release 1.1's RTL, constraints and testbench are the sources in
  ``rtl/``, ``sdc/`` and ``tb/``. The testbench and its case data are
  locked, and release 2.0 runs them as they are. Releases 1.0 and 1.1 are
  rebuilt from their own commits with ``make release RELEASE=1.0`` or
  ``1.1``. Run 020 rebuilt release 1.1 to its recorded final DEF
  (``b0f80926...``) and GDS (``aac4858d...``).
* Each LDPC lane keeps its two old message rings in place as register
  files, written through 20 clock gates of 12 bits each and read through
  8-to-1 multiplexers where the rotation would have brought an entry. The
  new message and running minimum rings stay shift registers, because the
  core has no room for their read logic and gate trees (58.1% in trial
  021d against 57% at most).
* 86 more gates serve the units and register banks that load in fewer
  than one cycle in four, from the deinterleaver's pointer words to the
  LDPC control's schedule registers. Every functional gate is a
  ``scan_clock_gate`` around ``sg13g2_slgcp_1`` whose test enable is the
  shift signal. Synchronizers and the port registers keep ungated clocks.
* The core is fixed at release 1.x's 2363.52 x 2366.28 um, and the
  utilization checks allow one point around 56%.
* The project's checks are release 1.0's and release 1.1's together, on
  the current layout, and the five faults of release 1.1's checks are
  faults of ``signoff/chepstow.toml``. The scan shift simulation holds the
  enables of all 406 gates at 0.
* The cause of the ``short_frame`` failure in four states is known: it is
  in the locked testbench (Verification, Known weaknesses).

Run 023, one ``make -j3 --output-sync=target signoff`` from a clean
checkout of commit ``6fa7c27``, built release 2.0 and failed ``crossings``,
because the configuration still named the symbol FIFO's words by their
release 1.1 register. Run 024, the same command in that checkout at commit
``f6fa9b9``, found every build stage up to date and judged it
(``runs/023-signoff.rst``)::

    SIGNOFF OPEN chepstow (not signed off): 28 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, record

Both open checks and the bounce estimate at the capture and datapath reset
edges stand in ``signoff/pending`` as in release 1.1. The power goal is
met with 181.4 mW, and every project check passes.

The power budget of release 2.0 against release 1.1 is in
``runs/023-power-budget.rst``, and the trial layouts that decided which
rings stay shift registers are in ``runs/021-trials.rst``.

Release 1.1, re-issued
----------------------

Release 1.1 was re-issued with its layout unchanged: the final DEF keeps
the SHA-256 ``b0f80926...``, and its netlists are those of run 018. The
re-issue mends what was handed over with the layout
(``runs/019-release-1.1-reissue.rst``).

* The testbench checks ``sram_dq`` for contention without touching the
  bus. The SRAM model drives at pull strength and reads the chip's drive
  from the bus strength after every core edge and at each of its
  turn-ons. The sign-off's power workload therefore no longer counts probe
  pulses, and release 1.1's power is 227.0 mW against release 1.0's
  217.7 mW (524.1 mW in run 018). The 9.3 mW between them is in the
  ``sram_dq`` pads, from the board model's bus activity.
* ``make -j3 --output-sync=target signoff`` builds every stage of both
  releases and the hand-off views first, then runs the project's checks
  of both beside the two sign-off commands, each check to its end. A
  content stamp is written through a temporary file of its own.
* The GDS carries no write time, so a rebuild gives the same SHA-256:
  ``085e3c3e...`` for release 1.0 and ``aac4858d...`` for release 1.1.
* The contention, dead time, bounce, scan shift and hand-off checks are
  declared to the sign-off command as faults of release 1.1's
  configuration, which plants each in a copy and sees the check fail.
* ``doc/handover.rst`` is generated from run 019 and names its inputs by
  paths in the checkout.
* The power budget, by class, unit and register bank, with a clock gating
  trial and an estimate of its saving, is in ``runs/019-power-budget.rst``.

Run 019, one ``make -j3 --output-sync=target signoff`` from a clean
checkout of commit ``3a2838d``, judged the re-issued release::

    SIGNOFF OPEN chepstow_eco (not signed off): 30 passed; open: routing,
    electrical; not applicable: rebuilt, levels

Release 1.1
-----------

The files and ``make`` targets named below, for releases 1.1 and 1.0, are
those of their commits (``ec21b10`` and ``e733037``), where ``make release``
runs them.

Release 1.1 is a functional ECO of release 1.0's routed layout for two
faults at the external SRAM interface. Release 1.0 turned its ``sram_dq``
drivers on at the edge that ended each read's turnaround cycle, while the
SRAM was still turning its own drivers off. Its bounce estimate also took
every output as switching at one core edge.

In release 1.1 a bus visit is read, turnaround, gap and write, and the
``sram_dq`` pad enable is off in test mode. The stream outputs launch one
core edge after the edge that raises ``ts_clk``, where no SRAM output
changes. The change is ``eco/release-1.1.patch`` (RTL, constraints and
testbenches), which ``make eco-src`` applies to a copy of release 1.0's
sources. Those sources stay as they are, and ``make`` still rebuilds
release 1.0 with the same final DEF. The ECO stage is explained in
the back end notes of commit ``ec21b10`` (Functional ECO), and the new bus cycle, the SRAM
requirements and the dead time in ``doc/integration.rst``. Rows 15 to 18 of
``doc/design_review.rst`` give the faults and the review findings of the
change.

How it was judged
~~~~~~~~~~~~~~~~~

Release 1.1 is commit ``3720781``, which records run 018
(``runs/018-release-1.1.rst``). Its design, constraint and flow files are
those of commit ``738efaf``.

Run 018 first rebuilt release 1.0 and its ECO with one ``make signoff`` in
a clean checkout with an empty build folder. Release 1.0 came out with the
same final DEF, verdict and figures as run 017. The ECO's sign-off failed
on slew and setup, because the ECO's repair had timed them at the kit's
nominal RC. After two fixes to that repair, release 1.1's layout, project
checks and sign-off were made again at ``738efaf`` on release 1.0's build
(``make eco-gds``, ``eco-signoff-checks``, ``eco-signoff-command``).

Run 018 therefore did not judge release 1.1 by one ``make signoff`` from a
clean checkout. Run 019 did, after the re-issue above.

Release 1.1 verdict
~~~~~~~~~~~~~~~~~~~

Release 1.1 is **not signed off**. Its sign-off configuration
``signoff/chepstow_eco.toml`` gave in run 018::

    SIGNOFF OPEN chepstow_eco (not signed off): 28 passed; open: routing,
    electrical; not applicable: rebuilt, levels, faults, record

and in run 019, after the re-issue, 30 passed with ``faults`` and
``record`` judged and the same open rows. Every check of timing, DRC, LVS,
power, IR drop, clocks, equivalence, coverage and simulation that release
1.0 passed also passes on release 1.1, and so does its own check
``frozen``. The following
items stay open, each listed in ``signoff/pending`` with its figure.

* ``electrical``. The 16 ``sram_dq`` pads see 10.28 to 10.29 pF, as in
  release 1.0, against delay tables that end at 10 pF. The ECO changes no
  pad.
* ``routing``. This is release 1.0's ``tool:`` row, tried again with
  signoff 1.6d on both releases. The command counts the 75 bond pad
  openings on TopMetal2 as wiring above Metal5.
* I/O bounce by edge class (``make eco-ssn``, a project check). At the fast
  corner every class of core edge in func, mbist and shift is at 0.38 V or
  less against 0.4 V (read start 0.26 V on IOVSS and 0.38 V on IOVDD,
  shift group 1 0.37 V). The scan capture edge and the datapath reset
  edge, at which every SRAM address and control register and every stream
  register can change at once, reach 0.36 V on IOVSS and 0.53 V on IOVDD.
  This was the fourth attempt.
* Code tables, as in release 1.0.

The targets of release 1.1 itself pass. The dead time on ``sram_dq`` must
be at least 0.5 ns with the SRAM requirements of the interface
description, and ``make eco-dead-time`` measures 12.04 ns (slow) and
12.02 ns (fast) at a read followed by a write, and 15.03 ns and 17.27 ns at
a write followed by a read. ``make eco-faults`` shows each fault on release
1.0 with the new checks: contention on the frozen RTL, ``sram_dq`` driven
on 4,279 tester cycles in scan shift, a dead time of -5.38 ns, and a
failing bounce estimate.

Results against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are from run 018, and release 1.0's from run 017
(commit ``e733037``), which run 018 repeated.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Release 1.0 (run 017)
     - Release 1.1 (run 018)
   * - SRAM visit
     - read, turnaround, write
     - read, turnaround, gap, write
   * - SRAM bus occupancy, sustained 64QAM (``FIGURE
       sram_bus_occupancy_pct``)
     - not measured
     - 46.0%
   * - Decoder cycles a block at 7 iterations (``ldpc_block_cycles``)
     - 18,416 at rate 0.8, 16,017 at 0.4, 17,239 at 0.6
     - 18,416
   * - Whole 64QAM frames at real timing, nothing dropped
     - met, two frames at each rate
     - met
   * - Mutants and gate simulation
     - 30 of 30 mutants caught, 20 of 20 gate runs
     - mutants 100% and 100% caught, 20 of 20 gate runs
   * - Read to write dead time, slow and fast
     - -5.38 ns (overlap)
     - 12.04 ns, 12.02 ns
   * - Write to read dead time, slow and fast
     - 14.34 ns, 16.96 ns
     - 15.03 ns, 17.27 ns
   * - ``sram_dq`` driven in test mode
     - yes (4,279 tester cycles of a shift run), and no pad check existed
     - never
   * - Stream outputs launched
     - at the edge that raises ``ts_clk``
     - one core edge later, where ``sram_clk`` falls
   * - Worst bounce, func and mbist edges, fast
     - 0.51 V on IOVSS and 0.77 V on IOVDD, every output at one edge
       (``scripts/ssn_estimate.py --times``)
     - 0.38 V on IOVDD (read start)
   * - Bounce at the scan capture and datapath reset edges, fast
     - included above
     - 0.36 V on IOVSS, 0.53 V on IOVDD (open)
   * - Setup, every mode and corner
     - +0.150 ns (SRAM read, func and mbist, slow)
     - +0.069 ns (the new bus-state register to the read capture, func
       and mbist, slow)
   * - Hold, every mode and corner
     - +0.085 ns
     - +0.085 ns
   * - Static IR drop at the workload, func
     - 0.62% (7.47 mV) on VDD, 0.64% (7.65 mV) on VSS
     - 0.64% (7.66 mV), worst rail
   * - Scan shift and MBIST on the routed netlist
     - pass
     - pass, chains of 1,770 to 1,775 flip-flops, MBIST of 14 macros in
       about 106 us
   * - Power at the sustained workload, typical
     - 217.7 mW, 65.0 mW of it in the pads
     - 524.1 mW, 371.2 mW of it in the pads (227.0 mW and 74.2 mW in run
       019, without the bus probe)
   * - Equivalence with the RTL
     - placed netlist proved, in CI (``make equivalence``)
     - routed netlist with the patched RTL, core and pad ring proved
       (``make eco-equivalence``)
   * - Cells
     - 61,434 placed
     - 61,461 placed

Run 018's pad power of release 1.1 was not the chip's. Its testbench
probed ``sram_dq`` for contention by flipping the bus's weak pull for 1 to
2 ps after every core edge, and the power workload counted those pulses
as pad activity. The re-issued release's passive check gives 227.0 mW
(run 019).

.. list-table:: Worst core setup path (register to register) in each mode and corner, release 1.1 (release 1.0)
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func, mbist
     - 0.069 ns (0.626 ns)
     - 3.592 ns (3.593 ns)
     - 5.243 ns (5.244 ns)
   * - capture
     - 31.463 ns (32.199 ns)
     - 34.940 ns (35.290 ns)
     - 36.859 ns (37.044 ns)
   * - shift
     - 2.899 ns (2.899 ns)
     - 5.770 ns (5.770 ns)
     - 7.304 ns (7.304 ns)

In release 1.1 the worst core path at the slow corner in func and mbist
runs from the new bus-state register ``bus_q[2]`` to the read-data capture
registers, and in capture to the SRAM address registers. The others are
release 1.0's paths. These are the recovery of the ``sram_clk`` divider's
reset from the core reset synchronizer, and in shift a path from the LDPC
control into lane 4 (``make core-paths``, runs 017 and 018).

Synthesis and hand-off
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's RTL is release 1.0's with ``eco/release-1.1.patch``.
Synthesis of the patched copy (``make eco-synth``, run 018) gives 44,829
logic cells and 14,185 flip-flops, one flip-flop more than release 1.0. The
layout is not synthesized again, because the ECO takes only the changed
cones from that netlist.

``make handoff`` builds the hand-off views from release 1.1's layout, with
each corner's SPEF at that corner's RC, and its check passes (114 arcs
within 50 ps, worst 11.0 ps). ``doc/handover.rst`` and ``doc/bond_pads.rst``
are generated from run 018.

The README shows release 1.1's routed layout. ``doc/layout_eco_cells.png``
marks the cells that the ECO added (red) and removed (blue) on release
1.0's layout.

Release 1.0
-----------

Release 1.0 stays as it was released, and ``make`` rebuilds it. Run 018
rebuilt it from an empty build folder with the same final DEF and the same
verdict and figures.

Release 1.0 is commit ``766e60d``, which records run 017 (the repository
has no tag for it). Its design, constraint and flow files are those of
commit ``e733037``, from which run 017 built the chip with ``make signoff``
and ``make handoff`` in a clean checkout with an empty build folder
(``runs/017-release.rst``). ``doc/layout_routed.png`` and
``doc/layout_placed.png`` show its routed and placed layouts.

Release 1.0 verdict
~~~~~~~~~~~~~~~~~~~

Release 1.0 is **not signed off**. The sign-off command's verdict is::

    SIGNOFF OPEN chepstow (not signed off): 27 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Run 019 rebuilt it to the same final DEF and gave 28 passed, the extra one
being ``record``, which compared its figures with ``runs/signoff.csv``.
Every check of timing, DRC, LVS, power, IR drop, clocks, equivalence,
coverage and simulation passes. The following items stay open, each listed
in ``signoff/pending`` with its figure.

* ``electrical``. The 16 ``sram_dq`` pins see 10.28 to 10.29 pF, which is
  the board's 10 pF and the bidirectional pad's own 0.27 pF. Every
  bidirectional pad type of the kit has delay tables up to 10 pF only, so
  the pads' delay at the board load is extrapolated by 0.29 pF.
* ``routing``. The command counts the chip's ports as wiring. On a padded
  die every port pin is a bond pad opening on TopMetal2, so 75 nets stand
  above Metal5. This is a ``tool:`` row. No signal is routed above Metal5,
  because the router's layers end there. The command's own wire lengths on
  TopMetal1 and TopMetal2 are 0.
* I/O bounce (``scripts/ssn_estimate.py``, a project check). The estimate
  is 0.51 V on the I/O ground and 0.77 V on the I/O supply at the fast
  corner, against 0.4 V. Three attempts missed: 16 mA pads, a third IOVSS
  pad, and launch groups by delay cells. The last met the limit but broke
  the SRAM output budget at the slow corner (run 016).
* Code tables. The decoder runs codes of the standard's dimensions and
  degree profile built by ``model/make_codes.py``, because the standard's
  circulant tables are not available here.

Closure
~~~~~~~

.. list-table:: Run 015 against run 017
   :header-rows: 1
   :widths: 26 30 30 14

   * - Item
     - Run 015
     - Run 017
     - Cause and fix
   * - SRAM read setup, slow
     - -17.35 ns
     - +0.150 ns
     - A driving cell charged the board load twice. The pins now take the
       SRAM's edge, and the capture is placed beside its pads.
   * - ``sram_dq`` capacitance rows
     - 32 pins, worst 10.29 pF against the driving cell's 1.2 pF
     - 16 pads, 10.29 pF against the tables' 10 pF
     - The driving cell is gone, and the pads' own 0.27 pF remains.
   * - Hold of the read capture in capture mode
     - hidden by the driving cell
     - met, and the capture never loads in test mode
     - design review finding 13
   * - Equivalence of the placed netlist
     - undecided after 1,521 s
     - proved in two units, core 26 s and pad ring 0 s (exit 0)
     - The demapper's out-of-range read was removed, and the proof runs
       unit by unit.
   * - I/O bounce, fast
     - 0.51 V, 0.77 V
     - 0.51 V, 0.77 V
     - open after three attempts

RTL freeze
~~~~~~~~~~

Release 1.0's RTL was frozen at commit ``1d8904f``. Two changes followed,
each with its reason. The demapper's idle read is held inside its array (a
review finding, commit ``a0ed4ca``), and the read-data capture registers
never load in test mode (a timing report, commit ``135e95c``, design review
finding 13).

Synthesis of release 1.0 (``make synth``, ``counts.txt`` of run 018) gives
44,801 logic cells, 3,212 buffers and ties and 1.00 mm2 of standard cells
at ``POST_WIDTH`` 7. The sign-off command's ``size`` check counts 44,817
logic cells in the same netlist (runs 017 and 018), because it counts cells
by its own rules. The 14 macros take 1.83 mm2. At 56% utilization the core
is 2363.52 x 2366.28 um, and the die is 3159 x 3165 um with the pad ring,
the bond pads' 7 um of exit metal and the seal ring. The core follows the
synthesized area, so the changes after the freeze took 1 um off the die
width declared at the freeze (3160 um).

Rebuilding a release
--------------------

``make signoff`` builds every stage of release 1.0 to the GDS, the ECO of
release 1.1 on it, the ECO's core synthesis for its equivalence check and
release 1.1's hand-off views. Then it runs the project's own checks of
both and the two sign-off commands, and reports the worst core paths
(``make core-paths``). With ``SIGNOFF_FLAGS=--record`` it renews
``runs/signoff.csv``. ``make -j3 --output-sync=target signoff`` runs the
checks beside the sign-off commands. The two sign-off commands run one
after the other, because two at once do not fit in 48 GB. In run 019,
from an empty build folder, it took about 5 minutes to release 1.0's final
database, 4 more for the ECO, 20 for the two GDS side by side, a few for
the hand-off views and about 80 for each sign-off command. Most of that time
is spent in the DRC decks, the LVS extraction and the RTL comparison.

For release 1.1, ``make ci`` also applies the patch to a copy of the
sources, runs its unit testbenches, and runs the sign-off command's lock,
design and bench checks on it. It ends by listing the steps that passed
and those that failed as listed in ``signoff/pending``.

You can also run one part of the flow alone.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make tables``, ``make vectors``
     - regenerate the code tables, the schedule and ROM, and the test
       vectors
   * - ``make synth``, ``make layout``
     - synthesis, and the layout through detailed placement with its
       picture
   * - ``make backend``
     - clock tree, repair, routing, fill and the GDS
   * - ``make eco-src``, ``eco-gds``, ``eco-signoff-checks``,
       ``eco-signoff-command``
     - release 1.1 alone: the patched copy of the sources in
       ``build/eco/src``, the ECO to the GDS in ``build/eco/layout``, its
       project checks and its sign-off (``signoff/chepstow_eco.toml``)
   * - ``make eco-faults``
     - release 1.0's two faults shown with release 1.1's checks
   * - ``make handoff``
     - the hand-off views of release 1.1's final layout in
       ``build/handoff``, their manifest and their read-back check
       (``doc/handoff.rst``)
   * - ``make handoff HANDOFF_LAYOUT_DIR=build/layout
       HANDOFF_SDC=sdc/func.sdc``
     - the same for release 1.0
