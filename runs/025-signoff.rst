Run 025: release 2.1
====================

Run 025 was one command in a clean checkout of commit ``646bf52`` at
``/work/chepstow-r025``, beside the project's own checkout, with ``build``
linked to an empty folder, on a machine with none of the earlier runs'
results::

    make -j3 --output-sync=target signoff SIGNOFF_CORES=8 RUN=025 SIGNOFF_FLAGS=--record

It took 95 minutes and ended with make's exit status 0. Synthesis took 8
seconds and the layout to the final database 5 minutes (thread count 8),
the GDS 18 minutes, the hand-off views under one, and the sign-off command
70 minutes, whose longest checks were ``drc`` (4,066 s), ``lvs`` (2,507 s)
and ``mutants`` (2,241 s). The project's checks ran beside it and ended
first.

The final DEF has the SHA-256 ``f5d9dffc2ffac0ca...`` and the GDS
``a8fdf8ba53117efe...``. The same commit's flow, run in the project's own
checkout while the run was prepared, gave the same DEF, and the layout
picture in ``doc/layout_routed.png`` was drawn from that copy.

Verdict
-------

Run 025's verdict (``025-signoff-excerpt.txt``)::

    SIGNOFF OPEN chepstow (not signed off): 28 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, record

``lock`` passed 3 of 3, ``faults`` 5 of 5 and ``goals`` 3 of 3, the power
goal of 195 mW among them (181.9 mW). The two open checks are the rows of
``signoff/pending``: the ``sram_dq`` pads' capacitance of 10.28 to 10.29 pF
against tables that end at 10 pF, and the ``tool:`` row of the bond pad
openings on TopMetal2, which named the same 75 nets as before. ``record`` is
not applicable because the run wrote its 16 figures to
``runs/signoff.csv`` (``--record``).

The project's checks::

    signoff-checks: 17 passed: backend_check, equivalence, scan_shift,
    scan_shift_gates_closed, reset_4state, mbist_netlist, shift_ir_drop,
    contention, dead_time, ssn_unlisted_classes, floorplan_rules,
    signal_layers, signal_layers_bad, fill_rules, antenna_strict, handoff,
    handoff_bad
    signoff-checks: 1 failed as listed in signoff/pending: ssn_estimate

``signal_layers`` read 58,963 signal nets of the final DEF and found no
wire, via or patch above Metal5, with 75 signal port pins on TopMetal2 left
out; ``signal_layers_bad`` failed as it must on a copy with one TopMetal1
wire. The bounce estimate's datapath reset class is now 0.38 V on IOVDD,
the same as a read start, so only the scan capture edge (0.53 V) is over
0.4 V.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs 023 and 024)
     - Release 2.1 (run 025)
   * - Cells at synthesis (sign-off count)
     - 41,972
     - 42,061
   * - Cell area at synthesis, without buffers
     - 966,097 um2
     - 967,910 um2
   * - Cell area, routed
     - 1,339,327 um2
     - 1,341,260 um2
   * - Setup and hold, worst mode and corner
     - +0.159 ns, +0.072 ns
     - +0.231 ns, +0.059 ns
   * - Power at the sustained workload
     - 181.4 mW
     - 181.9 mW
   * - Utilization, hold share
     - 56.69%, 1.16%
     - 56.73%, 1.25%
   * - Bounce, datapath reset class
     - 0.53 V (listed)
     - 0.38 V
   * - Whole run
     - 102 minutes (023) and 73 (024)
     - 95 minutes

Layout fix on the way
---------------------

The first layout of the release's netlist, in the project's checkout,
missed setup on the SRAM read path of bit 7 by 0.117 ns after routing
(0.767 ns after repair), where release 2.0 had met it by 0.146 ns.
Synthesis had built that bit's capture multiplexer from two gates, and the
one that took the pad input also took the capture enable, which is shared by
all bits and pulled it 800 um from the pad. The placement stage moved only
the register and the one gate in front of it beside the pad. It now follows
the D input back to the pad through up to three gates and moves them all
(commit ``de0900c``). Setup at global route was then +0.293 ns. A setup
repair of the worst path on the routed layout had been tried first and
changed 26 cells without gaining anything, so it was not kept.

Not run or not judged
---------------------

* The sign-off mutant check passed, but named four mutants that the chip
  testbench does not catch. Each is caught by a unit testbench
  (Verification, Mutant survivors); the LDPC unit testbench's three checks
  were added after this run, in commit ``54fc451``.
* That commit also mends the LDPC unit testbench, which still wrote and read
  the block information without the block's index and failed at commit
  ``646bf52``. The sign-off command does not run it, so run 025's verdict
  does not depend on it, but ``make units`` at ``646bf52`` fails.
* Commits after ``646bf52`` change tests, documents, run records and the
  text of the ``routing`` row in ``signoff/pending`` (which now names run
  025 too), and no input of synthesis, layout or the GDS.
* The distance of the functional gates from their registers was not
  measured on this layout.
