Netlist checks
==============

Four short scripts check what the sign-off command does not measure on the
gate netlist and the layout of ``chepstow``: the scan chains shift, the control
outputs are known after a reset from an unknown state, MBIST runs and reports
faults on the netlist, and the shift mode IR drop stays within its limit. Each
script prints its progress and a final line that ends in ``PASS`` or
``FAIL``, and exits non-zero when the check fails or an input is missing.

The netlists run on the kit's cell, pad and SRAM models, with the SRAM models
in their functional form and without timing. The simulator command lines are
in ``tools/netlist.mk``, which hands them to the scripts.

Running the checks
------------------

You run each check from the repository root through its make target. Work
files go to ``build/netlist`` (``NETLIST_BUILD``).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Inputs (make variable)
     - Runtime
   * - ``make scan-sim``
     - ``scripts/scan_shift_sim.py``
     - stitched netlist (``SCAN_NETLIST``) and chain list (``SCAN_CHAINS``)
     - seconds
   * - ``make reset-sim``
     - ``scripts/reset_4state.py``
     - the RTL and each netlist in ``RESET_NETLISTS``
     - seconds
   * - ``make mbist-sim``
     - ``scripts/mbist_netlist_sim.py``
     - netlist (``MBIST_NETLIST``)
     - seconds
   * - ``make shift-ir``
     - ``scripts/shift_ir_drop.py`` and ``scripts/shift_ir_drop.tcl``
     - layout DEF (``IR_DEF``) with its netlist and chain list
     - 3 to 6 minutes
   * - ``make netlist-checks``
     - all four
     - as above
     - under 10 minutes

The layout inputs default to the placed design
(``build/layout/detail_place.def`` and ``.v``). Once the routed design
exists, you run the checks on it with ``LAYOUT_STAGE=final``. The reset and
MBIST checks take the synthesized netlist ``build/synth/chepstow.v`` by
default, and you can name a layout netlist instead, for example
``make mbist-sim MBIST_NETLIST=build/layout/final.v``.

Scan shift
----------

The testbench sets ``test_mode`` and holds ``rst_n`` low for four tester
cycles, then raises scan enable (the ``sym_valid`` pin). ``core_clk`` runs at
10 ns, so the stagger counter opens the four group clocks in turn and a shift
cycle lasts 40 ns. In each shift cycle the testbench samples ``ts_data[7:0]``
and then puts a new random bit on each scan input (``sym_i[5:0]`` and
``sym_q[1:0]``), on the falling edge before the group 0 clock.

For each chain the testbench finds the number of shift cycles after which
the output repeats the input, over at least 128 compared bits. The chain
passes when that number equals its length in the chain list. The script
prints each chain's length and result.

A chain stitched in rising group order moves a bit through two segments in
one shift cycle at every rising hand-off, so it comes out early. A cut chain
never repeats its input. You can see both failures on scratch copies of the
netlist. The first command restitches chain 2 with its groups in rising
order, and the second ties the scan input of the flop in the middle of
chain 6 to 0:

.. code-block:: sh

   make scan-sim SCAN_OPTIONS='--rising-order 2'
   make scan-sim SCAN_OPTIONS='--break-chain 6'

The check does not cover capture, the timing of the hand-offs (the models
have no delays), or flops that no chain contains. The layout's own check of
the chains covers the list itself.

Reset from an unknown state
---------------------------

Every register and net starts unknown. The testbench runs ``core_clk`` at
8.696 ns and ``sym_clk`` at 33.069 ns from the start, holds ``rst_n`` low for
the chip reset's minimum length of 100 ns, and releases it. It then samples
the control outputs on each falling ``core_clk`` edge for 400 cycles, and
fails if any of them is unknown or floating in any sampled cycle.

.. list-table::
   :header-rows: 1

   * - Output
     - Observed at
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``
     - pins
   * - ``sram_dq`` output enable
     - ``c2p_en`` of each of the 16 data pads
   * - ``ts_valid``, ``ts_sync``
     - pins
   * - ``spi_miso``
     - pin
   * - ``sram_clk``, ``ts_clk``
     - pins

``test_mode`` and the symbol inputs are low, ``spi_cs_n`` is high and the
SPI clock is idle. ``sram_dq`` is pulled low, because no memory model drives
it. The same testbench runs on the RTL and on each netlist.

