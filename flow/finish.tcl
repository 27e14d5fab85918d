# Fill cells and final checks
source [file join [file dirname [info script]] settings.tcl]

# Read both corners
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
set stage [setting_from_env FINISH_FROM eco]
read_db $layout_dir/$stage.odb

# Read every mode
set ::clock_tree_built 1
set modes {func mbist capture shift}
set sdc_dir [file dirname $sdc_file]
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source $platform_dir/setRC.tcl

# Fill the rows
# Plain fill cells only: the decap cells break the kit's rule M1.b. The
# wide ones come first, since their dummy gates carry GatPoly and Activ:
# with fill_2 and fill_1 alone the chip's GatPoly density was 9.9%
# against the kit's 15% (run 004).
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the wiring
set drc_file $layout_dir/final_drc.rpt
drt::check_drc -output_file $drc_file
set antenna_nets [check_antennas]
puts "Nets with antenna violations: $antenna_nets"

# Write the database, the DEF and the netlist
# They are written before extraction, which drops the router's patches.
# The netlist leaves out the fill cells and the pad ring's physical cells.
write_def $layout_dir/final_pads.def

# Take the bond pads out of the sign-off database
# They are metal only and joined to their pads by abutment, and the GDS
# merge adds them to the top cell as plain shapes, so the database that
# sign-off compares with the GDS holds no bond pad cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match bondpad* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $physical_only_cells $filler_cells] $layout_dir/final.v
puts "Saved $layout_dir/final.odb, final.def, final_pads.def and final.v"

# Time the extracted layout
extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set report_file $layout_dir/final_timing.rpt
set channel [open $report_file w]
puts $channel [format "%-14s %9s %10s %9s %10s" scene setup_wns setup_tns hold_wns hold_tns]
foreach mode $modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set line [format "%-14s %9.3f %10.3f %9.3f %10.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $line
    puts $channel $line
  }
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "Saved $report_file"
