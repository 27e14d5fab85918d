# Scan capture and shift constraints

# Hold the test mode
# With test_mode high the clock muxes hand the sym_clk and spi_clk domains to
# group clock 3, and rst_n drives every asynchronous reset directly.
set_case_analysis 1 [get_ports test_mode]

# Set scan enable
# scan_en is test_mode AND sym_valid, so sym_valid selects capture or shift.
set_case_analysis $scan_shift [get_ports sym_valid]

source [file join [file dirname [info script]] common.sdc]
