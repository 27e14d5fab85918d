Run 017: release 1.0
====================

Commit ``e733037`` in the project's own checkout, with ``build`` a link to
an empty folder outside it, so that the sign-off command judged the locked
limits. Two commands built everything::

    make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10
    make handoff HANDOFF_RUN=017

``make signoff`` took 96 minutes 29 seconds of wall time: synthesis and the
layout to the final database in about 5 minutes (thread count 8), the GDS in
about 20, and the sign-off command in about 71, whose longest checks were
``drc`` (4,383 s), ``lvs`` (2,670 s) and ``rtl`` (1,107 s). ``make
core-paths`` followed in 1 minute and ``make handoff`` took 1 minute 23
seconds. The final DEF has the same SHA-256 as trial layout 016e's
(``dd8abc9b...``). ``make ci`` passed beside it in a clone of the same
commit in 15 minutes, with all seven steps passing and none listed.

Verdict
-------

::

    SIGNOFF OPEN chepstow (not signed off): 27 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

``lock`` passed: no locked file is missing or changed. The two open checks
stand in ``signoff/pending``:

::

    OPEN  electrical   25 of 37 items passed, 215 s
          fail capacitance/func/slow_1p08V_125C: 16 pins over; worst
          u_pad_sram_dq_0/pad 1.029e+04 fF (at most 1e+04) ...
    OPEN  routing      5 of 6 items passed, 547 s
          fail top_layer: 75 nets above Metal5: core_clk on TopMetal2 at
          108.500 2778.000 um, rst_n on TopMetal2 at 108.500 2659.000 um ...

The capacitance rows are the 16 ``sram_dq`` pads in each mode and corner,
the board's 10 pF and the pad's own 0.27 pF against delay tables that end
at 10 pF. The routing row is the ``tool:`` row: the 75 nets are the signal
ports, whose pins are the bond pads' TopMetal2 openings. The command's own
wire lengths on TopMetal1 and TopMetal2 are 0.

The project's checks ended::

    signoff-checks: 8 passed: backend_check, scan_shift, reset_4state,
      mbist_netlist, shift_ir_drop, floorplan_rules, fill_rules, antenna_strict
    signoff-checks: 1 failed as listed in signoff/pending: ssn_estimate
    signoff-checks: 0 failed: none

Worst paths
-----------

The worst setup path of the chip is the SRAM read at the slow corner::

    8.2381    8.2381   clock network delay (propagated)
    8.7000   16.9381 v input external delay
    3.2575   20.1957 v u_pad_sram_dq_3/p2c (sg13g2_IOPadInOut16mA)
             20.4214 v u_core.u_xsram_if.capture_q[3]$_DFFE_PN0P_/D
             20.9174 ^ u_core.u_xsram_if.capture_q[3]$_DFFE_PN0P_/CLK
   -0.2600            clock uncertainty
    0.2550            clock reconvergence pessimism
   -0.3413            library setup time
    0.1497   slack (MET)

.. list-table:: Worst slack in ns, every mode and corner (sign-off ``slack``)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold fast
   * - func, mbist
     - 0.150
     - 3.256
     - 4.852
     - 0.328
     - 0.085
   * - capture
     - 16.546
     - 21.443
     - 24.049
     - 0.328
     - 0.085
   * - shift
     - 2.899
     - 5.770
     - 7.304
     - 0.328
     - 0.087

.. list-table:: Worst core setup path (register to register) in ns, ``make core-paths``
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
     - Path
   * - func, mbist
     - 0.626
     - 3.593
     - 5.244
     - ``u_core_rst_sync.stage2_q`` to the reset of the ``sram_clk``
       divider (recovery)
   * - capture
     - 32.199
     - 35.290
     - 37.044
     - schedule ROM output ``low_q[2]`` to ``rom_read_shift_q[0]``
   * - shift
     - 2.899
     - 5.770
     - 7.304
     - LDPC control ``phase[0]`` to lane 4's ``old_message_q[1]``

Before and after
----------------

.. list-table:: Run 015 against run 017
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 015
     - Run 017
     - Change
   * - Setup, func, slow
     - -17.351
     - +0.150
     - SRAM edge at the pin, capture beside its pads, port registers
       0.4 ns later
   * - Hold, worst
     - +0.095
     - +0.085
     - capture never loads in test mode
   * - ``sram_dq`` capacitance rows
     - 32 pins a mode and corner
     - 16 pads, 10.29 pF
     - no driving cell on a pin with a board load
   * - Equivalence of the placed netlist
     - undecided
     - proved (core 26 s, pad ring 0 s, in CI)
     - bounded demapper read, proof unit by unit
   * - I/O bounce, fast
     - 0.51 V, 0.77 V
     - 0.51 V, 0.77 V (timed)
     - third attempt missed (run 016)
   * - Power, sustained workload
     - 213.3 mW
     - 217.7 mW
     - typical corner
   * - IR drop VDD, VSS
     - 0.62%, 0.63%
     - 0.62%, 0.64% (7.47 and 7.65 mV)
     - against 1.6%
   * - Die
     - 3160 x 3165 um
     - 3159 x 3165 um
     - the core follows the synthesized area
   * - Utilization, hold share
     - 56.43%, 0.53%
     - 56.27%, 0.50%
     -
   * - Lines and branches covered, mutants
     - 99.65%, 99.33%, 30 of 30
     - 99.65%, 99.33%, 30 of 30
     -

Hand-off
--------

``make handoff`` wrote 14 files into ``build/handoff`` with their manifest
(run 017, commit ``704deea``, whose design files equal ``e733037``'s). Its
check passed::

    [   0.9 s] netlist: 75 ports, 61536 cells of 65 kinds
    [   4.6 s] GDS: 61536 cells of 65 kinds beside 735211 fill, via and pad-ring cells
    [  60.1 s] worst arc: slow_1p08V_125C sram_addr[0] setup, 10.1 ps against 50.0 ps
    check_handoff: PASSED, 114 arcs within tolerance

``make handoff-check-bad`` then failed on the slow model put in place of
the fast one, as it must.

Not run or not closed
---------------------

* The three hand-off SPEF files hold the flow's single RC model, while
  sign-off scales capacitance for its slow and fast corners.
* The I/O bounce estimate stays over its limit, and the standard's code
  tables are not in the design (``signoff/pending``).
* The skew between the ``sram_clk`` and ``ts_clk`` pins, the SRAM's
  turn-off overlap at the end of the turnaround cycle, and the power-up
  order of the supplies are not analysed.
* The sign-off command's ``levels``, ``faults``, ``frozen``, ``rebuilt``
  and ``record`` comparisons did not apply to this run.
