# Functional ECO on the routed layout
source [file join [file dirname [info script]] settings.tcl]

set start_db [setting_from_env ECO_START $project_dir/build/layout/eco.odb]
set patch_file [setting_from_env ECO_PATCH $layout_dir/eco_patch.txt]
set start_chains [setting_from_env ECO_CHAINS [file dirname $start_db]/chains.txt]

# Read both corners and the released layout
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]

# Read every mode of the changed constraints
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

proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    stop_stage "ECO: no cell $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop_stage "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
    set ::created_nets([$net getName]) 1
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} {
    set ::touched([$net getName]) 1
  }
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Note the released cells and how each is placed
set start_status {}
set start_place {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "ECO: released layout has [dict size $start_status] cells"

global_route -start_incremental

# Apply the patch
# New gates and registers come first, then the released inputs move to
# the new cones, and last the cells that nothing reads any more go.
set new_cells {}
set removed 0
set rewired 0
set registers {}
set doomed {}
set data_inputs {}
set channel [open $patch_file]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line " "]
  set kind [lindex $fields 0]
  switch $kind {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        stop_stage "ECO: no master $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master [db_name $name]]
    }
    register {
      lassign $fields - name master_name sibling_name
      set scan_master [dict get $scan_swap_map $master_name]
      set sibling [find_inst $sibling_name]
      set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
      lappend new_cells $inst
      lappend registers [list $inst $sibling]
      foreach pin {RESET_B SCE} {
        move_pin [find_iterm $inst $pin] [[find_iterm $sibling $pin] getNet]
      }
    }
    pin {
      lassign $fields - name pin net_name
      move_pin [find_iterm [find_inst $name] $pin] [net_of $net_name]
    }
    rewire {
      lassign $fields - name pin net_name
      set inst [find_inst $name]
      move_pin [find_iterm $inst $pin] [net_of $net_name]
      if {$pin eq "D"} {
        lappend data_inputs [find_iterm $inst $pin]
      }
      incr rewired
    }
    remove {
      lassign $fields - name
      lappend doomed [find_inst $name]
    }
    default {
      stop_stage "ECO: unknown patch line: $line"
    }
  }
}
set doomed_names [lmap inst $doomed {$inst getName}]
foreach inst $doomed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [[$other getInst] getName] ni $doomed_names} {
        stop_stage "ECO: [$inst getName] still drives [[$other getInst] getName]"
      }
    }
  }
}
foreach inst $doomed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "ECO: [llength $new_cells] new cells, $rewired released inputs moved, $removed cells removed"

# Drop nets left with no pins
set dropped 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    unset touched($name)
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "ECO: $dropped nets without pins dropped"

