Run 026: release 2.2
====================

Run 026 was one command in a clean checkout of commit ``950a3b5`` at
``/work/chepstow-r026``, beside the project's own checkout, with ``build``
linked to an empty folder::

    make -j3 --output-sync=target signoff SIGNOFF_CORES=8 RUN=026 SIGNOFF_FLAGS=--record

It took 102 minutes and ended with make's exit status 0. Synthesis took 5
seconds and the layout to the final database 5.5 minutes (thread count 8),
the GDS 21 minutes, the hand-off views under one, and the sign-off command
74 minutes, whose longest checks were ``drc`` (4,324 s), ``lvs`` (2,618 s)
and ``mutants`` (2,340 s). The project's checks ran beside it and ended
first.

The final DEF has the SHA-256 ``c16c7331d9d6981e...`` and the GDS
``0c3aa10dd89959ad...``. The same flow, run in the project's own checkout at
thread count 6 while the tests were written, gave the same DEF, and the
layout picture in ``doc/layout_routed.png`` was drawn from that copy.

Cause and fix
-------------

In release 2.1 the stream output's two pulse registers behind ``PACKETS``
and ``SYNC_ERRORS`` were set at a launch edge from the byte that the pins
took there, and counted at the next edge, but took the datapath reset,
while the pin registers take only the chip reset. A datapath reset whose
hold register rose at the launch edge of a packet's last byte, or of a
wrong first byte, cleared the pulse just after that edge. The byte stayed on
the pins and reached the receiver, and the counter missed it. The pulse
registers now take the chip reset (commit ``602a5b8``). No other register
reports what the SRAM or stream pins did. The pin testbench's
``dp_reset_counts`` fails on release 2.1's RTL (``PACKETS`` 6 for 7 packets
at the receiver, ``SYNC_ERRORS`` 18 for 19) and passes on release 2.2's.

The netlist has the same 42,061 cells and 967,910 um2 as release 2.1's, with
two reset pins on another net. The layout was made anew by the unchanged
flow, not by an ECO, so that the chip is laid out once. Its routed cell area
came out 0.7% smaller and its setup slack 31 ps lower, since placement
and repair start from a netlist whose reset nets differ and so do not
retrace release 2.1's layout.

Verdict
-------

Run 026's verdict (``026-signoff-excerpt.txt``)::

    SIGNOFF OPEN chepstow (not signed off): 28 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, record

``lock`` passed 3 of 3, ``faults`` 5 of 5 and ``goals`` 3 of 3, the power
goal of 195 mW among them (181.3 mW). The two open checks are the rows of
``signoff/pending``: the ``sram_dq`` pads' capacitance of 10.28 to 10.29 pF
against tables that end at 10 pF, and the ``tool:`` row of the bond pad
openings on TopMetal2, which named the same 75 nets again with signoff
1.6d. ``record`` is not applicable because the run wrote its 16 figures to
``runs/signoff.csv`` (``--record``).

The project's checks::

    signoff-checks: 17 passed: backend_check, equivalence, scan_shift,
    scan_shift_gates_closed, reset_4state, mbist_netlist, shift_ir_drop,
    contention, dead_time, ssn_unlisted_classes, floorplan_rules,
    signal_layers, signal_layers_bad, fill_rules, antenna_strict, handoff,
    handoff_bad
    signoff-checks: 1 failed as listed in signoff/pending: ssn_estimate

``signal_layers`` read 58,508 signal nets of the final DEF and found no
wire, via or patch above Metal5. The bounce estimate gives the same classes
as run 025: 0.38 V at most on IOVDD for every func, mbist and shift edge,
and 0.53 V at the scan capture edge.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 025)
     - Release 2.2 (run 026)
   * - Cells at synthesis (sign-off count)
     - 42,061
     - 42,061
   * - Cell area, routed
     - 1,341,260 um2
     - 1,331,280 um2
   * - Setup and hold, worst mode and corner
     - +0.231 ns, +0.059 ns
     - +0.200 ns, +0.058 ns
   * - Power at the sustained workload
     - 181.9 mW
     - 181.3 mW
   * - Utilization, hold share
     - 56.73%, 1.25%
     - 56.55%, 1.10%
   * - Static IR drop, func, worst rail
     - 0.46% (5.55 mV)
     - 0.45% (5.37 mV)
   * - Shift IR drop at 1.25 times, VDD and VSS
     - 3.86 mV, 2.38 mV
     - 5.20 mV, 2.79 mV
   * - Coverage, lines and branches
     - 99.67%, 98.51%
     - 99.67%, 98.51%
   * - Whole run
     - 95 minutes
     - 102 minutes

Not run or not judged
---------------------

* The sign-off mutant check passed and named the same four survivors as
  run 025, each caught by a unit testbench (Verification, Mutant
  survivors).
* The sign-off command noted that the testbench runs took 58 s together,
  against 40 s in run 025 and the 40 s above which its gate simulation and
  mutant runs slow down. The locked testbench and its cases did not change.
  Run alone on the same machine that day, the sign-off command's bench
  took 56 s on release 2.1's RTL (commit ``87658ad``) and 62 s on release
  2.2's, so the rise comes from the machine.
* The distance of the functional gates from their registers was not
  measured on this layout.
* Commits after ``950a3b5`` change documents, run records, the layout
  picture and the text of two rows in ``signoff/pending``, and no input of
  synthesis, layout or the GDS.
