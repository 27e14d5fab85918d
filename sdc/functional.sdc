# Functional and MBIST constraints

# Core clock
# 8.6955 ns rather than 8.696 keeps the divided clocks within their own
# limits of 17.391 and 69.565 ns.
create_clock -name core_clk -period 8.6955 [get_ports core_clk]

# Forwarded clocks
# Both come from flops behind group gate 1 and leave through pads of the
# same type as their data, so their data is timed against them at the pin.
create_generated_clock -name sram_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 [get_ports sram_clk]
create_generated_clock -name ts_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 8 [get_ports ts_clk]

# Symbol and SPI clocks
create_clock -name sym_clk -period 33.069 [get_ports sym_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]

# Hold the functional mode
# With test_mode low, scan_en (test_mode AND sym_valid) is low too, the
# clock muxes pass sym_clk and spi_sclk, and the reset synchronizers are used.
set_case_analysis 0 [get_ports test_mode]

# Hold or open MBIST
# The controller's bist.en register (bit 16 of its bus register) drives
# every macro's BIST_EN pin.
set bist_enable [get_pins -of_objects [get_cells -hierarchical {*u_mbist.bist[16]*}] -filter "direction == output"]
set_case_analysis $mbist_enable $bist_enable

source [file join [file dirname [info script]] common.sdc]

# Symbol input
# Every port has a pad, so each budget counts from its clock at the pin.
set symbol_inputs [get_ports {sym_valid sym_frame sym_i[*] sym_q[*] sym_csi[*]}]
set_input_delay -clock sym_clk -max 14.9 $symbol_inputs
set_input_delay -clock sym_clk -min 0.0 $symbol_inputs

# External SRAM
set sram_outputs [get_ports {sram_addr[*] sram_ce_n sram_we_n sram_oe_n sram_dq[*]}]
set_output_delay -clock sram_clk -max 7.8 $sram_outputs
set_output_delay -clock sram_clk -min 0.0 $sram_outputs
set_input_delay -clock sram_clk -max 8.7 [get_ports {sram_dq[*]}]
set_input_delay -clock sram_clk -min 0.0 [get_ports {sram_dq[*]}]

# SRAM pins launch every other core edge
# xsram_if loads its pin registers only at an edge that closes a cycle with
# sram_phase high, which is the edge that raises sram_clk, and a datapath
# reset brings them to rest at the next such edge. The assertion
# a_pins_on_phase in xsram_if checks this in the deinterleaver unit
# testbench (tests/units, tdi), through datapath resets with the chip reset
# high, and the pin testbench (tests/pins) checks it at the chip's pins.
# Their clear pins take only the chip reset, whose synchronizer output falls
# with rst_n alone and rises at a clock edge without changing a pin.
set_multicycle_path -setup -start 2 -to $sram_outputs
set_multicycle_path -hold -start 1 -to $sram_outputs

# SRAM read data is captured one sram_clk period after launch
# The capture register loads only at the second core edge after the sram_clk
# edge that launched the data, as the assertion a_capture_on_phase in
# xsram_if checks.
set_multicycle_path -setup -end 2 -from [get_ports {sram_dq[*]}]
set_multicycle_path -hold -end 1 -from [get_ports {sram_dq[*]}]

# Transport stream
set stream_outputs [get_ports {ts_data[*] ts_valid ts_sync}]
set_output_delay -clock ts_clk -max 30.0 $stream_outputs
set_output_delay -clock ts_clk -min 0.0 $stream_outputs

# Stream pins launch one core edge after the edge that raises ts_clk
# ts_out loads its pin registers only at an edge that closes a cycle with
# ts_launch high, which is the core edge after the one that raises ts_clk
# (the edge that lowers sram_clk), so the pins are captured at the next
# rising edge of ts_clk seven core periods after their launch. The
# assertions a_launch_after_phase and a_pins_on_launch in ts_out check
# both halves in the stream unit testbench (tests/units, ts_out), datapath
# resets included, and in the BCH unit testbench without them. The pin
# testbench (tests/pins) checks the stream pins at the chip's pins, datapath
# resets included. As at the SRAM pins, only the chip reset reaches their
# clear pins. The later launch keeps the stream pins off the core edges at
# which SRAM pins switch.
set_multicycle_path -setup -start 7 -to $stream_outputs
set_multicycle_path -hold -start 6 -to $stream_outputs

# SPI target
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -max 50.0 $spi_inputs
set_input_delay -clock spi_clk -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Clock domain crossings
# core_clk, sym_clk and spi_clk are asynchronous. Every signal between them
# passes a two-flop synchronizer, or is a word held still until a synchronized
# flag releases it. The bound of 8 ns stays below the fastest period, so a
# Gray pointer shows at most one change to any capture edge and a held word
# settles before the flag that releases it arrives.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sym_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]

# Crossings have no hold relation
# The synchronizers take either edge's value, so hold between these
# asynchronous clocks means nothing.
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sym_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]

# Chip reset
# rst_n asserts asynchronously and is released through a synchronizer in
# each domain, so it is bounded like a crossing and has no hold relation.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