# Stitch each new register into the chain of its sibling
# It goes right after the sibling, so the chain keeps its group order,
# and it takes the sibling's clock leaf, reset and scan enable.
set channel [open $start_chains]
set chain_lines {}
foreach line [split [string trim [read $channel]] \n] {
  if {[string index $line 0] ne "#"} {
    lappend chain_lines [split $line " "]
  }
}
close $channel
foreach pair $registers {
  lassign $pair inst sibling
  set sibling_name [$sibling getName]
  set index [lsearch -exact -index 3 $chain_lines $sibling_name]
  if {$index < 0} {
    stop_stage "ECO: $sibling_name is in no chain"
  }
  set next [lindex $chain_lines [expr {$index + 1}]]
  lassign [lindex $chain_lines $index] chain position group
  if {[llength $next] != 4 || [lindex $next 0] != $chain} {
    stop_stage "ECO: $sibling_name ends its chain"
  }
  set next_inst [find_inst [lindex $next 3]]
  set scan_in [[find_iterm $next_inst SCD] getNet]
  set q_net [[find_iterm $inst Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [net_of "eco11_[$inst getName]_q"]
    move_pin [find_iterm $inst Q] $q_net
  }
  move_pin [find_iterm $inst SCD] $scan_in
  move_pin [find_iterm $next_inst SCD] $q_net
  set chain_lines [linsert $chain_lines [expr {$index + 1}] [list $chain - $group [$inst getName]]]
  puts "ECO: [$inst getName] stitched into chain $chain between $sibling_name and [$next_inst getName]"
}

# Renumber the chains and write them
set chain_file $layout_dir/chains.txt
set channel [open $chain_file w]
set lengths {}
set body {}
foreach line $chain_lines {
  if {[string is integer [lindex $line 0]]} {
    set chain [lindex $line 0]
    set position [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
    dict set lengths $chain [expr {$position + 1}]
    lappend body [list $chain $position [lindex $line 2] [lindex $line 3]]
  } elseif {[lindex $line 0] eq "chain"} {
    lappend body $line
  }
}
puts $channel "# Generated by flow/eco_function.tcl from the released chains: one flop a line in shift order from the scan input"
puts $channel "# chain <index> <length> <scan input pin> <scan output pin>"
puts $channel "# <chain> <position> <group> <instance>"
foreach line $body {
  if {[lindex $line 0] eq "chain"} {
    lassign $line - chain - scan_in scan_out
    puts $channel "chain $chain [dict get $lengths $chain] $scan_in $scan_out"
  } else {
    puts $channel [join $line " "]
  }
}
close $channel
puts "ECO: chains written to $chain_file, lengths [dict values $lengths]"

# Place each new cell at the middle of what it connects to
# Cells of the patch that connect only to one another are placed after
# their neighbours, so the loop runs until every cell has a place.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set unplaced $new_cells
for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        if {[[$neighbour getMaster] isPad] || [[$neighbour getMaster] isBlock]} continue
        lassign [inst_center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend left $inst
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  stop_stage "ECO: [llength $unplaced] new cells connect to nothing placed, such as [[lindex $unplaced 0] getName]"
}

# Put the new cell in front of each register's D input beside the register
# The read-data capture registers sit beside their pads, and the SRAM read
# has no time for a wire from the middle of the design.
set beside 0
foreach iterm $data_inputs {
  set register [$iterm getInst]
  foreach other [[$iterm getNet] getITerms] {
    set driver [$other getInst]
    if {[$other isOutputSignal] && $driver in $new_cells && $register ni $new_cells} {
      lassign [inst_center $register] x y
      $driver setLocation $x $y
      incr beside
    }
  }
}
puts "ECO: $beside new cells moved beside the register they feed"

# Move each new cell to the nearest free sites of a row
# With every released cell locked, the legalizer moves a cell that lands in
# a full row by up to a few hundred microns. This search looks outward, row
# by row, for the free gap nearest to the cell's place, and takes the sites.
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax]]
}
set rows [lsort -integer -index 2 $rows]
array set taken {}
proc mark_taken {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $::site_dbu} {
    set ::taken($y,$x) 1
  }
}
foreach inst [$block getInsts] {
  if {$inst in $new_cells || [$inst getPlacementStatus] eq "NONE"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} continue
  mark_taken $inst
}
proc free_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_cost inf
  foreach entry $::rows {
    lassign $entry row x0 y0 x1
    set dy [expr {abs($y0 - $y)}]
    if {$dy > $best_cost} continue
    # Search along the row from the nearest site outward
    set start [expr {$x0 + (max(0, min($x - $x0, $x1 - $x0 - $width)) / $::site_dbu) * $::site_dbu}]
    for {set step 0} {$step * $::site_dbu <= $best_cost - $dy} {incr step} {
      foreach candidate [list [expr {$start + $step * $::site_dbu}] [expr {$start - $step * $::site_dbu}]] {
        if {$candidate < $x0 || $candidate + $width > $x1} continue
        set free 1
        for {set site $candidate} {$site < $candidate + $width} {incr site $::site_dbu} {
          if {[info exists ::taken($y0,$site)]} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {$dy + abs($candidate - $x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $candidate $y0 [$row getOrient]]
          }
        }
      }
    }
  }
  if {$best eq {}} {
    stop_stage "ECO: no free sites for [$inst getName]"
  }
  lassign $best bx by orient
  $inst setOrient $orient
  $inst setLocation $bx $by
  $inst setPlacementStatus PLACED
  mark_taken $inst
  return $best_cost
}
set moved_far 0
foreach inst $new_cells {
  lassign [inst_center $inst] x y
  set master [$inst getMaster]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  if {[free_place $inst $x $y] > [ord::microns_to_dbu 20.0]} {
    incr moved_far
  }
}
puts "ECO: new cells put on free sites, $moved_far of them over 20 um from their aim"

# Hang each new register on the nearest leaf of its sibling's clock tree
# The sibling's own leaf may already drive as many sinks as the library's
# fanout limit allows, so the nearest leaf of the same tree with room is
# taken.
set leaf_fanout_limit 8
foreach pair $registers {
  lassign $pair inst sibling
  set sibling_net [[find_iterm $sibling CLK] getNet]
  if {![regexp {^clknet_leaf_\d+(_.*)$} [$sibling_net getName] -> tree]} {
    stop_stage "ECO: the clock of [$sibling getName] is no leaf net of a tree: [$sibling_net getName]"
  }
  lassign [inst_center $inst] x y
  set best NULL
  set best_distance inf
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*$tree" [$net getName]]} continue
    if {[llength [$net getITerms]] - 1 >= $leaf_fanout_limit} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [inst_center [$iterm getInst]] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    stop_stage "ECO: no leaf of the clock tree of [$sibling getName] has room for [$inst getName]"
  }
  move_pin [find_iterm $inst CLK] $best
  puts "ECO: [$inst getName] clocked by leaf [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}

