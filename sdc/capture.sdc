# Scan capture mode
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set scan_shift 0
source [file join [file dirname [info script]] test.sdc]

# Tester budget on every pin
set_input_delay -clock core_clk -max 10.0 [all_inputs -no_clocks]
set_input_delay -clock core_clk -min 0.0 [all_inputs -no_clocks]
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
