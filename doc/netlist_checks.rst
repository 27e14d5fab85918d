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
   * - ``make scan-shift``, ``make scan-shift-gates-closed``
     - ``scripts/scan_shift_sim.py``
     - ``final.v`` and ``chains.txt`` of the current layout
     - as ``make scan-sim``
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

``make signoff`` runs every check on the current release's layout in
``build/layout`` beside the sign-off command (``make signoff-checks``).
These are the scan shift on ``final.v`` (``make scan-shift``) and the same
shift with the gates closed (``make scan-shift-gates-closed``), the reset
check on the synthesized netlist and ``final.v``, MBIST on ``final.v`` and
the shift IR drop of the routed layout. With them run the back-end,
equivalence, contention (``make contention``), dead time
(``make dead-time``), bounce (``make ssn`` and ``make ssn-unlisted``),
floorplan, fill, antenna and hand-off checks. Every check runs to its end
whatever the others give, and the summary names each one that passed, failed
as listed, or failed.

Five of these checks are also declared to the sign-off command as faults of
``signoff/chepstow.toml``. The command plants each fault in a copy of the
project and its build, where the check runs on the built files as they
stand, and the check must fail there with its own message:

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Check, message
   * - ``early_pad_enable``
     - ``tests/faults/early_pad_enable.patch`` turns the pad enable on at
       the turnaround edge in ``rtl/xsram_if.sv``
     - ``make contention``, ``contention on sram_dq``
   * - ``dead_time_no_gap``
     - ``tests/faults/dead_time_no_gap.patch`` gives the check release
       1.0's bus cycle, without the gap cycle
     - ``make dead-time-run``, ``dead_time: FAIL``
   * - ``ssn_write_address``
     - the write address in the write start class
       (``tests/faults/ssn_write_address.patch``)
     - ``make ssn-unlisted``, ``over 0.4 V``
   * - ``test_mode_drive``
     - ``tests/faults/test_mode_drive.py`` rewires the 16 ``sram_dq`` pad
       enables of ``build/layout/final.v`` to the enable register
       ``u_xsram_if.sram_dq_oe``, as release 1.0 had them
     - ``make scan-shift``, ``sram_dq: driven by the chip``
   * - ``handoff_single_rc``
     - typical parasitics at the slow and fast corners, with a new manifest
     - ``make handoff-check``, ``check_handoff: FAILED``

``make ssn-unlisted`` is the bounce estimate without the datapath reset
and scan capture classes, which stand in ``signoff/pending``, because a
fault must turn a passing check into a failing one.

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

Every chain through gated registers must shift through the gates' test
enable alone. The script therefore ties the enable (``GATE``) of every
functional clock gate (``sg13g2_slgcp_1``) to 0 in its copy of the netlist,
``held_netlist.v``, and prints how many gates it held. Only ``scan_en`` on
the test enable (``SCE``) can then open them, so a pass does not depend on
what the units' enable logic does during shift.

The testbench also looks at ``sram_dq`` at every falling ``core_clk`` edge
while ``test_mode`` is high, and fails when any of the 16 pads drives it,
because the tester owns those pins in capture and shift. It prints
``sram_dq: released on every tester cycle in test mode: PASS``, or the
number of tester cycles on which the chip drove the bus. Release 1.0's
netlist drove ``sram_dq`` on 4,279 tester cycles, since its pad enable was
a scan flop that shifted random data, and release 1.1's on none (Design
review, row 17). The fault ``test_mode_drive`` puts release 1.0's pad
enables back into the final netlist, and the check must then fail.

A chain stitched in rising group order moves a bit through two segments in
one shift cycle at every rising hand-off, so it comes out early. A cut chain
never repeats its input. You can see both failures on scratch copies of the
netlist. The first command restitches chain 2 with its groups in rising
order, and the second ties the scan input of the flop in the middle of
chain 6 to 0:

.. code-block:: sh

   make scan-sim SCAN_OPTIONS='--rising-order 2'
   make scan-sim SCAN_OPTIONS='--break-chain 6'

With ``--gates-closed`` the script ties the gates' test enables low as well,
and the chains through gated registers must then break.
``make scan-shift-gates-closed`` runs this on the final netlist, with its
work in ``build/netlist/gates_closed``, and passes only when the simulation
fails with ``pattern never comes out: FAIL``. It shows that the check sees a
gate that shift does not open.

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

I/O bounce
----------

``scripts/ssn_estimate.py`` estimates the bounce of the I/O ground and
supply when the outputs switch into their 10 pF loads. Each output ramps
its drive current (the kit's documented sink and source current at the
corner) over its edge from the pad's Liberty tables, and the bond wires of
the rail's pads (2 nH each) carry the sum. The limit is 0.4 V, the noise
margin of 3.3 V LVCMOS.

