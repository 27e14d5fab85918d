# Global routing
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
read_db $layout_dir/repair.odb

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
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep capacity in hand on the lower layers
# Metal2 carries the pin access of every cell and of the macros, and
# Metal3 the short hops between rows, so both are held well below their
# tracks. This also halves the time of detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route
set congestion_file $layout_dir/global_route_congestion.rpt
global_route -guide_file $layout_dir/route.guide \
  -congestion_report_file $congestion_file \
  -allow_congestion \
  -verbose

# Report slack on the routes
proc report_scenes {title} {
  puts "$title"
  puts [format "  %-14s %9s %10s %9s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts [format "  %-14s %9.3f %10.3f %9.3f %10.3f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
}
estimate_parasitics -global_routing
report_scenes "Slack on the global routes"

# Repair antennas on the routes
# Diodes go in before detailed routing, which then wires them with the
# rest. A margin of 30% leaves room for the detours of the router.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_scenes "Slack after antenna repair"
set report_file $layout_dir/global_route.rpt
with_output_to_variable table {report_scenes "Slack on the global routes"}
set channel [open $report_file w]
puts $channel $table
close $channel
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
puts "Saved $report_file"

save_stage global_route 1
