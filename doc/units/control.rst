Clocks, resets, registers and test
----------------------------------

``clk_rst`` makes every clock and reset of the core from the ``core_clk``,
``sym_clk``, ``spi_sclk`` and ``rst_n`` pins. ``spi_regs`` holds the SPI target
and the register file, and ``mbist`` runs March C- on the 14 macros. The chip
top ``chepstow`` holds the pad ring and one instance ``u_core`` of
``chepstow_core``, which connects the units.

Clock gates and muxes
~~~~~~~~~~~~~~~~~~~~~

Every clock in the core leaves ``clk_rst`` through a kit cell behind a wrapper.
A clock gate (``clock_gate``) is an ``sg13g2_lgcp_1``, and a clock mux
(``clock_mux``) is an ``sg13g2_mux2_1``. Each wrapper names its cell
``u_cell``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Output
     - Open when
     - Drives
   * - ``u_group_gate0``
     - ``group_clk[0]``
     - not shifting, or stagger phase 0
     - ``ldpc`` control, rotators and memory registers, lanes 0 and 1
   * - ``u_group_gate1``
     - ``group_clk[1]``
     - not shifting, or stagger phase 1
     - lanes 2 to 5, ``tdi``, ``xsram_if``, ``sym_in`` read side, the dividers
   * - ``u_group_gate2``
     - ``group_clk[2]``
     - not shifting, or stagger phase 2
     - lanes 6 to 10, ``demap``, ``llr_ring``, ``dec_buf``, ``bch``, ``ts_out``
   * - ``u_group_gate3``
     - ``group_clk[3]``
     - not shifting, or stagger phase 3
     - lanes 11 to 15, ``spi_regs``, ``mbist``, the reset synchronizers
   * - ``u_mem_gate``
     - ``mem_clk``
     - not shifting
     - functional clock pins of every macro
   * - ``u_bist_gate``
     - ``bist_clk``
     - ``mbist`` asks for it and not shifting
     - BIST clock pins of every macro
   * - ``u_sym_clk_mux``
     - ``sym_clk`` of the core
     - selects ``group_clk[3]`` when ``test_mode`` is high
     - ``sym_in`` write side, its reset synchronizer
   * - ``u_spi_clk_mux``
     - ``spi_clk``
     - selects ``group_clk[3]`` when ``test_mode`` is high
     - SPI shift logic

Shifting means that scan enable is high, and scan enable is ``test_mode`` AND
the ``sym_valid`` pin. The stagger counter (``stagger_phase_q``, two bits) runs
on the ungated ``core_clk``. It is held at 0 while scan enable is low and
counts up by one each cycle while it is high, so gate g passes the edge that
closes the cycle in which the counter equals g. With ``core_clk`` at 10 ns the
group clocks then rise 10, 20, 30 and 40 ns after scan enable is sampled, each
at 25 MHz. The counter is the only flop that is not a scan flop. In capture
mode all four gates are open.

Forwarded clocks
~~~~~~~~~~~~~~~~

A three-bit divider on ``group_clk[1]`` makes both forwarded clocks from flops,
with phase enables for the units that launch data against them.

.. list-table::
   :header-rows: 1

   * - Output
     - Period
     - Phase enable
     - Enable is high in the core cycle
   * - ``sram_clk``
     - 2 core cycles
     - ``sram_phase``
     - whose closing edge raises ``sram_clk`` (divider bit 0 set)
   * - ``ts_clk``
     - 8 core cycles
     - ``ts_phase``
     - whose closing edge raises ``ts_clk`` (divider at 7)
   * - ``ts_clk``
     - 8 core cycles
     - ``ts_launch``
     - after that one, whose closing edge lowers ``sram_clk`` (divider at 0)

``ts_clk`` is high for divider values 0 to 3, so it rises together with
``sram_clk``. ``ts_out`` loads the stream pins on ``ts_launch``, one core
edge after the edge that raises ``ts_clk``, where no SRAM pin changes.
Release 1.0 had no ``ts_launch`` output and loaded them on ``ts_phase``.
The divider is cleared by the chip reset alone, so both clocks stop low
while ``rst_n`` is low and keep running through a datapath reset.

