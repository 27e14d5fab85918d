Run 004: first whole sign-off
=============================

The sign-off command ran on the routed layout of run 003, finished again with
the stages of commit ``27002b9`` (the bond pads out of the database and
flattened into the GDS), with the synthesized netlist of run 002::

    signoff run signoff/chepstow.toml -D synth_dir=build/run003 -D layout_dir=build/run003 -j 10

The first attempt stopped at once, because the kit's default views leave out
the pad ring's cells (``sg13g2_Corner``, the I/O fillers and the bond pads).
The configuration now names the I/O library's views under ``[platform]``, and
the bond pads go into the GDS as shapes.

The run was stopped after 55 minutes, when the session ended, with the DRC
decks, the LVS extraction and the comparison of the routed netlist with the
RTL still running. Those checks, and the goals, faults and record checks
that come after them, have no verdict from this run. The density deck had
by then reported 42 markers: M2Fil.h 16, M3Fil.h 9, M5Fil.h 7, M4Fil.h 6, and
GFil.g, M1Fil.h, M1.j and M2.j one each.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Check
     - Verdict
     - Lines of the report
   * - lock, design, size, structure, bench, coverage, gatesim
     - pass
     - coverage 99.7% of lines and 99.3% of branches; gate simulation 20 of 20
   * - equiv
     - pass
     - "compared only with test_mode = 0"
   * - placement, macros, grid, antenna, parasitics, corners
     - pass
     -
   * - power, ir
     - pass
     - 153 mW at the sustained run; worst drop 11.6 mV (0.96%) on VDD and
       10.1 mV (0.84%) on VSS, against 1.6%
   * - sdc, constrained, exceptions
     - pass
     - 21 exceptions, each with its reason
   * - slack
     - open
     - "setup/func/slow_1p08V_125C: -17.027 ns, sram_dq[8] to
       u_core.u_xsram_if.capture_q[8]; 14 of 30325 endpoints miss". Only the
       16 SRAM read-data paths miss, in func and mbist. Hold passes in every
       mode at every corner, and shift and capture pass setup
   * - electrical
     - fail
     - "capacitance: 32 pins over; worst sram_dq[0] 1.029e+04 fF". The
       bidirectional pads' delay tables end at 10 pF
   * - clocks
     - fail
     - clock-pin slew of 300 ps at the ``sram_clk`` divider flop (typical,
       limit 150 ps); port-register skew of 1.74 ns for the stagger counter in
       capture and 1.20 ns for the ``ts_clk`` divider in shift (limit 1.2 ns)
   * - crossings
     - fail
     - the new Gray read-pointer register of the symbol FIFO had no entry, and
       ``rst_n`` reaches the stagger counter and the SPI target without a
       synchronizer, by design. Entries with their reasons were added after
       the run, with one for the test modes' reset bypass, and
       ``--only crossings`` on the same layout then passed 16 of 16 items
   * - routing
     - fail
     - "top_layer: 75 nets above Metal5: core_clk on TopMetal2 ...": the
       ports are the bond pads' TopMetal2 openings

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Scene
     - Run 003 (flow)
     - Run 004 (sign-off)
   * - func, slow, setup WNS
     - -20.527 ns
     - -17.027 ns
   * - func, fast, setup WNS
     - -3.317 ns
     - -1.922 ns
   * - shift, slow, setup WNS
     - -12.205 ns
     - met
   * - hold, every mode and corner
     - met
     - met

Taking the bond pads out of the database removed 1.6 pF from each pad net,
which gained 3.5 ns on the SRAM read data. Holding ``rst_n`` high in the
shift constraints (the tester keeps it high while shifting, and its recovery
is timed in capture) cleared the shift mode.

The project's own checks on the same routed netlist: the scan shift
simulation passes all eight chains (1,770 to 1,775 flip-flops, each pattern
out after exactly its length), MBIST over SPI passes with no fail bit, and no
control output is unknown after reset in the four-state run. In shift, the
drop at 1.25 times the simulated activity (46 mW) is 4.25 mV on VDD and
3.77 mV on VSS, but the check fails because the north and south supply pads
reach no strap of the core grid.

Causes and next steps
---------------------

The SRAM read data and the bidirectional pads' load follow from the limits,
which give the ``sram_*`` ports both the board driver and the 10 pF board
load, and ``sram_dq`` is bidirectional. These stay listed. The clock slew and
port skew need an ECO on the routed database: a stronger buffer for the
divider flops' clock pins, and the stagger counter's clock pin moved onto
the balanced tree. The fill must reach the density rules on Metal1 to
Metal5 and GatPoly, and the power grid stage must join the north and south
supply pads to the core straps. The mutant check passed (one survivor, in
``doc/verification.rst``).
