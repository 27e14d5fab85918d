Run 023: power budget of release 2.0
====================================

This record shows where release 2.0 spends its power at the sustained
workload, against release 1.1 in run 019, and how often its functional
clock gates open. The power figures come from the sign-off command's power
folder of run 023 (``runs/023-signoff.rst``): release 2.0's routed layout
with its extracted parasitics, at the typical corner, with the activity of
the workload ``test=sustained`` run on the gate netlist. The register
loads and the gates' open cycles come from the same workload on the RTL,
with a monitor written from the layout's netlist
(``runs/023-power/register_loads.txt``, 411,636 ``core_clk`` cycles). Two
commands made the tables, from the project's checkout at commit
``d2c5d09`` and run 023's build::

    make power-activity POWER_NETLIST=<run 023>/build/layout/final.v POWER_RECORD=runs/023-power
    make power-budget POWER_DIR=<run 023>/build/signoff/chepstow/power \
      POWER_NETLIST=<run 023>/build/layout/final.v POWER_RECORD=runs/023-power POWER_TRIAL= \
      POWER_BEFORE=runs/019-power POWER_BEFORE_LABEL='1.1 (run 019)' POWER_LABEL='2.0 (run 023)'

Result
------

Release 2.0 spends 181.4 mW, 45.7 mW (20.1%) less than release 1.1's
227.0 mW, against a goal of 195 mW. The whole saving is in the core:
registers lose 37.3 mW and the clock network 8.3 mW, and the pads and
macros are unchanged.

.. include:: 023-power/before_after_classes.rst

.. list-table:: Saving by part of the chip (``023-power/before_after_units.rst``)
   :header-rows: 1
   :widths: 50 16 16 18

   * - Part
     - 1.1 (mW)
     - 2.0 (mW)
     - Change (mW)
   * - 16 LDPC lanes
     - 58.9
     - 35.9
     - -23.0
   * - Clock network (trees of the groups and of the gates)
     - 25.6
     - 17.4
     - -8.2
   * - Deinterleaver, SRAM interface, symbol input, demapper
     - 6.6
     - 1.8
     - -4.8
   * - LLR ring, LDPC control, copy, readout, check store, rotators,
       SRAM wrappers
     - 20.5
     - 13.1
     - -7.4
   * - Decoded-bit store, BCH, stream output, SPI registers, MBIST
     - 3.2
     - 1.0
     - -2.3

Gates
-----

406 functional gates serve 7,636 of the 14,317 registers
(``023-power/gates.rst``, one row a gate in ``023-power/gate_detail.rst``).
The 320 gates of the lanes' old rings are open in 0.35% of cycles: a plane
group of half a ring loads once in about 290 cycles. The other 86 gates are
open in 5.85% of cycles on average, 5.24% weighted by their registers. The
busiest are the LDPC control's merge gate (31.1%), the schedule ROM and
check store base gates (about 25%), the BCH syndrome and locator gates
(20.1%) and the stream output's input gate (19.9%). The deinterleaver's
pointer words (816 registers) are clocked in 5.48% of cycles and the LDPC
copy (501 registers) in 2.22%. For every gate, the share of cycles that its
enable was high in the sign-off's gate-level run agrees with the RTL count
within 0.01 points. The gates and their trees take 1.34 mW, of which
0.74 mW is in the gate cells.

Estimate and result
-------------------

The plan set 195 mW from the budget of run 019: about 45 mW from keeping
all three kinds of ring in place and about 17 mW from the unit and bank
gates. Release 2.0 keeps only the old rings in place (``021-trials.rst``),
whose registers and leaf buffers took about 25 mW in run 019. The lanes
came out 23.0 mW lower, and most of the clock network's 8.2 mW saving is
the old rings' leaves and branches, which now switch with their gates.
The lanes' read multiplexers and ``read_select_q`` take back less than the
plan allowed, because no read is registered. The units outside the lanes
saved 14.5 mW against the budget's 16.5 to 20.9 mW, because the port
registers stay ungated, and the control, check store and rotators keep
banks that load in most cycles (the rotators' wrap registers, the check
store's sign units). The remaining ideal saving of word gates, by the same
estimate, is 3.4 mW (``023-power/gating_estimate.rst``), and the new and
minimum rings would save about 13.8 and 11 mW if the core had room for
them.

The monitor is checked as in run 019: each word's load share must lie
between the toggle share of its busiest bit and that of all its bits in the
sign-off's gate-level run, within 10% (``023-power/load_check.rst``). One
element of 2,242 lies outside: the SPI target's ``write_toggle`` loads in
1.78% of its ``spi_sclk`` cycles by the RTL count and toggles in 1.59% in
the gate-level run. Run 019 flagged one other element. Its cause is not
analysed. It is one bit of the SPI target, whose power is negligible.