Resets and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~

A reset synchronizer (``reset_sync``) asserts its output at once and releases
it after the second rising edge of its clock. With ``test_mode`` high it
passes ``rst_n`` straight through, so the tester controls every asynchronous
reset from the pin. The register and MBIST requests are first registered on
``group_clk[3]`` (``dp_hold_q``, ``sym_hold_q``) and are masked in test mode,
because a scan flop must not reset other flops while it shifts.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Instance
     - Clock
     - Used by
   * - ``core_rst_n``
     - ``rst_n``
     - ``u_core_rst_sync``
     - ``group_clk[3]``
     - ``spi_regs`` core side, ``mbist``, request flops, dividers
   * - ``dp_rst_n``
     - ``rst_n``, ``CTRL.dp_reset``, MBIST
     - ``u_dp_rst_sync``
     - ``group_clk[3]``
     - ``tdi``, ``xsram_if``, ``demap``, ``llr_ring``, ``ldpc``, ``dec_buf``,
       ``bch``, ``ts_out``, and ``sym_in`` (to discard symbols)
   * - ``sym_core_rst_n``
     - ``rst_n``, ``CTRL.sym_reset``, MBIST
     - ``u_sym_core_rst_sync``
     - ``group_clk[3]``
     - ``sym_in`` read side
   * - ``sym_rst_n``
     - ``rst_n``, ``CTRL.sym_reset``, MBIST
     - ``u_sym_rst_sync``
     - ``sym_clk``
     - ``sym_in`` write side
   * - ``spi_clear_n``
     - ``rst_n``, or ``spi_cs_n`` high (``rst_n`` alone in test mode)
     - none
     - none
     - SPI shift logic

A register request reaches its reset one cycle after the register changes,
through the request flop. When a write clears ``CTRL.sym_reset``,
``sym_hold_q`` falls in the fourth core cycle after the ``spi_sclk`` edge
that samples the last bit of the write, and the write side of the symbol
FIFO leaves reset at the second rising ``sym_clk`` edge after that. This
takes at most 4 of the 8 ``sym_clk`` edges that the interface description
allows, and ``sym_in`` has the rest for its own handshake. The SPI clock
runs only during transfers, so the SPI shift logic cannot have a
synchronizer. It is cleared while ``spi_cs_n`` is high and released when
``spi_cs_n`` falls while ``spi_sclk`` is low, so the first bit of every
transfer counts. The request toggles and their data registers in the SPI
domain are reset by ``rst_n`` alone, because a toggle that returned to 0
with ``spi_cs_n`` would look like a new request.

SPI target
~~~~~~~~~~

``spi_target`` runs on ``spi_clk`` and keeps a bit counter, a shift register, the
command and the address. At the eighth bit of the first byte it takes the read
bit and the address. After that, each complete byte steps the address by one
(from 0x7F to 0x00). On a write, each byte is handed to the register file with
its address. On a read, the register word is loaded into the MISO shift
register at the last rising edge of the byte before it, so its first bit leaves
one edge ahead, and the word after it is requested at the same edge. The word
for the first data byte is requested at the end of the command byte, which is
why the dummy byte reads 0.

Requests cross into ``core_clk`` as toggles through a ``sync_bits`` of two
stages, one toggle for writes and one for reads. The address and data beside a
toggle change only with the toggle and then stay still for a whole byte (800 ns
at 10 MHz), so the core uses them without synchronizers. The register file
samples the read word into ``read_data_q``, which the SPI side loads one byte
later. A write takes effect, and a read word is sampled, at the third rising
``core_clk`` edge after the ``spi_sclk`` edge that flips the toggle, as the
interface description states.

Register file
~~~~~~~~~~~~~

The register file runs on ``group_clk[3]`` with ``core_rst_n``. Its contents
are those of the interface description. The points below settle what that
table leaves to the design.

* ``MODE`` bits 4:0 read back as written, codes 3 included. Towards the
  units, constellation code 3 and rate code 3 are sent as 64QAM and rate 0.8.
  ``ITER`` is sent as written, and the decoder treats 0 as 1.
