# Pad ring
source [file join [file dirname [info script]] settings.tcl]
open_stage floorplan

# Make the pad rows
set pad_offset [expr {$seal_ring_offset + $bondpad_size + $bondpad_exit}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset $pad_offset

# Spread each side evenly
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pad_width 80.0
foreach {row names length} [list \
    IO_WEST  $pads_west  $die_height \
    IO_NORTH $pads_north $die_width \
    IO_EAST  $pads_east  $die_height \
    IO_SOUTH $pads_south $die_width] {
  set start [expr {$pad_offset + $pad_depth}]
  set pitch [expr {($length - 2 * $start) / [llength $names]}]
  if {$pitch < $pad_width + 1.0} {
    stop_stage "$row has no room for an I/O filler between its pads"
  }
  set index 0
  foreach name $names {
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
      stop_stage "no pad instance u_pad_$name"
    }
    set location [expr {round($start + ($index + 0.5) * $pitch - $pad_width / 2)}]
    place_pad -row $row -location $location u_pad_$name
    incr index
  }
  puts [format "%s: %d pads at a pitch of %.1f um" $row [llength $names] $pitch]
}

# Check that every pad was placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isFixed]} {
    stop_stage "pad [$inst getName] is not in the plan"
  }
}

# Fill the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# Join the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# Add bond pads
# The bond pad's abstract holds the opening and the exit metal that joins
# it to the I/O cell's pad pin (flow/bondpad_70x77.lef).
set bond_master [[ord::get_db] findMaster $bondpad_master]
if {$bond_master eq "NULL"} {
  stop_stage "no bond pad master $bondpad_master"
}
set bond_height [ord::dbu_to_microns [$bond_master getHeight]]
if {abs($bond_height - $bondpad_size - $bondpad_exit) > 0.001} {
  stop_stage "bond pad $bondpad_master is $bond_height um high, not bondpad_size and bondpad_exit"
}
place_bondpad -bond $bondpad_master -offset [list 5.0 [expr {-$bond_height}]] u_pad_*
remove_io_rows

save_stage pads