To see the check fail, you tie off the reset of chosen flops in a scratch
copy of each netlist. With the clock divider's counter, ``sram_clk``,
``ts_clk`` and ``sram_oe_n`` stay unknown from the third cycle after the
release:

.. code-block:: sh

   make reset-sim RESET_OPTIONS="--drop-reset 'u_core\.u_clk_rst\.divide_count_q.*'"

The check covers the chip reset alone. The datapath and symbol-input resets,
random start states and data outputs are left to the chip testbench.

MBIST on the netlist
--------------------

The testbench resets the chip for 200 ns and then drives the SPI target at
10 MHz as the Chepstow-FEC interface describes in its SPI target section. It
writes 0x01 to ``MBIST_CTRL`` (0x20), polls ``MBIST_STATUS`` (0x21) every
10 us until busy is clear and done is set, and reads ``MBIST_FAIL`` (0x22 and
0x23). A good netlist must report done, a clear fail bit and no macro fail
bit. A run takes about 106 us of simulated time, and the check fails if
MBIST is not done after 1 ms.

With ``--corrupt MACRO`` the script copies the model of that macro's type
under a new name, holds bit 0 of its read data at 1, and gives only that
instance the new type in a scratch copy of the netlist. The check then
expects exactly that macro's fail bit, in the MBIST numbering of the
Chepstow-FEC specification (Memories section), and the fail bit of
``MBIST_STATUS``. For example:

.. code-block:: sh

   make mbist-sim MBIST_OPTIONS='--corrupt u_dec_mem'

A stuck bit is the only fault model. Faults that need a particular address
order, coupling between cells and the SRAM timing are not exercised, and the
external SRAM is not tested by MBIST.

Shift IR drop
-------------

The script first runs the scan shift simulation and records a VCD of the
last 400 shift cycles, when every chain holds random data. The layout is
then read into OpenROAD with the typical corner (1.2 V, 25 C), the wire
loads are estimated from placement, and the VCD gives the activity of each
cell pin. The pads carry no current in the analysis, as at sign-off.

Each rail is fed at its own supply pads. The core ring reaches the pad ring
through straps, and a strap that ends within 100 um of a supply pad is taken
as a feed point of that pad. The resistance of the pad ring's own rail is
not modeled. The script solves VDD and VSS, takes the worst drop of any cell
terminal, and multiplies it by 1.25. Because the grid is linear, this equals
the drop at 1.25 times the simulated shift power. The check fails above
24 mV (2% of 1.2 V) on either rail. It also fails when a supply pad feeds no
strap of its rail, and when the VCD gives the activity of fewer than 90% of
the cell pins, which happens when the netlist and the layout do not match.

Results
-------

These results come from the inputs that existed when the checks were
written: the synthesized netlist with 13,852 flops and the 14 macros, and a
run of the layout stages through detailed placement on a netlist of the same
size, with 13,850 scan flops in eight chains of 1,730 to 1,733.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Scan shift
     - placed layout
     - Pass, each chain's output follows its input after exactly its length
   * - Scan shift, chain 2 in rising order
     - scratch copy
     - Fail, as it must (1,727 shift cycles for 1,730 flops)
   * - Scan shift, chain 6 cut
     - scratch copy
     - Fail, as it must (the pattern never comes out)
   * - Reset from unknown state
     - RTL, synthesized and placed netlists
     - Pass, all control outputs known in 400 cycles
   * - Reset, divider counter without reset
     - scratch copy
     - Fail, as it must
   * - MBIST
     - synthesized and placed netlists
     - Pass, done with no fail bit
   * - MBIST, stuck bit in ``u_dec_mem`` or ``u_llr_mem1``
     - scratch copy
     - Pass, the fault is reported on bit 13 or 12 alone
   * - MBIST, stuck bit in a decoder macro (``u_post_mem1``)
     - scratch copy
     - Fail: no fail bit is set, because the decoder's macro wrappers are
       reset by the datapath reset, which MBIST holds during its run
   * - Shift IR drop
     - placed layout, 36.3 mW without pads
     - Fail: VDD 8.2 mV and VSS 18.4 mV at 1.25 times the activity, within
       24 mV, but the north and south supply pads feed no strap
   * - Scan shift, reset, MBIST
     - routed layout of run 008 (``final.v``, chains of 1,770 to 1,775)
     - Pass
   * - Shift IR drop
     - routed layout of run 003, 46.0 mW without pads
     - Fail: VDD 4.25 mV and VSS 3.77 mV, but the north and south supply
       pads feed no strap
   * - Shift IR drop
     - routed layout of run 008, 46.0 mW without pads
     - Pass: VDD 2.75 mV and VSS 2.31 mV at 1.25 times the activity, and
       every supply pad reaches the grid

