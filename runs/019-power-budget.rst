Run 019: power budget of release 1.1
====================================

This record shows where release 1.1 spends its power at the peak workload,
and how much clock gating could save. No register bank or unit has a
functional clock gate. In the func mode the four scan-group gates are open,
so every register of the core clock is clocked at 115 MHz on every edge,
whether it loads or not.

The power figures come from the sign-off command's power folder of run 019
(``runs/019-release-1.1-reissue.rst``): release 1.1's routed layout
(``build/eco/layout/final.v``) with its extracted parasitics, at the
typical corner (typ_1p20V_25C), in the func mode, on the bench run
``test=sustained`` over its whole length, with the passive contention
check. The register loads come from the same bench run on release 1.1's
RTL and do not depend on the power folder. The tables were written in the
checkout of run 019 and copied here.

In short, 152.8 mW of the 227.0 mW is outside the pads, and 107.6 mW of
that is registers and their clock network. Gating every register word of 8
bits or more in the cycles in which it loads would save at most 18.7 mW,
one gate for each unit 16.5 mW, and the better of the two in each unit
20.9 mW, about 9% of the chip's power. The lanes' rings, which load in
most cycles, the tree's roots and branches, the macros and the pads cannot
be gated at a profit. The trial synthesis with inferred gates gated only
304 bits under 51 gates.

Regenerating
------------

Every table below is written by one command from the power folder, the
routed netlist, the register load counts and the trial synthesis' netlist.
After a new sign-off run you repeat the last command and change the run
number above. After a change of the RTL or the bench, you run the first
command too.

.. code-block:: sh

   make power-activity   # register loads of the workload on the RTL, about 20 s
   make power-trial      # trial synthesis with inferred clock gates
   make power-budget     # tables, from POWER_DIR (build/signoff/chepstow_eco/power)

The trial synthesis runs ``tools/clock_gating_trial.tcl``, which reads the
project's synthesis script unchanged and only adds the clock gating, on the
files of ``build/eco/src/design.json``. ``make power-budget`` leaves the
trial's rows out where the trial has not been run.

Power by class
--------------

