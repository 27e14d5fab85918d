# Scan chain stitching
source [file join [file dirname [info script]] settings.tcl]
open_stage place

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the group clock behind a clock net
# The trace goes back through buffers, inverters, clock gates and clock
# muxes until it meets u_group_gate<g>. A mux in test mode selects group
# 3 for the sym_clk and spi_clk domains, and the pad side finds no gate.
proc clock_group {net} {
  if {[info exists ::group_of_net($net)]} {
    return $::group_of_net($net)
  }
  set ::group_of_net($net) -1
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return -1
  }
  set inst [$driver getInst]
  if {[regexp $::group_gate_regexp [$inst getName] -> group]} {
    set ::group_of_net($net) $group
    return $group
  }
  set found -1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {A A0 A1 CLK} && [$iterm getNet] ne "NULL"} {
      set group [clock_group [$iterm getNet]]
      if {$group > $found} {
        set found $group
      }
    }
  }
  set ::group_of_net($net) $found
  return $found
}

# Sort the scan flops into their groups
set flop_count 0
foreach group {0 1 2 3} {
  set members($group) {}
}
set orphans {}
set scan_masters [dict values $scan_swap_map]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set group [clock_group [[$inst findITerm CLK] getNet]]
  if {$group < 0} {
    lappend orphans [$inst getName]
    continue
  }
  lappend members($group) $inst
  incr flop_count
}
if {[llength $orphans] > 0} {
  stop_stage "[llength $orphans] scan flops have no group clock, such as [lindex $orphans 0]"
}
if {$flop_count == 0} {
  stop_stage "the design has no scan flops"
}
foreach group {0 1 2 3} {
  puts [format "Group %d: %d flops (%.1f%%)" $group [llength $members($group)] \
    [expr {100.0 * [llength $members($group)] / $flop_count}]]
}

# Find where each chain enters and leaves the core
# Chain i starts at the net from its symbol pad and ends at input A1 of
# the mux that puts scan output i on the stream pad in test mode.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set pad [$block findInst [lindex $scan_in_pads $chain]]
  if {$pad eq "NULL"} {
    stop_stage "no scan input pad [lindex $scan_in_pads $chain]"
  }
  set scan_in_net($chain) [[$pad findITerm p2c] getNet]
  set scan_in_pin($chain) [[[$pad findITerm pad] getNet] getName]
  set entry($chain) [center_of $pad]
}
foreach inst [$block getInsts] {
  if {[regexp $scan_out_mux_regexp [$inst getName] -> chain]} {
    set scan_out_pin($chain) [$inst findITerm A1]
  }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {![info exists scan_out_pin($chain)]} {
    stop_stage "no scan output mux for chain $chain"
  }
}

# Find the functional clock behind a clock net
# In functional modes the clock muxes pass input A0, so the trace follows
# A0 back to the clock pad.
proc clock_domain {net} {
  if {[info exists ::domain_of_net($net)]} {
    return $::domain_of_net($net)
  }
  set ::domain_of_net($net) none
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return none
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isPad]} {
    set ::domain_of_net($net) [$inst getName]
    return [$inst getName]
  }
  foreach pin {A0 CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set ::domain_of_net($net) [clock_domain [$iterm getNet]]
      break
    }
  }
  return $::domain_of_net($net)
}
set domains $scan_domain_order
foreach group {0 1 2 3} {
  foreach inst $members($group) {
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    set domain_of($inst) $domain
    if {$domain ni $domains} {
      lappend domains $domain
    }
  }
}

# Cut each group into horizontal strips, one for each chain
# Chain 0 enters lowest on the west side, so strips are handed out from
# the south, and each chain sweeps its own strip group by group. Each
# functional clock domain of a group is dealt out on its own, so that
# every chain starts in the symbol clock domain of its scan input, and
# the symbol and SPI domains never meet in a hand-off that functional
# timing would see unconstrained.
proc by_height {a b} {
  return [expr {[lindex [center_of $a] 1] - [lindex [center_of $b] 1]}]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order($chain) {}
}
foreach group {3 2 1 0} {
  foreach domain $domains {
    set flops {}
    foreach inst $members($group) {
      if {$domain_of($inst) eq $domain} {
        lappend flops $inst
      }
    }
    set sorted [lsort -command by_height $flops]
    set total [llength $sorted]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
      set first [expr {$chain * $total / $scan_chain_count}]
      set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
      set segment($chain,$group,$domain) [lrange $sorted $first $last]
    }
  }
}

# Order each strip by nearest neighbour
proc nearest_order {flops start} {
  set ordered {}
  lassign $start x y
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[center_of $inst]]
  }
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set position $entry($chain)
  foreach group {3 2 1 0} {
    foreach domain $domains {
      set ordered [nearest_order $segment($chain,$group,$domain) $position]
      foreach inst $ordered {
        lappend order($chain) [list $inst $group]
      }
      if {[llength $ordered] > 0} {
        set position [center_of [lindex $ordered end]]
      }
    }
  }
}

# Report the clock domain hand-offs
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous [lindex $domains 0]
  set handoffs {}
  foreach item $order($chain) {
    set domain $domain_of([lindex $item 0])
    if {$domain ne $previous} {
      lappend handoffs "$previous>$domain"
      set previous $domain
    }
  }
  puts "Chain $chain crosses clock domains at: [join $handoffs {, }]"
}

# Keep synchronizer first stages off the chain ends
proc is_first_stage {inst} {
  foreach pattern $::sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set last [expr {[llength $order($chain)] - 1}]
  if {![is_first_stage [lindex $order($chain) $last 0]]} {
    continue
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    set item [lindex $order($chain) $index]
    if {[lindex $item 1] == [lindex $order($chain) $last 1] && ![is_first_stage [lindex $item 0]]} {
      set order($chain) [lreplace $order($chain) $index $index]
      lappend order($chain) $item
      break
    }
  }
  if {[is_first_stage [lindex $order($chain) end 0]]} {
    stop_stage "chain $chain can only end on a synchronizer's first stage"
  }
}

# Free the scan outputs from their ties
proc remove_dead_driver {net} {
  if {[llength [$net getITerms]] > 1} {
    return
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "Removing [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set tie [$scan_out_pin($chain) getNet]
  $scan_out_pin($chain) disconnect
  if {$tie ne "NULL"} {
    remove_dead_driver $tie
  }
}

# Connect the chains
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous $scan_in_net($chain)
  foreach item $order($chain) {
    set inst [lindex $item 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $scan_out_pin($chain) connect $previous
}
global_connect

# Check the balance
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [llength $order($chain)]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Chain lengths: [join $lengths { }]"
if {$longest - $shortest > $chain_balance * $longest} {
  stop_stage "chains differ by [expr {$longest - $shortest}] flops"
}

# Write the chain list
set chain_file $layout_dir/chains.txt
set channel [open $chain_file w]
puts $channel "# Generated by flow/scan_stitch.tcl: one flop a line in shift order from the scan input"
puts $channel "# chain <index> <length> <scan input pin> <scan output pin>"
puts $channel "# <chain> <position> <group> <instance>"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts $channel "chain $chain [llength $order($chain)] $scan_in_pin($chain) ts_data\[$chain\]"
  set position 0
  foreach item $order($chain) {
    puts $channel "$chain $position [lindex $item 1] [[lindex $item 0] getName]"
    incr position
  }
}
close $channel
puts "Saved $chain_file"

save_stage scan_stitch
