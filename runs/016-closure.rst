Run 016: trial layouts for the open sign-off items
==================================================

Run 015 left the SRAM read setup, the ``sram_dq`` capacitance and the I/O
bounce open. Each idea was tried on a whole layout to the final database
(about 4 minutes on 8 threads) and judged with the sign-off command on that
layout alone (``signoff run --only slack,clocks,...``, 3 to 6 minutes), so
the trials have no GDS, DRC or LVS. They were made from the working tree
between commits ``a0ed4ca`` and ``e733037``. The kept changes landed in
these commits:

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Commit
     - Change
   * - ``72f9239``
     - ``sram_dq`` takes the SRAM's edge at the pin (``set_input_transition``)
       in place of a driving cell, as ``doc/interface.rst`` derives it
   * - ``135e95c``
     - the read-data capture registers never load in test mode
   * - ``23a672d``
     - rising and falling edges of their own on ``sram_dq``
   * - ``c00a411``
     - the capture registers placed beside their pads, and every
       ``core_clk`` port register clocked 0.4 ns later
   * - ``f6eda65``
     - each output's switching time in the bounce estimate

Read setup
----------

With the driving cell gone, run 014's own layout read -0.429 ns at slow
instead of -17.35 ns. The path then was::

    8.2331   clock network delay (sram_clk at its pin)
    8.7000   input external delay
    3.4078   u_pad_sram_dq_7/p2c
    0.2211   _056436_/X (sg13g2_a21o_1)
   20.4682   capture_q[7]/CLK
   -0.4295   slack (VIOLATED)

The same change exposed a hold miss in capture mode: the tester's
``sram_dq`` reached the capture registers 3.05 ns inside their hold window
at slow (1.42 ns at fast, 0.84 ns in shift), since those registers see the
``core_clk`` edge after 3.3 ns of clock tree. The driving cell's 10 ns had
hidden it.

.. list-table:: Trial layouts, slow corner, func mode unless named
   :header-rows: 1
   :widths: 8 40 14 38

   * - Trial
     - Change
     - Read setup
     - Other result
   * - 014
     - run 014's layout, ``sram_dq`` with the SRAM's edge
     - -0.429
     - capture hold -3.051, shift hold -0.835
   * - 016a
     - a mux with a delayed test branch in front of each capture register;
       port registers 0.625 ns later
     - -0.338
     - hold met; ``clocks`` fails, port registers 0.635 ns off the mean
       against 0.5 (62 of 64)
   * - 016c
     - 016a with the capture beside its pads, port registers 0.4 ns later
     - -0.195
     - ``clocks`` passes; the mux costs 0.24 ns, the rebuffering of the
       long pad wire is gone
   * - 016d
     - no mux; in test mode the chip drives ``sram_dq`` and holds
       ``sram_ce_n`` and ``sram_oe_n`` high; separate rising and falling
       edges
     - +0.067
     - ``constrained`` fails: 16 inputs without an input delay in capture
       and shift
   * - 016e
     - no mux; the capture registers never load in test mode; separate
       edges; capture beside its pads; port registers 0.4 ns later
     - +0.150
     - hold +0.085; ``clocks``, ``constrained``, ``sdc`` and
       ``exceptions`` pass

016e was kept. Its worst read path::

    7.9747...8.2440   clock network delay (sram_clk at its pin)
    8.7000            input external delay
    3.2724            u_pad_sram_dq_3/p2c (falling edge, 3.55 ns slew)
    0.2306            to capture_q[3]/D, beside the pad
    0.1497            slack (MET)

The capture gating takes the ``sram_dq`` pad inputs and the capture logic
out of the scan test, which the closing run's coverage figure includes. A
read-capture clock looped back from the ``sram_clk`` pad was not tried: it
needs a clock crossing into ``core_clk`` and an architecture review.

Worst core setup paths of 016e, from ``make core-paths``: 0.626 ns in func
and mbist at slow (recovery of the ``sram_clk`` divider's reset), 2.899 ns in
shift, 32.2 ns in capture.

SRAM data capacitance
---------------------

On every trial layout the capacitance rows name only the 16 ``sram_dq``
pads, at 10.28 to 10.29 pF against the tables' 10 pF: the board's 10 pF and
the pad's own 0.27 pF input capacitance. The driving cell's own limit, 32
pins in run 015, is gone. The row stays in ``signoff/pending`` with that
figure, since no bidirectional pad of the kit has tables beyond 10 pF.

I/O bounce
----------

The third attempt spread the switching in time. Trial 016b is 016a with a
minimum output delay of -3.1 ns on the upper half of the SRAM address and
data pins against ``sram_clk`` and -6.3 ns on the stream pins against
``ts_clk``, so that hold repair delays them. The timed estimate then met
the limit, but the SRAM output budget did not hold:

.. list-table:: Trial 016b against 016a
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 016a
     - 016b
   * - Outputs switch within, fast corner
     - 1.72 ns
     - 11.81 ns
   * - Bounce on IOVSS and IOVDD, fast corner
     - 0.51 V, 0.77 V
     - 0.22 V, 0.35 V
   * - Output setup, func, slow
     - +4.65
     - -3.56 (18 pins)
   * - Output setup, capture, slow
     - met
     - -0.170 (``ts_sync``)

The cause is the corners. One pad edge is 1.74 ns at the fast corner and
the first group already spreads over 1.7 ns, so the second must start about
3 ns later there. Delay cells are 2.3 times slower at the slow corner, where
that becomes about 7 ns, against 4.65 ns of output setup slack. An offset
that does not scale needs a launch on the falling ``core_clk`` edge, which
changes the pin registers, the clock tree and the scan chains, and was not
tried. The row stays in ``signoff/pending`` at 0.51 V and 0.77 V.

Not checked
-----------

The trials ran no GDS, DRC, LVS, power, IR, gate simulation or coverage.
The closing run (run 017) does.