# Legalize the new cells with every released cell locked
proc lock_released {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_released {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}
global_connect
lock_released
detailed_placement
unlock_released
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Drop the wiring of every net whose pins changed
proc destroy_touched_wires {} {
  set count 0
  foreach name [array names ::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
puts "ECO: [destroy_touched_wires] wires of [array size touched] touched nets dropped"
global_route -end_incremental

# Route the patched nets
# Repair then times the routed wires, as release 1.0's own ECO stage did,
# so that it mends only what the patch really broke.
set drc_file $layout_dir/eco_drc.rpt
detailed_route \
  -output_drc $drc_file \
  -bottom_routing_layer $lowest_signal_layer \
  -top_routing_layer $highest_signal_layer \
  -verbose 1
array unset touched

# Time setup and limits at max RC and hold at min RC
# Sign-off times the slow corner with the capacitance 12% up and the fast
# one 12% down. Repair at the kit's nominal rules left 13 pins over the
# slew limit and a setup path 0.70 ns short at sign-off.
source $flow_dir/rc_corners.tcl
set max_rules $layout_dir/rules/rcx_max.rules
set min_rules $layout_dir/rules/rcx_min.rules
write_corner_rules max $max_rules
write_corner_rules min $min_rules
extract_parasitics -for_timing -ext_model_file $max_rules

# Repair limits, setup and hold on the routed patch
# The released cells keep their size and place, so repair adds buffers and
# delay cells and sizes only the new cells.
proc hold_released {flag} {
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::start_status [$inst getName]] && ![$master isPad] && ![$master isBlock]} {
      $inst setDoNotTouch $flag
    }
  }
}
hold_released 1
report_scenes "Slack after the patch, routed"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
extract_parasitics -for_timing -ext_model_file $min_rules
repair_timing -hold -hold_margin 0.03
# The pad enables' common net takes buffers, not delay cells: one delay
# cell driving the 16 pads gave them a 3.2 ns edge at max RC, over the
# 2.5 ns limit.
set pad_delay_cell sg13g2_buf_8
pad_hold_repair 0.1 $pad_delay_cell {}

# Put back any released cell that repair shifted or resized
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} continue
  lassign [dict get $start_place $name] x y orient master_name
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [$db findMaster $master_name]
    incr restored
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    $inst setLocation $x $y
    $inst setOrient $orient
    incr restored
  }
}
puts "ECO: $restored places or sizes of released cells put back after repair"
global_connect
lock_released
detailed_placement
unlock_released
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "ECO: repair added [llength $added] cells"
puts "ECO: [destroy_touched_wires] wires dropped after repair"
global_route -end_incremental
hold_released 0

# List the cells that the ECO added
set cell_file $layout_dir/eco_cells.txt
set channel [open $cell_file w]
puts $channel "# Generated by flow/eco_function.tcl: cells added by the functional ECO, one instance and master a line"
foreach inst [concat $new_cells $added] {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
set channel [open $layout_dir/eco_hold_cells.txt w]
puts $channel "# Generated by flow/eco_function.tcl: cells added by hold repair, one instance and master a line"
foreach inst $added {
  if {![dict exists $before_hold [$inst getName]]} {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel

# Route the nets that repair touched
detailed_route \
  -output_drc $drc_file \
  -bottom_routing_layer $lowest_signal_layer \
  -top_routing_layer $highest_signal_layer \
  -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 2} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  lock_released
  detailed_placement
  unlock_released
  detailed_route \
    -output_drc $drc_file \
    -bottom_routing_layer $lowest_signal_layer \
    -top_routing_layer $highest_signal_layer \
    -verbose 1
  incr antenna_rounds
}
puts "Router violations left: [detailed_route_num_drvs]"

# Save and time the routed ECO
save_stage eco 1
extract_parasitics -for_timing -ext_model_file $max_rules
report_scenes "Slack after the ECO, max RC (setup)"
extract_parasitics -for_timing -ext_model_file $min_rules
report_scenes "Slack after the ECO, min RC (hold)"
