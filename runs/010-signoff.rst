Run 010: the whole sign-off on run 009's layout
================================================

The sign-off command ran once, uninterrupted, on the synthesized netlist and
the routed, filled and sealed GDS of run 009, in all four modes at the slow,
typical and fast corners, with every check including ``drc``, ``lvs`` and
``rtl``::

    signoff run signoff/chepstow.toml -j 12 -D synth_dir=build/synth \
        -D layout_dir=build/run009 --record --out build/signoff-full009

It took 2 hours 20 minutes (8,351 s in the DRC decks, where extra deck 0
alone ran for about 115 minutes on one core) and at most 18 GB. It wrote
``runs/signoff.csv`` again, with the same 15 figures as run 009's partial
record. The verdict line was::

    SIGNOFF FAIL chepstow (not signed off): 24 passed; failed: lvs; open:
    routing, drc, slack, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

``lvs`` failed only because ``signoff/pending`` still listed it: every LVS
item passed, and the row was removed after the run (commit ``076a9d0``).

Sign-off command
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Check
     - Verdict
     - Lines of the report
   * - lock, design, size, placement, structure, bench, antenna, grid,
       equiv, parasitics, corners, crossings, coverage, macros, exceptions,
       constrained, clocks, sdc, gatesim, power, ir, mutants, rtl, goals
     - pass
     - power 212.8 mW; ir 0.63% on VDD (7.52 mV) and VSS (7.58 mV); coverage
       99.65% of lines and 99.33% of branches; mutants 96.7% (survivor 10,
       the MBIST wait counter, below); rtl 46,837 of 46,854 compare points
       proved and 17 on 20,000 random cycles; ``ldpc_block_cycles`` 18,416
   * - lvs
     - pass (failed on its stale row)
     - "compared 210202 instances, 62978 nets and 79 ports"; 0 opens, 0
       shorts, 0 port faults, 0 missing shapes, every macro and pad edge
       clean
   * - slack
     - open, listed
     - "setup/func/slow_1p08V_125C: -17.225 ns, sram_dq[8] to
       u_core.u_xsram_if.capture_q[8]; 14 of 30326 endpoints miss, by
       239.7 ns in all", and the same in ``mbist``; -7.178 ns typical and
       -1.976 ns fast. Every other setup and every hold item passes
   * - electrical
     - open, listed
     - capacitance of the 16 ``sram_dq`` pins, 10.29 pF, in every mode and
       corner
   * - routing
     - open, listed
     - "top_layer: 75 nets above Metal5: core_clk on TopMetal2 at 105.000
       2770.000 um", the bond-pad openings of the ports (``tool:`` row)
   * - drc
     - open, listed
     - density, front end, wells and extra decks 1 to 5: no marker. Back
       end: 1,011 Pad.fR markers (553 on Metal2, 106 on TopMetal2, 88 on
       each other metal). Extra deck 0: 12,672 Pad.kR markers, "TopVia2
       under Pad not allowed"

Slack in every scene (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``, ``mbist``
     - -17.225
     - -7.178
     - -1.976
     - 0.384
     - 0.227
     - 0.116
   * - ``capture``
     - 11.896
     - 18.984
     - 22.687
     - 0.384
     - 0.227
     - 0.102
   * - ``shift``
     - 3.234
     - 5.893
     - 7.343
     - 0.384
     - 0.227
     - 0.102

Bond pads
---------

Both DRC findings come from the bond pads. The earlier record of run 009
said that the command notes the Pad.fR markers and does not count them; in
this run it counted them.

* Pad.kR: 12,672 is exactly 144 TopVia2 cuts under each of the 88 pads'
  passivation openings. The flow platform's 70 um bond pad stacks Metal2 to
  TopMetal2 with a full via array under the opening, where the kit
  recommends no TopVia2, because packaging can damage it.
* Pad.fR: the markers lie on the line where each bond pad meets its I/O
  cell's pad pin (for example at y = 145 um on the south side), one for each
  pad on each metal from Metal2 to TopMetal2, and more on Metal2 and
  TopMetal2 near some pads. The rule asks for 7 um of metal between a pad
  and what it joins.

Run 011 draws the bond pad from the kit's own bond pad cell, a plain
TopMetal2 pad with its passivation opening, which has no via under the
opening and no lower metal to exit the pad.

Own checks on run 009
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, all 8 chains, final netlist
     - PASS (1,770 to 1,775 flip-flops)
   * - four-state reset, RTL, synthesized and final netlists
     - PASS
   * - MBIST over SPI, final netlist
     - PASS, no fail bit
   * - floorplan and scan rules, final DEF
     - PASS, 450 rules; utilization 56.37%
   * - fill on the grid and apart
     - PASS
   * - antenna rules with diodes counted from the layer that joins them
     - PASS, no marker (53 minutes)
   * - I/O ground bounce estimate
     - FAIL, listed: 0.51 V at the fast corner (0.4 V)

Mutants with the timed MBIST read
---------------------------------

The mutant check in this run used the testbench before the MBIST run-length
check of commit ``808bbfb``, so survivor 10 (the MBIST wait counter) is
still named. The check run again on that testbench (``--only
lock,design,bench,mutants``, 967 s) passes with no survivor.
