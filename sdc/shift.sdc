# Scan shift mode
create_clock -name core_clk -period 10.0 [get_ports core_clk]

# Shift group clocks
# The stagger counter opens gate g only in phase g of four, so each group
# passes one core_clk pulse in four, 10 ns after the group below it.
create_generated_clock -name shift_clk0 -source [get_ports core_clk] -master_clock core_clk -edges {1 2 9} [get_pins -hierarchical *u_group_gate0.u_cell/GCLK]
create_generated_clock -name shift_clk1 -source [get_ports core_clk] -master_clock core_clk -edges {3 4 11} [get_pins -hierarchical *u_group_gate1.u_cell/GCLK]
create_generated_clock -name shift_clk2 -source [get_ports core_clk] -master_clock core_clk -edges {5 6 13} [get_pins -hierarchical *u_group_gate2.u_cell/GCLK]
create_generated_clock -name shift_clk3 -source [get_ports core_clk] -master_clock core_clk -edges {7 8 15} [get_pins -hierarchical *u_group_gate3.u_cell/GCLK]

set scan_shift 1
source [file join [file dirname [info script]] test.sdc]

# Hold rst_n high while shifting
# The tester keeps the chip out of reset for the whole shift, and rst_n
# reaches every flop's asynchronous reset in all four staggered groups, so
# its recovery is timed in capture mode, where every group takes the same
# edge, and not here.
set_case_analysis 1 [get_ports rst_n]

# Tester budget on every pin
# Each pin is timed against the group that launches or captures it. Chains
# start in group 3 and end in group 0 (ts_data), the SRAM port and the clock
# dividers are in group 1, ts_out in group 2, and the sym_clk and spi_clk
# domains follow group 3 in test mode.
set group1_inputs [get_ports {sram_dq[*]}]
set group3_inputs [get_ports {test_mode sym_* spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock shift_clk1 -max 10.0 $group1_inputs
set_input_delay -clock shift_clk1 -min 0.0 $group1_inputs
set_input_delay -clock shift_clk3 -max 10.0 $group3_inputs
set_input_delay -clock shift_clk3 -min 0.0 $group3_inputs

set group0_outputs [get_ports {ts_data[*]}]
set group1_outputs [get_ports {sram_* ts_clk}]
set group2_outputs [get_ports {ts_valid ts_sync}]
set group3_outputs [get_ports spi_miso]
set_output_delay -clock shift_clk0 -max 10.0 $group0_outputs
set_output_delay -clock shift_clk0 -min 0.0 $group0_outputs
set_output_delay -clock shift_clk1 -max 10.0 $group1_outputs
set_output_delay -clock shift_clk1 -min 0.0 $group1_outputs
set_output_delay -clock shift_clk2 -max 10.0 $group2_outputs
set_output_delay -clock shift_clk2 -min 0.0 $group2_outputs
set_output_delay -clock shift_clk3 -max 10.0 $group3_outputs
set_output_delay -clock shift_clk3 -min 0.0 $group3_outputs