* Each 16-bit register pair (0x10 to 0x1F) has its own high-byte latch. The
  latch is loaded when the low byte is sampled, which happens during the SPI
  byte before the one that carries it. A burst that ends after a high byte
  therefore also samples the next low byte, with no effect but on that pair's
  latch. ``CTRL.clear`` does not change the latches.
* ``CTRL.clear`` also zeroes ``BLOCK_CYCLES`` and ``BLOCK_CYCLES_MAX``. A block
  that is decoded in the clear cycle is lost from both, like a counter
  increment.
* ``STATUS.frame_lock`` is cleared while the datapath is in reset, not by
  ``CTRL.clear``. ``STATUS.dp_in_reset`` shows ``dp_rst_n``, so it is also high
  during MBIST.
* ``MBIST_CTRL.start`` gives a one-cycle ``mbist_start``, which ``mbist``
  ignores while it runs.

MBIST
~~~~~

``mbist`` drives one ``mbist_bus_t`` from registers to all 14 macro wrappers,
which compare read data against the background themselves and pulse
``bist_fail`` 3 cycles after each read command whose data differs. The
controller collects the pulses in one sticky bit per macro, cleared when a run
starts.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - What happens
   * - Enter
     - 9
     - ``hold`` is high, so the datapath and symbol-input resets are asserted
       and every functional macro enable falls to 0
   * - Enable
     - 3
     - ``BIST_EN`` rises with ``BIST_MEN`` low
   * - Clock on
     - 3
     - The BIST clock gate opens
   * - March
     - 10,240
     - March C- over addresses 0 to 511, first on port A, then on port B
   * - Drain
     - 9
     - ``BIST_MEN`` is low while the last compares return
   * - Clock off
     - 3
     - The BIST clock gate closes
   * - Disable
     - 3
     - ``BIST_EN`` falls, then ``hold`` is released and ``done`` is set

The march runs one operation a cycle: up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0 and down r0, which is 10 operations an address and 5,120 a pass.
Single-port macros run both passes. The 256-word macros skip addresses 256 to
511 in their wrappers. A run from the start pulse to ``done`` takes 10,270
cycles of ``group_clk[3]``. The mode's case analysis belongs on the ``en`` bit
of the controller's bus register (``u_core/u_mbist/bist``).

Note that each wrapper's compare flops are reset by the ``rst_n`` that its unit
gives it. They must be on ``core_rst_n``, not ``dp_rst_n``, or the datapath
reset that MBIST holds keeps them cleared and every run passes.

Pads
~~~~

``chepstow`` holds 75 signal pads and 13 supply pads. A signal pad is named
``u_pad_<port>`` or ``u_pad_<port>_<bit>``.

.. list-table::
   :header-rows: 1

   * - Pads
     - Cell
   * - ``core_clk``, ``rst_n``, ``sym_*``, ``spi_sclk``, ``spi_cs_n``,
       ``spi_mosi``, ``test_mode``
     - ``sg13g2_IOPadIn``
   * - ``sram_addr``, ``sram_clk``, ``sram_ce_n``, ``sram_we_n``,
       ``sram_oe_n``, ``ts_*``, ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
   * - ``sram_dq``, enabled by ``sram_dq_en`` of ``xsram_if``
     - ``sg13g2_IOPadInOut16mA``
   * - ``u_pad_vdd_west``, ``u_pad_vdd_north``, ``u_pad_vdd_east``,
       ``u_pad_vdd_south``
     - ``sg13g2_IOPadVdd``
   * - ``u_pad_vss_west``, ``u_pad_vss_north``, ``u_pad_vss_east``,
       ``u_pad_vss_south``
     - ``sg13g2_IOPadVss``
   * - ``u_pad_iovdd_north``, ``u_pad_iovdd_east``
     - ``sg13g2_IOPadIOVdd``
   * - ``u_pad_iovss_north``, ``u_pad_iovss_east``, ``u_pad_iovss_south``
     - ``sg13g2_IOPadIOVss``

The outputs use the 16 mA cells to lower the current that switches on one
edge. One of the three IOVDD pads of the plan is an IOVSS pad for the same
reason. Supply pads carry ``(* keep *)``. The supply pins of every pad cell
(``iovdd``, ``iovss``, ``vdd``, ``vss``) are left open in the RTL and are tied
to their nets by the layout flow.

