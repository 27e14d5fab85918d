# Timing model and parasitics of one corner
source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
set corner [setting_from_env HANDOFF_CORNER slow_1p08V_125C]
file mkdir $handoff_dir

# Read the libraries of this corner alone
# A fast model written with the slow libraries also loaded took the slow
# corner's minimum period and the memories' temperature.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_suffixes {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_suffixes $corner]} {
  stop_stage "unknown corner $corner"
}
lassign [dict get $corner_suffixes $corner] cell_suffix pad_suffix memory_suffix
set corner_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_$pad_suffix.lib]
foreach master $macro_masters {
  lappend corner_libs $kit_dir/sg13g2_sram/lib/${master}_$memory_suffix.lib
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $layout_dir/final.odb

# Read the functional constraints without board drivers
# The model's arcs must carry the chip's own delays only: a driving cell
# on the clock port would be counted into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Scale the extraction rules to the corner
source $flow_dir/rc_corners.tcl
set rules_file $handoff_dir/rules/rcx_$corner.rules
write_corner_rules [dict get {slow_1p08V_125C max typ_1p20V_25C nom fast_1p32V_m40C min} $corner] $rules_file

# Extract the routed wires and time with the written file
set spef_file $handoff_dir/chepstow_$corner.spef
extract_parasitics -ext_model_file $rules_file
write_spef $spef_file
read_spef $spef_file
puts "Saved $spef_file"

# Report the slack that the model stands for
puts [format "%s setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# Write the model
set lib_file $handoff_dir/chepstow_$corner.lib
write_timing_model -library_name chepstow_$corner -cell_name chepstow $lib_file
puts "Saved $lib_file"
