Runs 005 to 007: supply pads, forwarded clocks, stagger counter and fill
=========================================================================

These runs take the open items of run 004 into the flow and route the chip
again from the same synthesized netlist (POST_WIDTH 7, 44,960 logic cells).
Each is the whole flow, floorplan to GDS, at 8 threads::

    make backend LAYOUT_DIR=build/run00N LAYOUT_THREADS=8

The layout took about 8 minutes to the routed database and 20 minutes with
the GDS merge, fill and the checks of ``backend-check``.

What changed, and why
---------------------

The fixes went into the stages that own them, not into an ECO, since the
whole flow reruns in minutes and each is part of the design intent. The ECO
stage still mends what the routed wires break.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item (run 004)
     - Cause
     - Change
   * - north and south supply pads reach no strap (shift IR drop check)
     - the grid generator joins the ring only to the east and west pads: on
       the north and south sides both ring wires lie on TopMetal2, and the
       pads' vss bus lies between the core and their vdd bus on TopMetal1
     - ``flow/pdn.tcl`` draws a TopMetal2 stub from the outer VDD ring wire
       into each Vdd pad's TopMetal2 vdd bus, and two TopMetal1 stubs with
       TopVia2 cuts from the inner VSS ring wire into each Vss pad's vss bus
   * - clock-pin slew of 300 ps at ``sram_clk_q`` (typical)
     - one ``sg13g2_buf_8`` at the group gate drove 2,132 um of wire to the
       flop beside the east pads
     - ``flow/cts.tcl`` puts ``sg13g2_buf_8`` repeaters at most every
       1,100 um, the last beside the flop (three in all)
   * - port skew of ``ts_clk_q`` in shift, 1.20 ns
     - the flop leads its group by 1.10 ns by design (hold at the TS pins)
     - at most 0.8 ns of lead: two ``sg13g2_buf_2`` beside the flop, lead
       0.70 ns
   * - port skew of the stagger counter in capture, 1.74 ns
     - the counter sits on the trunk, a group tree ahead of the registers,
       and its D input comes from the ``scan_en`` pins
     - twelve ``sg13g2_buf_2`` in front of its clock pins bring it within
       0.65 ns of the latest group mean
   * - density: GatPoly 9.9%, Metal1 33%, Metal2 26% (global), and
       800 um windows under 25% on Metal2 to Metal5
     - only ``fill_2`` and ``fill_1`` in the rows; metal fill on one grid
       1.2 um apart, with a 0.62 um keep-out, left most gaps between the
       routed wires empty
     - ``fill_8`` and ``fill_4`` first; metal squares fitted to each free
       polygon, then 2 um and 1 um squares; Activ and GatPoly fill in bands
       outside the rows

Run 005
-------

Commit: the changes above before the hold fixes (not committed as such).
The forwarded ``sram_clk`` flop got seven repeaters at first (every 400 um),
which cost 0.3 ns of its lead; four (every 1,000 um) still left the
``sram_dq`` outputs 0.062 ns short of hold at the fast corner after routing,
since the routed wires took 0.1 to 0.2 ns from them. The router left 32
TopVia2 markers where the new VSS stubs' cuts stood next to the cuts of the
mesh's own VSS straps. Result: the pads' hold margin was raised to 0.25 ns
at repair, the stubs keep clear of every mesh strap, and the repeaters went
to every 1,100 um (three).

Run 006
-------

Hold at the SRAM data pins was met after routing (+0.062 ns at fast), but
the ECO's repair of load then sharpened the ``sram_dq`` output-enable net,
which carries the delay cells of those pins, and left sixteen paths
0.26 ns short, where hold repair leaves inout ports alone. Result: the ECO
runs the same pad padding as the repair stage, with a margin of 0.1 ns
(``pad_hold_repair`` in ``flow/settings.tcl``).

Run 007
-------

Commit ``9d0ff80``. The layout closes as far as the flow sees it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
   * - router markers after the ECO
     - 0
   * - hold, every mode and corner (flow, extracted)
     - met; worst +0.125 ns (fast), +0.379 ns (slow)
   * - setup, func and mbist (flow, extracted, slow)
     - -17.26 ns, the 16 ``sram_dq`` read-data paths only (listed)
   * - setup, capture and shift (slow)
     - +11.72 ns and +3.60 ns
   * - macro clock offset, slow and fast
     - 1.078 ns and 0.468 ns (limits 0.8 and 0.35)
   * - utilization
     - 56.37%
   * - hold cells
     - 0.55% of standard-cell area (405 ``sg13g2_dlygate4sd3_1``)
   * - scan shift, all 8 chains, final netlist
     - PASS
   * - MBIST over SPI, final netlist
     - PASS
   * - four-state reset, RTL, synthesized and final netlists
     - PASS
   * - shift IR drop at 1.25 times the simulated activity
     - PASS: 2.75 mV on VDD, 2.31 mV on VSS (limit 24 mV); every supply pad
       reaches the grid

Its fill still missed the kit's density rules in a measurement of the GDS
(KLayout, whole die): Activ 33.9% (minimum 35%), Metal2 32.3% (35%), and
800 um windows over the middle of the core at 18.0% (Metal2), 20.2%
(Metal3) and 20.9% (Metal4) against 25%. GatPoly came to 15.2% (15%). The
Metal2 and Metal4 squares had been laid across their routing direction.
Commits ``05f46c6`` and ``aa5d945`` turn them, keep the metal fill 0.43 um
from the wires instead of 0.62 um, add 1 um squares and widen the Activ
fill. A trial of the new metal fill on run 007's middle window gave 27.0%
on Metal2, 29.1% on Metal3 and 33.0% on Metal4. The sign-off run that
follows (``008-signoff.rst``) judges the result.
