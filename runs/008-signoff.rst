Run 008: make signoff from a clean checkout
===========================================

A fresh clone of commit ``558940e`` (the flow of ``aa5d945``, with the
floorplan check's fix), with ``build`` linked to an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8 SIGNOFF_CORES=10

It rebuilt every stage (synthesis, layout, GDS), ran the project's own
checks on the routed layout and then the sign-off command on it in all four
modes at the slow, typical and fast corners. After 91 minutes the machine's
out-of-memory killer ended the sign-off command (23 GB) while it read the
back-end deck's report of 1 GB, which held about 3.3 million markers of
off-grid fill (below). The run therefore wrote no ``runs/signoff.csv`` and
no final verdict; the verdicts below are the lines it had printed, and the
deck reports it had written. The first attempt (commit
``aa5d945``) stopped at the floorplan check, which counted the fill cells
as logic (85.9% against 56%); commit ``558940e`` mended the check, and
``make signoff`` went on from the stages already built, since none of
their inputs had changed. The layout is the same as run 007's: the slack
tables of the two runs are equal to the last digit.

The clone has no copy of the shared lock beside it, so ``lock`` printed
N/A there; the checkout that holds the lock passes it (run 004 and CI).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - macro clock offset
     - met: 1.078 ns (slow), 0.468 ns (fast)
   * - utilization, hold share
     - 56.37%; hold cells 0.55% of standard-cell area
   * - scan shift, all 8 chains, final netlist
     - PASS (1,770 to 1,775 flip-flops)
   * - four-state reset, RTL, synthesized and final netlists
     - PASS
   * - MBIST over SPI, final netlist
     - PASS, no fail bit
   * - shift IR drop at 1.25 times the activity (46.0 mW)
     - PASS: 2.75 mV on VDD, 2.31 mV on VSS (24 mV)
   * - I/O ground bounce estimate
     - FAIL, listed: 0.51 V at the fast corner (0.4 V)
   * - floorplan and scan rules
     - PASS, 450 rules

Sign-off command
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Check
     - Verdict
     - Lines of the report
   * - design, size, placement, structure, bench, grid, antenna, equiv,
       crossings, coverage, parasitics, corners, exceptions, constrained,
       sdc, gatesim, macros, power, ir, mutants
     - pass
     - ir: worst drop 7.32 mV (0.61%) on VDD and 7.58 mV (0.63%) on VSS,
       against 0.96% and 0.84% in run 004 with half the supply pads joined
   * - slack
     - open, listed
     - "setup/func/slow_1p08V_125C: -17.216 ns, sram_dq[8] to
       u_core.u_xsram_if.capture_q[8]; 14 of 30326 endpoints miss". Only the
       SRAM read data, in func and mbist; hold passes in every mode and corner
   * - electrical
     - open, listed
     - capacitance of the 16 ``sram_dq`` pins, 10.29 pF; the slew items pass
   * - clocks
     - fail
     - no slew or port-skew item fails; the check fails only because
       ``signoff/pending`` still listed them ("nothing fails under the
       pending row ... remove the row"). The rows were removed after the run
       (commit ``526dd78``)
   * - routing
     - open, listed
     - top_layer: the 75 ports' bond-pad openings on TopMetal2, a ``tool:``
       row, tried again with signoff 1.6d
   * - rtl
     - open
     - "10 of 14260 registers' next states differ from the RTL". The RTL
       reader names ten of demap's LLR slot registers after the
       ``llr_wr_data`` net they drive, and the netlist keeps
       ``u_demap.slots_q``; the ten pairs map one to one (``llr_wr_data[22]``
       is ``slots_q[4][2]``, and so on). They are listed under
       ``[[retimed]]`` in commit ``bf3c66a``, and ``--only rtl`` on the same
       netlist then passed every item (3,750 s): 46,837 of 46,854 compare
       points proved, 17 resting on 20,000 random cycles
   * - drc
     - no verdict
     - the decks had written: density 0 markers, front end 0, wells 0,
       extra decks 1 to 4 0, extra deck 5 209 (MnFil.b 207, Slt.c.TM2 2),
       back end 3,324,907 (off-grid Metal1 to Metal5 fill, and 1,011 Pad.fR
       markers of the bond pads against their I/O cells, which this record
       took to be noted and not counted, but run 010 counted them); extra
       deck 0 had not ended
   * - lvs
     - no verdict
     - the extraction had ended (1,179 warnings); the comparison had not

Fixes after the run
-------------------

* The metal fill fitted to each free polygon stood on 1 nm positions:
  about 3.3 million off-grid fill shapes on Metal1 to Metal5 in the
  back-end deck. It is now snapped to the 5 nm grid (commit ``33049b0``).
* 207 pairs of fill squares stood closer than 0.42 um (MnFil.b, extra
  rules) where the fill passes met; each pass now keeps the spacing from
  the squares before it, and any square still too close is dropped.
* The 63 um TopMetal2 stubs of the north and south Vdd pads broke the
  30 um limit without slits (Slt.c.TM2, two markers): they are now two
  stubs of 20 um each.
* The density deck reported no marker, and the front-end, wells and
  extra decks 1 to 4 none.

These need a new layout, which run 009 makes.

Run 009
-------

The flow of commit ``be3be72`` (the layout stages unchanged but for the
split stubs, and the GDS with the snapped, spaced fill) ran to a new GDS in
``build/run009``, in 36 minutes, most of it in the fill. Timing, hold
cells and utilization equal run 007's. The sign-off command then ran on it
in two parts, side by side:

* every check but ``drc``, ``lvs`` and ``rtl``, with ``--record``, which
  wrote ``runs/signoff.csv`` (15 figures): 22 checks pass, among them
  ``clocks`` (41 of 41), ``ir`` (0.63% on VDD and VSS), ``power``
  (212.8 mW: 116.7 in the cells, 35.9 in the macros, 60.2 in the pads),
  ``mutants``, ``gatesim``, ``equiv``, ``crossings`` and ``goals``
  (``ldpc_block_cycles`` 18,416). ``slack`` (-17.225 ns, the SRAM read
  data), ``electrical`` (the ``sram_dq`` load) and ``routing`` (the bond
  pads) are open and listed; ``record`` failed only on its stale pending
  row, since removed. Hold: worst +0.102 ns.
* ``drc`` alone: The density, front-end, wells and extra decks 1 to 5 report no marker, and the back-end deck only the 1,011 Pad.fR markers of the bond pads against their I/O cells (553 on Metal2, 106 on TopMetal2, 88 on each other metal), which this record took to be noted and not counted (the whole run 010 counted them); extra deck 0 had not ended when the run was stopped at the end of the session, so drc has no verdict.

The own checks on run 009: shift IR drop passes (2.79 mV on VDD, 2.31 mV on
VSS); the netlist is run 008's, whose scan, reset and MBIST runs pass.
LVS was not run on run 009.
