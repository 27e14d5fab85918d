Runs 023 and 024: release 2.0
=============================

Run 023 was one command in a clean checkout of commit ``6fa7c27`` at
``/work/chepstow-r023``, beside the project's own checkout, so that the
sign-off command judged the locked files, with ``build`` linked to an empty
folder::

    make -j3 --output-sync=target signoff SIGNOFF_CORES=8 RUN=023 SIGNOFF_FLAGS=--record

It took 101 minutes 58 seconds. Synthesis and the layout to the final
database took about 5 minutes (thread count 8), the GDS about 20, the
hand-off views 3, and the sign-off command 78, whose longest checks were
``drc`` (4,503 s), ``lvs`` (2,509 s) and ``mutants`` (2,486 s). The
project's checks ran beside it and ended first. The final DEF has the
SHA-256 ``0d4757939c2b7230...``, the same as the trial layout 022 made from
commit ``9f9e53d`` with the same RTL and flow commands.

Run 023's verdict was::

    SIGNOFF FAIL chepstow (not signed off): 27 passed; failed: crossings;
    open: routing, electrical; not applicable: frozen, rebuilt, levels, record

``crossings`` failed because the configuration still named the symbol
FIFO's words ``u_core.u_sym_in.storage_q``. Each word is now a register of
its own behind its own gate (``g_storage[k].entry_q``), so the qualified
entry matched nothing and the 240 word-to-output crossings were unlisted
in func and mbist. Commit ``f6fa9b9`` names the new registers, and the
crossings check alone on run 023's build then passed 16 of 16.

Run 024 was the same command with ``RUN=024`` in the same checkout, pulled
to ``f6fa9b9``. Every stage of the build was up to date by its content
stamp, since no input of synthesis, layout or GDS had changed, so the run
rewrote only the hand-off views and then ran the project's checks and the
sign-off command again. It took 72 minutes 33 seconds and ended with make's exit status 0.

Verdict
-------

Run 024's verdict (``024-signoff-excerpt.txt``)::

    SIGNOFF OPEN chepstow (not signed off): 28 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, record

``lock`` passed 3 of 3: the chip testbench and its case data are the
locked files. ``faults`` passed 5 of 5 and ``goals`` 3 of 3, the power goal
of 195 mW among them. The two open checks are the rows of
``signoff/pending`` that release 1.1 has: the ``sram_dq`` pads' capacitance
of 10.28 to 10.29 pF against tables that end at 10 pF, and the ``tool:``
row of the 75 bond pad openings on TopMetal2, the same 75 nets. ``record``
is not applicable because the run wrote its 16 figures to
``runs/signoff.csv`` (``--record``).

The project's checks ran to their end in both runs with the same result::

    signoff-checks: 15 passed: backend_check, equivalence, scan_shift,
    scan_shift_gates_closed, reset_4state, mbist_netlist, shift_ir_drop,
    contention, dead_time, ssn_unlisted_classes, floorplan_rules, fill_rules,
    antenna_strict, handoff, handoff_bad
    signoff-checks: 1 failed as listed in signoff/pending: ssn_estimate

``doc/handover.rst`` is generated from run 024's log and report. Its
header says that run 024 built the GDS: run 023 built it, and run 024
found it up to date, with the same SHA-256 (``1ec8f76f...``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 2.0 (run 024)
     - Release 1.1 (run 019)
   * - Worst setup slack, every mode and corner
     - +0.159 ns
     - +0.069 ns
   * - Worst hold slack, every mode and corner
     - +0.072 ns
     - +0.085 ns
   * - Power at the sustained workload, typical
     - 181.4 mW
     - 227.0 mW
   * - Static IR drop, func
     - 0.49% (5.88 mV)
     - 0.64% (7.66 mV)
   * - Shift IR drop at 1.25 times, VDD and VSS
     - 3.30 mV, 2.43 mV
     - 2.52 mV, 3.10 mV
   * - Utilization
     - 56.69%
     - 56.29%
   * - Standard cell area
     - 1,339,327 um2
     - 1,316,808 um2
   * - Hold buffers, share of cell area
     - 1.16%
     - 0.54%
   * - Macro clock offset, slow and fast
     - 1.437 ns, 0.616 ns
     - 1.090 ns, 0.472 ns
   * - Chains, largest group
     - 1,787 to 1,792, 27.3%
     - 1,770 to 1,775, 27.5%
   * - Dead time, read to write, slow and fast
     - 11.98 ns, 12.01 ns
     - 12.02 ns
   * - Bounce, worst judged class and the two listed edges
     - 0.38 V, 0.53 V
     - 0.38 V, 0.53 V
   * - Line and branch coverage
     - 99.66%, 98.49%
     - 99.66%, 99.33%
   * - Bench runs together
     - 45.2 s
     - not recorded here

The scan shift simulation held the enables of all 406 functional gates at
0 and every chain passed. With their test enables held low too, chain 0
never brought its pattern out, as ``scan_shift_gates_closed`` requires.

Layout
------

Global routing ended with 42 tracks of overflow on 38 gcell edges, almost
all at the top of the central band (x 1,400 to 1,600 um, y 2,200 to
2,300 um), and detailed routing left no violation. The flow's ECO stage
repaired hold and left no setup or hold miss, so no further ECO stage was
needed.

The placer places the 406 gates. Measured on the final DEF, a gate lies a
median 66 um from the centre of its registers (90% within 171 um), but the
LDPC control's held-cycles gate lies 824 um from its 16 registers, which
its tree then spans. Moving each gate among its registers before the tree
is built was not done, and is listed here as a weakness.

Not run
-------

Release 1.0 was not rebuilt in these runs. Judging release 1.1 at its own
commit was not run either, and would fail ``lock`` there, because that
commit's ``tb/`` holds release 1.0's testbench.
