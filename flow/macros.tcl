# Macro columns
source [file join [file dirname [info script]] settings.tcl]
open_stage pads

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the macros by master and instance name
set macros {}
foreach inst [$block getInsts] {
  if {[string match $macro_master_pattern [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
proc find_macro {name} {
  set found {}
  foreach inst $::macros {
    if {[regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop_stage "[llength $found] macros match $name"
  }
  return [lindex $found 0]
}
set planned [concat {*}$macro_rows_west {*}$macro_rows_east]
if {[llength $macros] != [llength $planned]} {
  stop_stage "the netlist has [llength $macros] macros and the plan [llength $planned]"
}

# Leave constant pins out, since their tie cells sit at the pins
proc tied_off {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Size each channel from its signals
# The registers at the pins take a strip between the halos, and the
# signals leave along the channel on the horizontal layers.
proc channel_height {row} {
  set nets {}
  set width 0.0
  foreach name $row {
    set inst [find_macro $name]
    set width [expr {max($width, [ord::dbu_to_microns [[$inst getMaster] getWidth]])}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![tied_off $net]} {
        dict set nets [$net getName] 1
      }
    }
  }
  set signals [dict size $nets]
  set wiring [expr {$signals * $::channel_track_pitch / ($::channel_layers * $::channel_track_use)}]
  set strip [expr {$signals * $::scan_flop_area / ($::channel_cell_density * $width)}]
  set height [expr {max(2 * $::macro_halo + $strip, $wiring)}]
  set height [expr {ceil($height / $::row_height) * $::row_height}]
  puts [format "Channel of %s: %d signals, %.1f um of wiring, %.1f um of registers, %.2f um" \
    [join $row /] $signals $wiring $strip $height]
  return $height
}

# Snap a macro onto the sites and rows, rounding toward the core's inside
proc place_one {name x y orientation rounding} {
  set inst [find_macro $name]
  set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
  set rows [expr {($y - $::core_bottom) / $::row_height}]
  if {$rounding eq "floor"} {
    set y [expr {$::core_bottom + floor($rows + 1e-6) * $::row_height}]
  } else {
    set y [expr {$::core_bottom + ceil($rows - 1e-6) * $::row_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  return $y
}

proc macro_height {name} {
  return [ord::dbu_to_microns [[[find_macro $name] getMaster] getHeight]]
}

proc macro_width {name} {
  return [ord::dbu_to_microns [[[find_macro $name] getMaster] getWidth]]
}

# Stack the west column down from the north edge
set top $core_top
foreach row $macro_rows_west {
  set upper [lindex $row 0]
  set y [place_one $upper $core_left [expr {$top - [macro_height $upper]}] R0 floor]
  set channel [channel_height $row]
  if {[llength $row] == 2} {
    set lower [lindex $row 1]
    set y [place_one $lower $core_left [expr {$y - $channel - [macro_height $lower]}] MX floor]
    set top [expr {$y - $macro_halo}]
  } else {
    set top [expr {$y - $channel}]
  }
}
puts [format "West column ends %.1f um above the core's south edge" [expr {$top - $core_bottom}]]

# Stack the east column up from the south edge
set bottom $core_bottom
foreach row [lreverse $macro_rows_east] {
  set channel [channel_height $row]
  if {[llength $row] == 2} {
    set lower [lindex $row 1]
    set x [expr {$core_right - [macro_width $lower]}]
    set bottom [place_one $lower $x $bottom MX ceil]
    set bottom [expr {$bottom + [macro_height $lower] + $channel}]
  } else {
    set bottom [expr {$bottom + $channel}]
  }
  set upper [lindex $row 0]
  set x [expr {$core_right - [macro_width $upper]}]
  set bottom [place_one $upper $x $bottom R0 ceil]
  set bottom [expr {$bottom + [macro_height $upper] + $macro_halo}]
}
puts [format "North-east corner is %.1f um high" [expr {$core_top - $bottom + $macro_halo}]]

# Keep cells out of the halos
foreach inst $macros {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] \
    [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] \
    [expr {min([$box yMax] + $halo, [$core yMax])}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check the macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_step [ord::microns_to_dbu $site_width]
set row_step [ord::microns_to_dbu $row_height]
set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    puts "Error: $name is turned to [$inst getOrient]"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: $name leaves the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "Error: $name is off the manufacturing grid"
    incr faults
  }
  if {([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
    puts "Error: $name is off the placement grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Error: $name overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  stop_stage "$faults macro placement faults"
}

save_stage macros
