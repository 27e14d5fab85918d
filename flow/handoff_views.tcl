# Abstract, netlists and constraints for hand-off
source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
file mkdir $handoff_dir

read_timing_views
read_db $layout_dir/final.odb

# Write the abstract
set lef_file $handoff_dir/chepstow.lef
write_abstract_lef $lef_file
puts "Saved $lef_file"

# Write the netlists, with and without supply pins
# Both leave out the fill cells and the pad ring's physical cells, as the
# sign-off netlist does.
set removed_cells [concat $physical_only_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}]
write_verilog -remove_cells $removed_cells $handoff_dir/chepstow.v
write_verilog -include_pwr_gnd -remove_cells $removed_cells $handoff_dir/chepstow_pg.v
puts "Saved $handoff_dir/chepstow.v and chepstow_pg.v"

# Write the constraints of every mode
# These are the sign-off constraints, board drivers included, with the
# clocks propagated through the built tree.
set ::clock_tree_built 1
foreach mode {func mbist capture shift} {
  read_sdc -mode $mode [file dirname $sdc_file]/$mode.sdc
}
foreach mode {func mbist capture shift} {
  write_sdc -mode $mode $handoff_dir/chepstow_$mode.sdc
  puts "Saved $handoff_dir/chepstow_$mode.sdc"
}
