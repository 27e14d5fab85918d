Runs 013 and 014: exit metal at the bond pads, on a new machine
=================================================================

Both runs start from an empty build directory: the machine had been
replaced, so synthesis, the layout and the GDS were made again from the
committed files. Synthesis gave the frozen RTL's figures again (44,960
logic cells, 997,554 um2 of cells, 1,831,360 um2 of macros). With the thread
count pinned at 8, the layout stages take seconds to a few minutes each and
the whole layout about 10 minutes; the GDS stage takes 17 to 19 minutes and
the sign-off command about 90 minutes.

Run 013: bond pads on 7 um of exit metal
----------------------------------------

Commits ``71446a4`` to ``b067486`` for the layout, ``fb731ca`` for the
sign-off run. Runs 011 and 012 left 106 Pad.fR markers
on TopMetal2, where each bond pad met its I/O cell's 3 um pad pin with no
exit metal (``011-bond-pads.rst``). The bond pad now has an abstract of its
own, ``flow/bondpad_70x77.lef``: the 70 um opening and a 7 um TopMetal2
strip as wide as the pad pin. The pad ring abuts it to the I/O cell as
before, so the pad ring script still joins it to the pad's net and makes the
port's pin on it, and the die grows by 14 um to 3160 x 3165 um with the core
unchanged. With a 7 um gap and the platform's 70 um pad, the first attempt
made neither the join nor the ports' pins, and the grid check stopped the
power grid stage (no VDD terminal).

The sign-off command's routing check, run on its own before the GDS, marked
one Metal Spacing on Metal2 that the router's own check had passed: two
wires of ``net15323``, 45 nm apart beside the access via of ``_054164_/B1``
and joined only by a 145 nm router patch. Rerouting the net gave the same
access and the same gap, so the ECO stage now adds listed metal patches
(``flow/eco_patches.txt``); one patch of 0.345 x 0.445 um made one shape of
the two wires, and the routing check then marked nothing but the ports'
top-layer row.

The first GDS of the run stopped after its fill on a method that a KLayout
box lacks, and showed that the GDS merge's and the fill check's error exits
had passed silently: KLayout ends a script that calls ``sys.exit`` with a
message with status 0. Both now exit with status 1 (commit ``b067486``),
seen on a strip drawn on the wrong side and on a missing ``-rd gds``.

Flow results: setup -17.426 ns at slow and -2.092 ns at fast in func and
mbist, on the 16 SRAM read-data paths alone; capture +11.72 ns, shift
+4.18 ns; hold +0.354 ns slow and +0.108 ns fast; no router violation.
Utilization 56.46%, hold buffers 0.60% of the standard-cell area. The
kit's pad table (``run_drc.py --table=pad``, 106 s) marks nothing, Pad.fR
included.