Without switching times every output is taken on one edge. With
``--times`` the script reads each output's earliest and latest change at
the fast corner from ``output_times.txt``, which ``scripts/output_times.tcl``
writes from the final layout in a session that holds the fast corner alone,
in ns from the forwarded clock's rising edge at its pad. An output then adds
its ramp only from its earliest change to its latest change plus its edge,
and the figure is the highest sum over time. ``spi_miso``, which is
asynchronous, is counted at every time.

With ``--classes`` the script sums each class of core edge alone, with its
own outputs and their switching windows in each mode from
``scripts/edge_times.tcl``. The classes are listed in
``scripts/ssn_classes.toml`` as the chip testbench checks them
(Verification, Edge classes). ``make ssn`` runs it this way on the final
layout, as part of ``make signoff``.

The timed estimate was seen to tell the two cases apart on two layouts of
``tests/cases/ssn_times``. On ``no_offsets.txt`` (trial layout 016a, every
SRAM and stream output within 1.7 ns) it gives 0.51 V on IOVSS and 0.77 V
on IOVDD and fails. On ``two_groups.txt`` (trial layout 016b, half of the
SRAM outputs delayed by 2.6 ns and the stream outputs by 7 ns) it gives
0.22 V and 0.35 V and passes, although that layout misses the SRAM output
budget at the slow corner and was not kept.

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
   * - Scan shift, 406 functional gates with their enables held at 0
     - first layout of release 2.0's RTL (``final.v``)
     - Pass, all 8 chains
   * - Scan shift, the gates' test enables also held low
     - the same layout, scratch copy
     - Fail, as it must (chain 0 never brings its pattern out)

The first IR figures came from a placed design without a clock tree, where
each group clock gate drives its whole group; the routed figures replace
them. Run 008 is the sign-off run of ``runs/008-signoff.rst``, made by
``make signoff`` from a clean checkout. The results of release 2.2's final
netlist and layout come from run 026 and are given in the hand-over
results.

Equivalence
-----------

The equivalence check proves a gate netlist of ``chepstow`` equal to the RTL
at the chosen ``POST_WIDTH``. In CI the netlist is the placed one, with scan
stitched. The chip is proved in two units, so that the larger one is guided
by the stage netlists of synthesis. Synthesis writes none for the chip,
because its bidirectional pads drive an inout port, and every earlier proof
of the whole chip ended undecided. The core has no inout port, so a
synthesis of ``chepstow_core`` alone gives the stages for the core unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Netlist part
     - Reference
     - Guided by
     - Inputs held
   * - Core
     - every cell but the pads, the top's own cells and the buffers that
       feed only those
     - ``chepstow_core``, without the ports ``scan_out`` and ``scan_en``
     - the stages of the core synthesis (``build/synth/core``)
     - ``EQ_CONSTANTS``
   * - Pad ring
     - the pads, the logic of the top itself and the buffers in front of
       them, with the core as a box
     - the RTL top, with the core and the bidirectional pads as boxes
     - nothing
     - none

Each unit is run from eight cycles of ``rst_n`` low. The checker then looks
for a relation between the registers that every clock (``core_clk``,
``sym_clk`` and ``spi_sclk``) keeps, and compares the macros and boxes at
their pins. An unknown of the RTL must be matched as it stands, so it is no
longer taken as any value. Only exit code 0 is a pass, and a unit that ends
undecided fails the check.

How the netlist is cut
~~~~~~~~~~~~~~~~~~~~~~

