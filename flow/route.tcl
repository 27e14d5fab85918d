# Detailed routing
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
read_db $layout_dir/global_route.odb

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

# Route on Metal1 to Metal5
# TopMetal1 and TopMetal2 carry the power grid alone.
set drc_file $layout_dir/route_drc.rpt
detailed_route \
  -output_drc $drc_file \
  -bottom_routing_layer $lowest_signal_layer \
  -top_routing_layer $highest_signal_layer \
  -verbose 1

# Repair antennas left on the wires
# Each round reroutes the nets that got a diode, so it stops once a
# round leaves nothing or two rounds have run.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 2} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  detailed_route \
    -output_drc $drc_file \
    -bottom_routing_layer $lowest_signal_layer \
    -top_routing_layer $highest_signal_layer \
    -verbose 1
  incr antenna_rounds
}
puts "Antenna repair took $antenna_rounds rounds"

# Count what is left
set violations [detailed_route_num_drvs]
puts "Router violations left: $violations"
check_antennas -verbose

save_stage route 1
