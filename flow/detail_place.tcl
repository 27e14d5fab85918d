# Repair and detailed placement
source [file join [file dirname [info script]] settings.tcl]
open_stage scan_stitch
read_constraints
check_constraint_coverage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the scan enable and the long nets
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_design

# Repair setup before the tree
repair_timing -setup -skip_pin_swap

# Legalize and repair once more
# Repair drops buffers along a wire's route, also over macros, and the
# legalizer then moves them up to about 300 um. A second pass mends the
# paths that this lengthened.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
set report_file $layout_dir/detail_place_timing.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 >> $report_file
report_design_area
puts "Saved $report_file"
set slack [worst_slack -max]
if {$slack < $setup_slack_target} {
  puts [format "Warning: worst setup slack %.3f ns is below the target of %.2f ns" $slack $setup_slack_target]
}

save_stage detail_place 1