The 16 ``sram_dq`` pads take their enable from ``sram_dq_en`` of
``xsram_if``, which is the drive register gated with ``test_mode`` low, so
the chip never drives ``sram_dq`` in scan capture or shift and the tester
owns those pins. In release 1.0 the enable came from the drive register
alone, a group 1 scan flop, which in shift drove the pads whenever a 1
passed through it.

With ``test_mode`` high, ``ts_data[i]`` carries ``scan_out[i]``. The selection is
made by kit cells ``u_core/g_scan_out[i].u_mux``, whose ``A1`` input is tied
to 0 in the RTL. The layout flow replaces that tie with the last flop of chain
i. Synthesis must keep these muxes, or it folds the tie into the stream
outputs. Chain i starts at the ``p2c`` net of ``u_pad_sym_i_<i>`` for i up to 5
and of ``u_pad_sym_q_<i-6>`` for 6 and 7, which also reach ``chepstow_core`` as
``scan_in``.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``spi_clk``
     - ``core_clk``
     - ``write_toggle``, ``read_toggle``
     - two-stage synchronizer (``u_spi_regs/u_toggle_sync``)
   * - ``spi_clk``
     - ``core_clk``
     - ``write_address``, ``write_data``, ``read_address``
     - held still for a byte, qualified by the synchronized toggle
   * - ``core_clk``
     - ``spi_clk``
     - ``read_data_q``
     - held still for a byte after the read toggle that asked for it
   * - ``core_clk``
     - ``sym_clk``
     - ``sym_hold_q``
     - reset synchronizer (``u_sym_rst_sync``)
   * - pins
     - ``core_clk``
     - ``rst_n``, ``spi_cs_n``
     - reset synchronizers, and the asynchronous SPI clear

Simulating with kit cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's cell models use primitives that Verilator does not take, and its pad
models give the input pads an ``inout`` pad pin that Verilator refuses to
connect to a top input. ``tests/models/`` therefore holds small models of the
clock gate, the mux and the pad cells used here, with the pin directions of
the kit's Liberty. ``tests/models.f`` lists them with the kit's own SRAM models
and ``+define+FUNCTIONAL``. Add it to a Verilator run with
``-f tests/models.f`` and ``--timescale 1ns/1ps`` from the repository root.

Unit tests
~~~~~~~~~~

Run ``tests/control/run.sh`` from the repository root. It builds each testbench
with Verilator in ``/var/cache/chepstow/control/tests`` (set ``BUILD_DIR`` to
change it, and ``RTL_DIR`` to test another copy of the RTL) and prints each run
as it goes.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``clk_rst_tb``
     - Clocks stopped and resets asserted while ``rst_n`` is low, release after
       two edges, every gate open in functional mode, the BIST gate only on
       request, ``sram_clk`` and ``ts_clk`` periods and their phase enables, a
       datapath reset request, capture mode with the reset bypass and the
       test clock muxes, and shift with the groups rising in order 10 ns apart
   * - ``spi_tb``, four start phases
     - First transfer as ``rst_n`` rises, reset values, read-only and unlisted
       addresses, bursts with address wrap, spare ``MODE`` codes, write latency
       in core cycles, a dropped partial byte, counters with latch and
       saturation, block cycles, sticky bits, ``CTRL.clear`` with an event in
       its cycle, MBIST registers. ``spi_miso`` is checked to change only just
       after rising edges, to be 0 in the dummy byte and while ``spi_cs_n`` is
       high
   * - ``mbist_tb``
     - A run on the 14 wrappers with the kit models passes in 10,270 cycles, a
       start while busy is ignored, and the resets are held throughout
   * - ``mbist_tb`` with a stuck bit
     - A data bit forced in macro 0, 6, 10 or 13 fails that macro alone
   * - ``mbist_tb`` on a corrupted model
     - A copy of the single-port model that aliases addresses fails macros 8
       to 13

``clk_rst_tb`` does not check ``ts_launch``. The chip testbench checks it at
the pins, where the stream outputs must change one ``core_clk`` period after
each rising edge of ``ts_clk`` (Verification, Checks in every run).