``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` then ran the
project's checks beside the whole sign-off command (86 minutes)::

    SIGNOFF FAIL chepstow (not signed off): 24 passed; failed: gatesim,
    clocks; open: routing, slack, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

* ``drc`` passed all three items (3,995 s): no deck marks anything, the
  pad rules and the global Metal2 density included. ``lvs`` passed all 27
  items (2,501 s), ``antenna`` and the project's strict antenna check
  (0 markers, 1,365 s) too.
* ``clocks``: "port_skew/capture/slow_1p08V_125C/core_clk: 1.3773 ns (at
  most 1.2), u_core.u_sym_in.write_ptr_q[2]/CLK at 4.685, mean 3.307; 47 of
  3025 port registers over", and in shift "shift_clk3: 1.242 ns ... 18 of
  23 port registers over". In test mode the symbol registers take group 3's
  clock through their clock mux and then the mux's own tree, and the mux
  hung on a leaf of group 3's tree. Run 009 had passed these items with
  the same structure and less margin.
* ``gatesim``: all ten runs on the final netlist failed with seeds 2 and 3
  (seed 1 passed): "BENCH ERROR 0.0 ns: SRAM: sram_dq driven by the chip
  (94ca) outside a write cycle". The gate netlist starts from a random
  state, in which ``sram_clk`` rose at time 0 with the bus driven, before
  the bench's first reset at 1 ns; the SRAM model judged that edge. This is
  a fault of the bench, not of the chip, whose pins mean nothing before its
  first reset.
* ``slack``, ``electrical`` and ``routing`` are the listed misses:
  -17.40 ns on ``sram_dq[7]`` at slow (-7.31 typical, -2.06 fast), the
  16 ``sram_dq`` pins at 10.29 pF, and the ports' bond pads on TopMetal2.
* Project checks: scan shift through all 8 chains, four-state reset, MBIST
  on the final netlist, shift IR drop, floorplan rules, fill and strict
  antenna pass; the I/O ground bounce estimate fails as listed.

The record went into ``runs/signoff.csv`` (commit ``21baffe``).

Run 014: the test clocks of the symbol and SPI registers
--------------------------------------------------------

The layout and the sign-off run of commit ``21baffe``, in a layout directory
of its own (``LAYOUT_DIR=build/run014``).

* The clock tree stage feeds the test input of the symbol and SPI clock
  muxes from group 3's gate by two ``sg13g2_buf_8`` repeaters each, as it
  feeds the forwarded clock flops. At the stage, the symbol registers come
  1.19 ns after group 3's mean (1.77 before): their own tree takes 1.77 ns,
  deeper than the group trees, because its 285 registers are spread over
  10 mm of wire. The SPI registers come 0.30 ns after (0.89 before).
* The SRAM model judges and stores nothing before the bench's first reset.
* The ECO stage's patch check now asks for two separate shapes: run 013's
  patch still "applied" on run 014's different routing, where it only
  overlapped two touching shapes; the stricter check stops on it, and run
  014's list is empty.

Flow results: setup -17.390 ns slow and -2.075 ns fast, again only on the
SRAM read data; capture +11.75, shift +4.16; hold +0.356 ns slow and
+0.108 ns fast; no router violation. Utilization 56.43%, hold buffers 0.53%.
Macro clock offset 1.031 ns slow and 0.454 ns fast. Shift IR drop at 1.25
times the activity 3.15 mV on VDD and 2.35 mV on VSS. Chains of 1,770 to
1,775 flip-flops, largest scan group 27.5%.

Before the whole run, ``--only clocks`` and ``--only routing,gatesim`` on
run 014: every clock item passes (capture 0.769 ns, ``shift_clk3``
0.653 ns against 1.2), ``gatesim`` passes 20 of 20, and routing marks only
the ports' top-layer row.

``make -j2 signoff LAYOUT_DIR=build/run014 STAMP_DIR=build/run014/stamps
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` ran the project's checks and the
whole sign-off command side by side (84 minutes; ``drc`` 4,371 s, ``lvs``
2,843 s, ``rtl`` 2,837 s)::

    SIGNOFF OPEN chepstow (not signed off): 26 passed; open: routing,
    slack, electrical; not applicable: frozen, rebuilt, levels, faults,
    record

Every failed item stands in ``signoff/pending``; nothing fails unlisted.

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Check
     - Verdict
     - Lines of the report
   * - lock, design, size, placement, structure, bench, antenna, grid,
       equiv, parasitics, corners, crossings, coverage, macros, exceptions,
       constrained, clocks, sdc, gatesim, power, ir, mutants, rtl, lvs,
       drc, goals
     - pass
     - drc: "ran 863 KLayout rules, density", no marker, "0 shapes of the
       database are missing from the GDS"; lvs 27 of 27 items; gatesim 20
       of 20; clocks 41 of 41 (capture port skew 0.769 ns, ``shift_clk3``
       0.653 ns); power 213.3 mW; ir 0.62% (7.46 mV) on VDD and 0.63%
       (7.53 mV) on VSS; coverage 99.65% of lines and 99.33% of branches;
       mutants 30 of 30 caught; rtl 46,837 of 46,854 compare points proved
       and 17 on 20,000 random cycles; ``ldpc_block_cycles`` 18,416
   * - slack
     - open, listed
     - "setup/func/slow_1p08V_125C: -17.351 ns, sram_dq[7] to
       u_core.u_xsram_if.capture_q[7]; 14 of 30325 endpoints miss, by
       242.2 ns in all", the same in ``mbist``; -7.272 ns typical and
       -2.036 ns fast. Every other setup item and every hold item passes
       (worst hold 0.0947 ns at fast)
   * - electrical
     - open, listed
     - "capacitance: 32 pins over; worst sram_dq[0] 1.029e+04 fF" in every
       mode and corner
   * - routing
     - open, listed
     - "top_layer: 75 nets above Metal5: core_clk on TopMetal2 at 108.500
       2778.000 um ...", the ports' bond pads (``tool:`` row, tried again
       on runs 013 and 014 with signoff 1.6d)

Project checks in the same run: scan shift through all 8 chains on the
final netlist, four-state reset on the RTL, the synthesized and the final
netlist, MBIST on the final netlist, shift IR drop, floorplan rules (450),
fill on the grid and apart, and the strict antenna check (0 markers) pass;
the I/O ground bounce estimate fails as listed. The run wrote
``runs/signoff.csv``.

``signoff/chepstow.toml`` gained the bond pad's abstract in its LEF list
after this run started (commit ``ff56612``), for CI's early run on the
placed layout; the final layout that this run read holds no bond pad cell.
``make ci`` then passed in a clone of that commit.
