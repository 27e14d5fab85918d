# Die, core and rows
source [file join [file dirname [info script]] settings.tcl]

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_timing_views
read_verilog $netlist_file
link_design $top_module
set_dont_use $dont_use_cells

# Check the constraints
read_constraints
check_constraint_coverage

# Add up cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      incr flop_count
    }
  }
}
puts [format "Synthesized cells %.0f um2, %d flops, macros %.0f um2" $cell_area $flop_count $macro_area]

# Keep the outline of release 1.x
# The core was sized for release 1.0's synthesis (56% after a growth of
# 1.30) and stays fixed since, with its pads and macro columns, so that a
# later synthesis changes the utilization and not the die.
set core_width 2363.52
set core_height 2366.28
set estimate [expr {($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "Core %.2f x %.2f um, %.1f%% utilization after a growth of %.2f" \
  $core_width $core_height [expr {$estimate * 100}] $cell_growth]

# Place the core on the cell grid inside the pad ring
set ring_depth [expr {$seal_ring_offset + $bondpad_size + $bondpad_exit + $pad_depth + $ring_space}]
set core_x [expr {ceil($ring_depth / $site_width) * $site_width}]
set core_y [expr {ceil($ring_depth / $row_height) * $row_height}]
set die_width [expr {ceil($core_x + $core_width + $ring_depth)}]
set die_height [expr {ceil($core_y + $core_height + $ring_depth)}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $site_name
puts [format "Die %.0f x %.0f um" $die_width $die_height]

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage floorplan