``tools/eq_cut.py`` reads the flat netlist and the RTL top, and writes the
netlist of each unit. A core input is the net of the pad or top cell that
drives it. A core output is found at the register or kept cell that drives
it in the core synthesis, because registers keep their RTL names. The
registers behind ``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` reset to 1
and store the complement, so the script adds an inverter at each of these
core outputs and another at the same box pin in the ring, and the two
cancel. A buffer that feeds both units is copied into both, which changes
the value of no net.

The cut itself is not proved. It places every cell of the netlist in at
least one unit and adds only the inverter pairs, so the two proofs together
cover the chip. The script stops with a ``FAIL`` line when the top reads a
core net that is no core output, when a core port is found at more than one
net, or when a line of the netlist cannot be read.

Running the check
~~~~~~~~~~~~~~~~~

You run the check from the repository root. Its work folder is
``build/equivalence``, with ``core`` and ``ring`` below it, and the target
resolves it to the real folder behind the ``build`` link. The first run
also synthesizes the core into ``build/synth/core``.

.. code-block:: sh

   make equivalence
   make equivalence EQ_NETLIST=build/layout/detail_place.v EQ_CONSTANTS='{test_mode: 0}'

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
     - inputs held in the core unit
   * - ``EQ_CORE_BUDGET``
     - 600
     - wall-clock budget of the core unit in seconds
   * - ``EQ_RING_BUDGET``
     - 120
     - wall-clock budget of the pad ring unit in seconds
   * - ``EQ_THREADS``
     - 6
     - threads of each unit
   * - ``EQ_CUT_OPTIONS``
     - empty
     - changes to a copy of the netlist, to see the check fail

Each unit prints a ``PASS`` or ``FAIL`` line with its exit code and time,
and the target ends with a summary line. Both units run even when the first
fails.

A netlist with scan stitched must be checked with ``test_mode`` held at 0.
Scan enable is then 0, the scan multiplexers pass their functional inputs,
and the ``ts_data`` multiplexers select the stream data, so the scan paths
are not covered. The pad ring unit holds no input, so the logic of the top
is proved for both values of ``test_mode``. With three clocks the glitch and
crossing rules are off, which leaves crossings to the sign-off crossing
check. The pads' own function is left to LVS.

Equivalence results
~~~~~~~~~~~~~~~~~~~

The runs below were made at ``POST_WIDTH`` 7 with six threads, on netlists
of the current RTL. The placed netlist came from the layout stages through
detailed placement, as CI makes it, and its core unit holds 58,603 cells.
In the routed netlist the core unit holds 61,548 cells, and the pad ring
181 buffers and delay cells of its own. CI checks the placed netlist only.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Unit
     - Result
     - Exit code
     - Wall time
   * - synthesized
     - core
     - Pass
     - 0
     - 27 s
   * - synthesized
     - pad ring
     - Pass
     - 0
     - under 1 s
   * - placed, ``test_mode`` held at 0
     - core
     - Pass
     - 0
     - 24 s
   * - placed
     - pad ring
     - Pass
     - 0
     - under 1 s
   * - after the clock tree and repair, ``test_mode`` held at 0
     - core
     - Pass
     - 0
     - 31 s
   * - after the clock tree and repair
     - pad ring
     - Pass
     - 0
     - 1 s
   * - routed (``final.v``), ``test_mode`` held at 0
     - core
     - Pass
     - 0
     - 26 s
   * - routed (``final.v``)
     - pad ring
     - Pass
     - 0
     - under 1 s
   * - placed netlist of run 014, made before the demapper's metric read
       was bounded
     - core
     - Undecided, with the suspected points in the demapper's
       ``slots_q``
     - 2
     - 811 s of a 900 s budget

The whole ``make equivalence`` on the placed netlist, core synthesis
included, took 36 s. With the budgets above, the two units take at most 12
minutes even when neither is decided, and a time-out stops a checker that
overruns its budget by two minutes.

The final netlist
~~~~~~~~~~~~~~~~~

``make signoff`` runs the check on ``build/layout/final.v`` with
``test_mode`` held at 0. Scan enable is then 0 in the core unit, so every
functional clock gate follows its enable, as the gate cell that the RTL
instantiates does, and the gates' test enables are not covered. Neither is
the gating of the ``sram_dq`` pad enable in test mode. The scan shift check
covers both. Release 1.1's check of its ECO netlist stands with its other
scripts at commit ``ec21b10``.

Seeing the check fail
~~~~~~~~~~~~~~~~~~~~~

You can change a copy of the netlist through ``EQ_CUT_OPTIONS``. The first
command turns the scan enable gate, an AND gate placed by the scan
stitching, into an OR gate, so that scan enable follows ``sym_valid`` in
functional mode. The second exchanges the pad wires of ``sram_addr[0]`` and
``sram_addr[1]``.

.. code-block:: sh

   make equivalence EQ_NETLIST=build/layout/detail_place.v EQ_CONSTANTS='{test_mode: 0}' \
     EQ_CUT_OPTIONS='--swap-cell scan_enable_gate=sg13g2_or2_1'
   make equivalence EQ_NETLIST=build/layout/detail_place.v EQ_CONSTANTS='{test_mode: 0}' \
     EQ_CUT_OPTIONS="--swap-nets 'sram_addr[0],sram_addr[1]'"

.. list-table::
   :header-rows: 1

   * - Change
     - Unit that fails
     - Exit code
     - Wall time
   * - scan enable gate made an OR gate
     - core, not equal at a data pin of a decoder SRAM
     - 1
     - 30 s
   * - ``sram_addr[0]`` and ``sram_addr[1]`` exchanged at the pads
     - pad ring, not equal at those two outputs
     - 1
     - under 1 s
   * - one NAND gate of the core made a NOR gate (``_034980_`` of an
       earlier placed netlist)
     - core, undecided when its 900 s budget ran out
     - 2
     - 732 s

In each case the other unit passed and the target failed. A real fault can
end undecided, as the third row shows, and it then fails the check just as
a difference does.