The first IR figures came from a placed design without a clock tree, where
each group clock gate drives its whole group; the routed figures replace
them. Run 008 is the sign-off run of ``runs/008-signoff.rst``, made by
``make signoff`` from a clean checkout.

Equivalence
-----------

The equivalence check compares a gate netlist of ``chepstow`` with the RTL
at the chosen ``POST_WIDTH``. The RTL is read as a flat reference of word
cells, and the checker looks for a relation between the registers of the two
designs that holds after eight cycles of ``rst_n`` low and is kept by every
clock cycle (``core_clk``, ``sym_clk`` and ``spi_sclk``). The macros are
compared at their pins. Only exit code 0 is a pass, and a run that is
undecided fails. The commands are in ``tools/tools.mk``, and the tool notes
and log excerpts in ``tools/``.

Both designs read the pads from ``tools/pad_boxes.v``. The input and output
pads are buffers, so a held input such as ``test_mode`` reaches the core.
The ``sram_dq`` pads are boxes whose ``c2p`` and ``c2p_en`` pins are
compared and whose ``p2c`` pins are free inputs, and ``sram_dq`` is made an
output in copies of the RTL top and of the netlist, because a reference
cannot show a cell that drives an inout port. The supply pads are taken out
of the netlist copy. The pads' own function is left to LVS.

Synthesis writes no stage netlists for the chip itself, because its
bidirectional pads drive an inout port. A twin of the chip, in which
``sram_dq`` is an output and the bidirectional pads are boxes, is therefore
synthesized with the same script into ``build/synth/twin``. Its stages and
register record guide the search. Nothing in them is believed, so the small
differences between the twin and the real netlist cannot make a false pass.

Running the check
~~~~~~~~~~~~~~~~~

You run the check from the repository root. Its work folder is
``build/equivalence``, which the target resolves to the real folder behind the
``build`` link.

.. code-block:: sh

   make equivalence
   make equivalence EQ_NETLIST=build/layout-r2/detail_place.v EQ_CONSTANTS='{test_mode: 0}'

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``EQ_NETLIST``
     - ``build/synth/chepstow.v``
     - the netlist under test
   * - ``EQ_CONSTANTS``
     - ``{}``
     - inputs held during the proof
   * - ``EQ_BUDGET``
     - 900
     - wall-clock budget of the proof in seconds
   * - ``EQ_THREADS``
     - 6
     - threads of the proof

A netlist with scan stitched must be checked with ``test_mode`` held at 0.
Scan enable is then 0, the scan multiplexers pass their functional inputs,
and the ``ts_data`` multiplexers select the stream data, so the scan paths
are not covered. With three clocks the glitch and crossing rules are off,
which leaves crossings to the sign-off crossing check.

Equivalence results
~~~~~~~~~~~~~~~~~~~

No proof of the whole chip has finished. Every run below is on the
synthesized netlist at ``POST_WIDTH`` 7 with six threads unless the row
says otherwise, and each ended
undecided, so each is a failure. The placed netlist has not been run with
these settings.

.. list-table::
   :header-rows: 1

   * - Setting
     - Verdict
     - Wall time
   * - Registers paired by name, complement allowed
     - Refused, because the SPI clock passes a clock multiplexer
     - 1 s
   * - Hints from the twin, RTL x taken as free
     - Undecided, 3,750 points open
     - 810 s
   * - As above, RTL x as any value, unreset registers chosen after reset
     - Undecided
     - 754 s
   * - ``make equivalence`` as committed (mode replace, hints from the twin,
       RTL x as any value), three threads and a budget of 5,400 s, beside
       run 015
     - Undecided, ended by the checker: no relation between the registers
       was found; 26 data points of about 4,700 gates not decided
     - 1,521 s

The open points lie in the decoder control. The data of
``u_ldpc.u_ctrl.rom_read_column_q`` (about 4,700 gates over 29 inputs and
registers, through the schedule ROM) is not decided, and
``u_ldpc.u_ctrl.iterations_q``, which resets to 1, has no partner. Registers
cannot be paired one to one, because the cell library has no plain flop
with a set pin, so the 44 registers that reset to 1 store their complement.