The sign-off command sorts every instance into one class. Its figures are
reproduced exactly from ``instances.tsv`` by taking, in this order, the SRAM
macros (``RM_*`` cells), the pad ring (I/O pads, corners and pad fillers),
the clock class (each instance that ``clocks.log`` lists with a clock on an
output), the registers (``clocks.log``'s sequential list), and the rest as
logic. The table compares the sums with the figures of the sign-off report.

.. include:: 019-power/classes.rst

Power by unit
-------------

The flat netlist keeps the RTL hierarchy in the names of registers, macros,
pads and kept cells. Each instance is given to a unit as follows.

* ``u_core.u_NAME`` is the unit of that instance name. In the LDPC decoder,
  ``g_lane[k]`` is lane k, and ``u_ctrl``, ``u_copy``, ``u_check`` and
  ``u_readout`` are the control, copy, check store and readout. The
  registers of ``ldpc.sv`` itself (``previous_q``, ``first_q``, ``high_q``,
  ``low_first_q`` and ``post_write_q``) are the rotator's and unrotator's
  input and output registers, so they make the rotators' row. The SRAM
  wrappers' own registers (read data and BIST compare) have a row of their
  own.
* Each SRAM macro has its own row, named after its wrapper.
* Pads are grouped by the port name of ``u_pad_PORT``: ``sym_``, ``sram_``,
  ``ts_``, ``spi_``, the clock, reset and test pads, and the supply pads.
  Corners and pad fillers have a row, and so do the core's fill and decap
  cells.
* The clock class is one row, broken down in the next section.
* A cell without a unit in its name (the synthesized logic ``_NNNNNN_`` and
  the router's ``rebuffer``, ``hold``, ``fanout``, ``load_slew`` and ECO
  cells) is shared out over the units whose register, macro or pad pins its
  outputs reach through other such cells, in proportion to the number of
  pins reached. Logic that reaches the D pins of a lane's ``p_q`` counts as
  the rotators', because each lane registers the rotator output as it
  arrives. An antenna diode goes with the net it sits on.

Any instance that none of these rules places would stand in a row of its
own, and the rows add up to the total.

.. include:: 019-power/units.rst

Clock network
-------------

The clock row holds the tree builder's buffers and inverters, the four
scan-group gates, the memory and BIST gates, the clock multiplexers and the
delay and port cells of the forwarded clocks. The tree builder names its
cells ``clkbuf_0_NET`` at the root, ``clkbuf_leaf_N_NET`` at the leaves,
which drive the register clock pins, and ``clkbuf_L_N_NET`` in between. The
last part of the name is the net at the tree's source, and the cell that
drives that net names the tree.

.. include:: 019-power/clock_network.rst

Register loads
--------------

``tools/power_activity.sh`` reads the workload from the ``[power]`` table
of ``signoff/chepstow_eco.toml``, writes a monitor with the registers of
the routed netlist, and runs the bench on release 1.1's RTL with the
monitor bound into it. The monitor groups the registers as the RTL declares
them, and also counts the cycles in which any register of a unit loads. A word is one element of an unpacked array, or the whole vector. A
word loads in a cycle when any of its bits differs between two falling
edges of its clock. Registers of the symbol clock and the SPI clock are
counted on their own clocks, and all others on the core clock.

The simulator runs the bench with its own random start and seed 14 in place
of the sign-off's Verilator options. The run passes with the same frame,
block, packet, sync error and BCH counts as the sign-off's gate-level run,
and its LDPC block takes 18,415 cycles against 18,416, over 411,636 core
clock cycles.

To check the monitor, each word's load share is held against the
gate-level toggles of the sign-off's own activity run. A word changes at
least as often as its busiest bit, and at most as often as all its bits
together. The table lists the words that fall outside these bounds by more
than 10%.

.. include:: 019-power/load_check.rst

The lanes' rings rotate every cycle, so their words change in most cycles
and cannot be gated at a profit. The units around the decoder load rarely.
The table gives each unit's mean load share and the share of its registers
whose word loads in fewer than one cycle in four. The column for the own
bit counts a register by the toggles of its own output in the gate-level
run, which is the share that a bit-by-bit gate would see.

.. include:: 019-power/loads.rst

Every bank of 8 bits or more is listed below by RTL name. "Any bit loads"
is the share of cycles in which some bit of the bank changes, and "Each
word loads" is the mean share of its words.

.. include:: 019-power/banks.rst

Clock gating trial
------------------

The trial synthesizes release 1.1's RTL with the project's own script and
two changes: the kit's scan-enabled gate ``sg13g2_slgcp_1`` is no longer
barred, and synthesis turns register enables into gates of that cell. The
committed flow does not change.

.. include:: 019-power/clock_gating_trial.rst

Synthesis gated only two banks, ``u_core.u_ldpc.low_first_q`` (112 bits)
and ``u_core.u_ldpc.u_check.mem_wdata`` (192 bits), under 51 gates of about
six registers each. It left 140 more bits ungated for late or
untimed enables. The netlist names show 4,641 register bits with an enable
in the RTL, so most enables were never offered for gating. The same 51
gates came out when registers were neither kept nor paired by name, when
the reset input was made a false path (which cut the estimated miss of the
core clock from 9.6% to 1.9%), and when enables that are unknown in reset
were allowed gates that the reset shuts. Why the other enables were passed over is not known.

The trial removed 516 logic cells and 154 buffers, or 0.5% of cell area,
mainly the enable logic in front of the gated registers.

Saving estimate
---------------

The estimate gates each word of 8 bits or more, where its load share is
under 75% and the saving exceeds the cost of its gates. A word gets one gate
for every six registers, as the trial synthesis placed them. The estimate
rests on these assumptions.

* The gate opens only in the cycles in which the word changes. An enable of
  the RTL opens at least as often, so the estimate is an upper bound for
  gating by the RTL's enables.
* A register's clock-pin power is its internal power less a data part. The
  data part is its output toggle rate times the slope of internal power
  over toggles, fitted for each register cell over the whole layout. The
  clock-pin power, and the register's share of its leaf buffer (each leaf's
  power split evenly over the registers it clocks), scale with the word's
  load share.
* A gate costs the mean internal and leakage power of the kit clock gates
  of the layout, which run at the full clock. The enable logic is not
  counted, because the trial shows the multiplexers shrinking.
* The tree's root and branch buffers still toggle, since they must reach
  the gates, and so do the group gates, multiplexers and delay cells. The
  SRAM macros' power, their clock pins included, depends on their accesses
  and stays as it is. So does the pad power.

The last column gives the other way of gating, one gate at the root of
each unit that opens whenever any of its registers loads. It saves more
where a unit is idle as a whole for long stretches (the copy, the LLR ring,
the readout, the decoded-bit store and the SPI registers), and nothing in
the LDPC control and check store, where some register loads in almost
every cycle.

.. include:: 019-power/gating_estimate.rst

The summary gives the totals, among them the saving of the trial's 51
gates under the same assumptions.

.. include:: 019-power/summary.rst

Most of what gating can save lies outside the LDPC lanes: the time
deinterleaver's pointer words, the copy queue, the LLR ring, the readout
and the decoded-bit store load in fewer than one cycle in fifty. Inside the
lanes only the minimum ring loads seldom enough, and its words still load
in about two cycles of three. The lanes' old and new rings, the rotator
registers that load in most cycles, the root and branches of the tree and
the macros set the floor.

What was not measured
---------------------

* No layout with clock gates was built, so the gates' own tree, their
  enable timing and the hold buffers that they could need are not known.
* Glitch power is left out, as in the sign-off's activity, which has no
  cell delays.
* The loads are counted over the whole bench run, start and drain
  included, as the sign-off's power window is.
* Registers of fewer than 8 bits per word are not gated in the estimate.
* The gate cost is that of the kit gate with an open enable, and a gate
  with a closed enable costs less.
