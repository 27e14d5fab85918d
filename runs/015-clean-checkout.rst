Run 015: the whole sign-off from a clean checkout
=================================================

Commit ``2d80347``, cloned into an empty folder, with ``build`` a link to an
empty folder outside the clone. One command rebuilt every stage and ran the
project's checks beside the whole sign-off command::

    make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10

It took 104 minutes 50 seconds of wall time: about 5 minutes for synthesis
and the layout to the final database (thread count 8), 21 for the GDS, and
79 for the sign-off command, whose longest checks were ``drc`` (4,744 s),
``rtl`` (3,047 s) and ``lvs`` (2,819 s).

Repeatability
-------------

The run repeats run 014 exactly. Synthesis gave the frozen RTL's figures
(14,184 flip-flops, 44,960 logic cells), the final DEF has the same
SHA-256 as run 014's, and every flow figure is the same (setup -17.390 ns
slow and -2.075 ns fast in func and mbist, on the SRAM read data alone;
capture +11.745 ns; shift +4.157 ns; hold +0.356 ns slow and +0.108 ns
fast). ``--record`` rewrote ``runs/signoff.csv`` with the same 15 values,
so the file did not change. The GDS differs from run 014's in its bytes
only by the time stamps that the GDS writer puts into it.

Verdict
-------

::

    SIGNOFF OPEN chepstow (not signed off): 25 passed; open: routing,
    slack, electrical; not applicable: lock, frozen, rebuilt, levels,
    faults, record

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Check
     - Verdict
     - Lines of the report
   * - design, size, placement, structure, bench, antenna, grid, equiv,
       parasitics, corners, crossings, coverage, macros, exceptions,
       constrained, clocks, sdc, gatesim, power, ir, mutants, rtl, lvs,
       drc, goals
     - pass
     - drc 3 of 3 items, no marker, density included; lvs 27 of 27;
       gatesim 20 of 20; clocks 41 of 41 (port skew 0.769 ns, clock slew
       55 ps); power 213.3 mW; ir 0.63% (7.53 mV); coverage 99.65% of
       lines and 99.33% of branches; mutants 2 of 2 items; rtl 7 of 7;
       ``ldpc_block_cycles`` 18,416
   * - lock
     - not applicable
     - the command compares the locked limits only where the locked copy
       stands beside the checkout, which it does not beside a clone in
       another folder. Run 014, in the project's own checkout, passed it,
       and ``signoff/chepstow.limits.toml`` is unchanged since
   * - slack
     - open, listed
     - -17.351 ns at slow on ``sram_dq[7]`` into
       ``u_core.u_xsram_if.capture_q[7]``, 14 of 30,325 endpoints, in func
       and mbist; -7.272 ns typical, -2.036 ns fast. Every other setup item
       and every hold item passes (worst hold 0.0947 ns, fast)
   * - electrical
     - open, listed
     - 32 pins over, the worst ``sram_dq[0]`` at 10.29 pF against 1.2 pF,
       in every mode and corner
   * - routing
     - open, listed
     - ``top_layer``: the 75 signal ports' pins on the bond pads'
       TopMetal2 openings, the same 75 nets as in runs 013 and 014 (the
       ``tool:`` row, tried again with signoff 1.6d). Opens, shorts, rules
       and ``inside`` pass; no wire lies on TopMetal1 or TopMetal2

Project checks in the same run, each from ``make signoff``: macro clock
offset, utilization 56.43%, hold buffers 0.53% of the standard-cell area,
scan shift through all 8 chains (1,770 to 1,775 flip-flops) on the final
netlist, four-state reset on the RTL, the synthesized and the final
netlist, MBIST on the final netlist, shift IR drop, floorplan rules (450),
fill on the grid and apart, and the strict antenna check pass; the I/O
ground bounce estimate fails as listed (0.51 V at the fast corner).

Equivalence, tried again
------------------------

``make equivalence EQ_BUDGET=5400 EQ_THREADS=3`` on the synthesized
netlist of the same RTL, beside the run: the checker ended on its own after
1,521 s, inconclusive (exit 2), "no relation between the registers was
found". Its diagnosis lists reference registers without a partner (13
with none found, 3 merged, 69 on which no port rests), 26 data points not
decided, each of about 4,700 gates over 29 inputs and registers (the
schedule ROM's read column, as in the earlier attempts), and 7,349
reference registers that stayed unknown. The ``equivalence`` row
stays in ``signoff/pending``; the sign-off command's ``equiv`` (final
against synthesized netlist) and ``rtl`` (final netlist against the RTL)
checks pass.
