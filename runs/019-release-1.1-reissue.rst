Run 019: release 1.1 re-issued
==============================

Release 1.1's layout stands as run 018 made it. Run 019 judges the
re-issued release, whose testbench no longer pulses ``sram_dq``, whose
``make signoff`` runs in parallel, and whose GDS carries no write time.
It is one command in a clean checkout of commit ``3a2838d`` beside the
project's own, so that ``lock`` was judged, with ``build`` a link to an
empty folder::

    make -j3 --output-sync=target signoff SIGNOFF_CORES=8 RUN=019

It took 2 hours 53 minutes, and exited with 0. Its saved output is
``build/signoff.log`` of that checkout.

The output of the two releases' checks is interleaved in that log. The
checks run through sub-makes, and the target mode of ``--output-sync``
leaves a sub-make's lines ungrouped, so release 1.0's shift IR lines, for
example, stand inside the block of release 1.1's. The hand-over page
generator took both releases' rows into its shift IR table. It now refuses
a check block into which another check printed (``tests/cases/
handover_interleaved_checks``), and refuses this log. ``doc/handover.rst``
is therefore generated from run 019's sign-off report and from the log of a
``make eco-signoff-checks`` run alone afterwards in the same checkout and
build folder, which rebuilt nothing and gave the same 15 passed and one
listed. ``make signoff`` now runs its three parts with
``--output-sync=recurse``, which prints each part whole when it ends. That
change came after run 019. It was then run for the checks alone, as the
fan-out runs them, in the same checkout at commit ``ea09c61``
(``make -j3 --output-sync=recurse -k signoff-checks eco-signoff-checks``,
30 minutes): the log holds release 1.0's checks in one block and release
1.1's in the next, with the same 8 and 15 passed and the same two listed,
and the page generator reads it for both releases. The whole ``make
signoff`` has not run again with it.

Rebuilt files
-------------

Both releases were rebuilt from nothing to the final DEFs of runs 017 and
018. The GDS files now carry no write time, so their checksums are new.
The project's own build folder, rebuilt at commit ``0708f74`` with the
same GDS script, gave the same two GDS files, so two builds of one layout
give one file.

.. list-table:: SHA-256, first 16 digits
   :header-rows: 1

   * - File
     - Release 1.0
     - Release 1.1
   * - ``final.def``, runs 017 and 018
     - ``dd8abc9b0c89a120``
     - ``b0f80926914888ce``
   * - ``final.def``, run 019
     - ``dd8abc9b0c89a120``
     - ``b0f80926914888ce``
   * - ``final.gds``, project build at ``0708f74``
     - ``085e3c3e099b0e12``
     - ``aac4858ded34cc2f``
   * - ``final.gds``, run 019
     - ``085e3c3e099b0e12``
     - ``aac4858ded34cc2f``

Verdicts
--------

Release 1.0::

    SIGNOFF OPEN chepstow (not signed off): 28 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, faults

Release 1.1::

    SIGNOFF OPEN chepstow_eco (not signed off): 30 passed; open: routing,
    electrical; not applicable: rebuilt, levels

Each configuration is open only on the rows that ``signoff/pending``
listed before this run: the 16 ``sram_dq`` pad capacitance rows
(``electrical``) and the ``tool:`` row of the top layer (``routing``),
which was tried again with signoff 1.6d and again counts the 75 bond pad
openings on TopMetal2. ``record`` compared every figure of both
configurations with ``runs/signoff.csv`` and passed.

The project's checks of both releases ran to their end beside the
sign-off commands::

    signoff-checks: 8 passed: backend_check, scan_shift, reset_4state,
      mbist_netlist, shift_ir_drop, floorplan_rules, fill_rules, antenna_strict
    signoff-checks: 1 failed as listed in signoff/pending: ssn_estimate
    eco-signoff-checks: 15 passed: eco_backend_check, eco_equivalence,
      eco_scan_shift, eco_reset_4state, eco_mbist_netlist, eco_shift_ir_drop,
      eco_contention, eco_dead_time, eco_ssn_unlisted_classes,
      eco_floorplan_rules, eco_fill_rules, eco_faults_on_release_1_0,
      eco_antenna_strict, eco_handoff, eco_handoff_bad
    eco-signoff-checks: 1 failed as listed in signoff/pending: eco_ssn_estimate

