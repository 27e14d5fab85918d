# Global placement
source [file join [file dirname [info script]] settings.tcl]
open_stage scan_swap
read_constraints
check_constraint_coverage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the cells
global_placement -timing_driven -density $place_density

# Check that the macros stayed
set faults 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "Error: macro [$inst getName] was moved"
    incr faults
  }
}
if {$faults > 0} {
  stop_stage "$faults macros left their places"
}

# Report timing before repair
estimate_parasitics -placement
report_worst_slack -max -digits 3

save_stage place 1
