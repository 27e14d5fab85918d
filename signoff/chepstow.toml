# Chepstow-FEC release 2.2 sign-off
# Release 2.2 is release 2.0 with three faults at the pins mended, laid out
# anew on the same outline, pads and macro columns. The limits are the
# locked ones.
include = "signoff/chepstow.limits.toml"
design = "design.json"

# The chip at full size needs more time than the tools allow by default
patience = 3

[files]
synth = "$synth_dir/chepstow.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

# Where a run finds its netlist and layout; a recorded run passes its own
# folders with -D
[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

# Views with the pad ring
# The kit's default views leave out the I/O cells, so the layout's pads,
# corners and I/O fillers would be unknown cells. These lists are the kit's
# cell views with the I/O library's added, and the bond pad's abstract
# (flow/bondpad_70x77.lef), which the placed layout still holds.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "flow/bondpad_70x77.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# Power at the peak workload
[power]
workload = "test=sustained,verilator+rand+reset+2,verilator+seed+14"

# Releases 2.0 and 2.1 recover at least 32 mW of release 1.1's 227.0 mW (run 019)
[[goal]]
figure = "power_mw"
max = 195

# Modes
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# Corners, with the pads' own Liberty beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAM macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_sram_*/pad", "u_pad_ts_*/pad", "u_pad_spi_miso/pad"]
reason = "The board load of 10 pF lies above the pads' own Liberty limit of 2.1 to 2.6 pF, inside the range of their delay tables, which reach 15 pF."

# Asynchronous inputs and crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "In test mode the reset synchronizers are bypassed, so the tester drives every asynchronous reset from rst_n directly, and its patterns change rst_n only while the clocks are stopped."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clk_rst.stagger_phase_q"]
reason = "The shift-stagger counter is held at 0 by its synchronous clear whenever scan enable is low, so its raw reset releases a flop whose input and output are already 0."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.u_target.*"]
reason = "spi_sclk runs only during transfers, so the SPI target is cleared asynchronously while rst_n is low or spi_cs_n is high, and released as spi_cs_n falls with spi_sclk low, half a clock period before its first edge."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "The chip reset asserts asynchronously and is released through reset_sync in each clock domain."

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "Held by the tester for a whole test and tied low in the application."

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.sym_hold_q"]
reason = "The symbol-input reset request from the register file and MBIST asserts the sym_clk reset synchronizer asynchronously and is released through it."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sym_in.write_gray_q", "u_core.u_sym_in.read_gray_q", "u_core.u_sym_in.read_ready_q", "u_core.u_sym_in.overflow_toggle_q", "u_core.u_spi_regs.u_target.write_toggle", "u_core.u_spi_regs.u_target.read_toggle"]
reason = "The symbol FIFO's Gray write and read pointers, the read side's ready flag, and the toggles that announce a symbol overflow and each SPI write and read pass two-flop synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sym_in.g_storage[*].entry_q"]
to = ["u_core.u_sym_in.out_data_q"]
reason = "A FIFO word, which has a clock gate of its own, is written one sym_clk edge before the Gray write pointer that covers it, and is read only once that pointer has passed its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_target.write_address", "u_core.u_spi_regs.u_target.write_data", "u_core.u_spi_regs.u_target.read_address"]
reason = "The SPI target holds the address and data of a transfer still until its write or read toggle has been synchronized into core_clk, which is when the register file takes them."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.read_data_q"]
to = ["u_core.u_spi_regs.u_target.miso_shift_q"]
reason = "The register file samples the read data in core_clk during the byte before it is sent, and the word then holds still for the eight spi_sclk periods (800 ns) before the target loads it into the MISO shift register."

# Scan
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "Scan flops and chains are added by the layout flow. With test_mode low, scan enable is low and ts_data carries the stream."

# Renamed demap slot registers
# The RTL reader names ten of demap's LLR slot registers after the ring's
# write-data net that they drive (u_core.llr_wr_data[5*slot + bit]), where
# the netlist keeps their own names (u_core.u_demap.slots_q[slot][bit]);
# the rtl comparison of run 008 paired every other slot register but left
# these ten without a partner: llr_wr_data[22] is slots_q[4][2], [57] is
# [11][2], [63] [12][3], [64] [12][4], [84] [16][4], [85] [17][0], [89]
# [17][4], [99] [19][4], [101] [20][1] and [103] [20][3].
[[retimed]]
registers = ["u_core.llr_wr_data[22]", "u_core.llr_wr_data[57]", "u_core.llr_wr_data[63]", "u_core.llr_wr_data[64]", "u_core.llr_wr_data[84]", "u_core.llr_wr_data[85]", "u_core.llr_wr_data[89]", "u_core.llr_wr_data[99]", "u_core.llr_wr_data[101]", "u_core.llr_wr_data[103]"]
reason = "the RTL names these ten demap slot registers after the llr_wr_data net they drive, and the netlist keeps u_demap.slots_q; they are the same registers under two names"

# Faults of the project's own checks
# Each is planted in a copy of the project and its build, and the check
# runs there on the built files as they stand (its make target takes no
# prerequisite), so that a fault in a layout needs no new layout.
[[fault]]
name = "early_pad_enable"
patch = "tests/faults/early_pad_enable.patch"
command = "make --no-print-directory contention"
says = "contention on sram_dq"

[[fault]]
name = "dead_time_no_gap"
patch = "tests/faults/dead_time_no_gap.patch"
command = "make --no-print-directory dead-time-run"
says = "dead_time: FAIL"
needs = ["build/layout/final.odb", "build/synth/chepstow.v"]

[[fault]]
name = "ssn_write_address"
patch = "tests/faults/ssn_write_address.patch"
command = "make --no-print-directory ssn-unlisted"
says = "over 0.4 V"

[[fault]]
name = "test_mode_drive"
build = "python3 tests/faults/test_mode_drive.py build/layout/final.v"
command = "make --no-print-directory scan-shift"
says = "sram_dq: driven by the chip"
needs = ["build/layout/final.v", "build/layout/chains.txt"]

[[fault]]
name = "handoff_single_rc"
build = "cp build/handoff/chepstow_typ_1p20V_25C.spef build/handoff/chepstow_slow_1p08V_125C.spef && cp build/handoff/chepstow_typ_1p20V_25C.spef build/handoff/chepstow_fast_1p32V_m40C.spef && python3 scripts/handoff_manifest.py --dir build/handoff --layout-dir build/layout --run fault"
command = "make --no-print-directory handoff-check"
says = "check_handoff: FAILED"
needs = ["build/handoff/chepstow.gds", "build/handoff/chepstow.lef", "build/handoff/chepstow.v", "build/handoff/chepstow_pg.v", "build/handoff/chepstow_slow_1p08V_125C.spef", "build/handoff/chepstow_typ_1p20V_25C.spef", "build/handoff/chepstow_fast_1p32V_m40C.spef", "build/layout/final.odb"]