Power
-----

Release 1.1's power at the sustained workload (typical corner) is now
227.0 mW against release 1.0's 217.7 mW. By the sign-off command's
classes:

.. list-table:: Power by class, mW
   :header-rows: 1

   * - Class
     - Release 1.0 (run 019)
     - Release 1.1, run 018
     - Release 1.1, run 019
   * - Sequential
     - 82.0
     - 82.0
     - 82.0
   * - Clock
     - 25.6
     - 25.6
     - 25.6
   * - Combinational
     - 9.2
     - 9.3
     - 9.3
   * - Macro
     - 35.9
     - 35.9
     - 35.9
   * - Pad
     - 65.0
     - 371.2
     - 74.2
   * - Total
     - 217.7
     - 524.1
     - 227.0

Every class inside the core is within 0.11 mW of release 1.0's. The pads
are 9.2 mW higher, and all of that lies in the 16 ``sram_dq`` pads (50.05
mW against 59.24 mW). The address, control and clock pads have the same
power in both releases to the microwatt. The difference is in what the
board model puts on the bus, not in the chip's drive: release 1.1's SRAM
model changes the board's float pattern in every cycle, and drives random
data from the edge that ends a read until its 5.0 ns turn-off time,
where release 1.0's model changed the pattern only at reads and turned off
at the edge. The pads' input stages see those edges.

``runs/019-power-budget.rst`` breaks the power down by unit and register
bank, and estimates what clock gating would save.

Faults of the hand-off, fixed
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault
     - Fix
     - Shown by
   * - The power workload pulsed ``sram_dq``
     - The SRAM model drives at pull strength and reads the chip's drive
       from the bus strength after every core edge and at each turn-on.
       Nothing else touches the bus.
     - Power 227.0 mW (above). ``make eco-contention`` passes on release
       1.1 in four states, ``make eco-faults`` finds contention on
       release 1.0's RTL in both simulators (16 bits at once in four
       states), and the sign-off fault ``early_pad_enable`` fails the check
   * - Parallel ``make signoff`` failed on a shared stamp file
     - Each stamp is written through a temporary file of its own and
       renamed. Every stage is built before the checks fan out, and each
       check runs to its end.
     - This run: no stage was rebuilt after the fan-out, and every check
       of both releases ran to its end. The log's interleaving (above) was
       mended after the run and shown on the checks alone
   * - The GDS was not reproducible
     - ``flow/gds.py`` writes no time stamps
     - The GDS checksums above
   * - ``doc/handover.rst`` named its checks log by a machine path
     - ``scripts/handover_report.py`` takes only paths inside the
       checkout, and refuses others
     - The page's first line names ``build/eco-checks.log``, and an
       absolute path is refused
   * - The README was long
     - The release narratives moved to ``doc/release-notes.rst``
     - ``README.rst``
   * - The failure demonstrations were not judged by the sign-off
     - Five ``[[fault]]`` entries in ``signoff/chepstow_eco.toml``
       (``doc/netlist_checks.rst`` lists them)
     - ``faults`` in the release 1.1 verdict: 5 of 5

Not done, and weaknesses
------------------------

* The two-state simulator, which the sign-off's bench, gate simulation
  and power runs use, shows no drive strength. Under it the contention
  check sees the chip's drive only on bits whose value differs from the
  SRAM's drive, and the output edge classes leave ``sram_dq`` out. The
  full check runs in four states (``make eco-contention``).
* The chip testbench's ``short_frame`` run fails in the four-state
  simulator on release 1.0 and release 1.1 alike: the stream bytes are
  wrong from byte 2256 (the start of packet 12) and the run ends
  on the watchdog, with seeds 1 to 3. It passes in the two-state
  simulator, which the bench and the sign-off use. The cause is not
  analysed.
* ``faults`` stays not applicable for release 1.0, whose own checks have
  no failure demonstration beyond the listed bounce estimate.
* The power figures come from zero-delay activity, so glitch power is
  left out (the command's note).
