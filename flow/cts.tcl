# Clock trees
source [file join [file dirname [info script]] settings.tcl]
open_stage detail_place
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Find one instance by name pattern
proc find_cell {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop_stage "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the clock cells
set root_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set group_gates {}
foreach group {0 1 2 3} {
  lappend group_gates [find_cell *u_group_gate$group.u_cell]
}
set mem_gate [find_cell *u_mem_gate.u_cell]
set bist_gate [find_cell *u_bist_gate.u_cell]
set sym_mux [find_cell *u_sym_clk_mux.u_cell]
set spi_mux [find_cell *u_spi_clk_mux.u_cell]

# Find the forwarded clock flops behind their pads
# Repair may have put buffers between a flop and its pad, so the trace
# walks back through them.
proc forwarded_flop {pad_name} {
  set net [[[$::block findInst $pad_name] findITerm c2p] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      stop_stage "no driver behind $pad_name"
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}
set forwarded_flops [list [forwarded_flop u_pad_sram_clk] [forwarded_flop u_pad_ts_clk]]

# Build one tree for each clock net
# Listing the nets keeps every tree to its own net, so the macro
# branches behind u_mem_gate and u_bist_gate are not balanced against
# the register trees and stay early. The trunk from the pad to the gates
# is a tree of its own.
set tree_nets [list $root_net]
foreach gate [concat $group_gates $mem_gate $bist_gate $sym_mux $spi_mux] {
  lappend tree_nets [output_net $gate]
}

# Give each functional clock gate a tree below it
# The tree builder buffers only the nets that it is given, so a gate left
# out would drive its registers unbuffered.
set functional_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend functional_gates $inst
    lappend tree_nets [output_net $inst]
  }
}
puts "[llength $functional_gates] functional clock gates"
set tree_net_names [lmap net $tree_nets {$net getName}]
set clock_cluster_size 8
set clock_max_skew 0.15
clock_tree_synthesis -clk_nets $tree_net_names \
  -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew \
  -no_timing

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the sinks behind a net
# The walk passes the buffers and inverters of the tree and ends at any
# other cell.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend sinks {*}[tree_sinks [output_net $inst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Give the forwarded clock flops a branch of their own
# Each flop is fed by one buffer at its group gate, so it launches
# sram_clk or ts_clk about a tree's delay ahead of the pin registers.
# The data then reaches the pads after the clock, as hold at the pins
# needs. The buffer keeps the long wire to the flop off the gate's own
# output.
set forward_buffer_cell sg13g2_buf_8
set forward_repeat_distance 1100.0
set forward_lead_max 0.8
set clock_delay_cell sg13g2_buf_2
proc group_gate_of {iterm} {
  foreach gate $::group_gates {
    foreach sink [tree_sinks [output_net $gate]] {
      if {$sink eq $iterm} {
        return $gate
      }
    }
  }
  stop_stage "[pin_name $iterm] is in no group tree"
}
foreach flop $forwarded_flops {
  set clock_pin [$flop findITerm CLK]
  set leaf_arrival [arrival $clock_pin]
  set gate [group_gate_of $clock_pin]
  $clock_pin disconnect
  $clock_pin connect [output_net $gate]
  set location [$gate getLocation]
  # Repeaters at most every forward_repeat_distance along the way, the
  # last beside the flop: with the one buffer at the gate the flop's clock
  # pin saw 300 ps of slew at the typical corner.
  set flop_location [$flop getLocation]
  set distance [expr {abs([lindex $flop_location 0] - [lindex $location 0]) + abs([lindex $flop_location 1] - [lindex $location 1])}]
  set stages [expr {max(2, 1 + int(ceil([ord::dbu_to_microns $distance] / $forward_repeat_distance)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages - 1)}]
    set x [expr {round([lindex $location 0] + $fraction * ([lindex $flop_location 0] - [lindex $location 0]))}]
    set y [expr {round([lindex $location 1] + $fraction * ([lindex $flop_location 1] - [lindex $location 1]))}]
    insert_buffer -buffer_cell $forward_buffer_cell -load_pins [list [pin_name $clock_pin]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name forward_clock -net_name forward_clock
  }
  estimate_parasitics -placement
  puts [format "%s: %d forward clock buffers over %.0f um" [pin_name $clock_pin] $stages [ord::dbu_to_microns $distance]]
  # A flop that still leads its group by more than forward_lead_max gets
  # delay buffers beside it: as a port register it must stay within the
  # port skew limit of 1.2 ns of the mean port-register arrival, and the
  # ts_clk flop led shift_clk1's port registers by 1.20 ns.
  set delays 0
  while {$leaf_arrival - [arrival $clock_pin] > $forward_lead_max} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [list [pin_name $clock_pin]] \
      -location [list [ord::dbu_to_microns [lindex $flop_location 0]] [ord::dbu_to_microns [lindex $flop_location 1]]] \
      -buffer_name forward_delay -net_name forward_delay
    estimate_parasitics -placement
    incr delays
    if {$delays > 10} {
      stop_stage "[pin_name $clock_pin] does not come within $forward_lead_max ns of its group"
    }
  }
  puts [format "%s is clocked %.3f ns ahead of its group" [pin_name $clock_pin] [expr {$leaf_arrival - [arrival $clock_pin]}]]
}

# Give the test inputs of the symbol and SPI clock muxes a branch of their own
# In test mode the sym_clk and spi_clk registers take group 3's clock
# through their mux and then the mux's own tree, so on a leaf of group 3's
# tree they came a whole tree later than the group: the symbol input
# registers, which are port registers, stood 1.38 ns after the mean
# port-register arrival in capture and 1.24 ns in shift on run 013's
# layout, over the limit of 1.2 ns. The mux input is fed from the group
# gate by strong repeaters instead, and delay buffers in front of it bring
# the registers behind the mux up to the group's mean arrival. The timing
# here is func mode's, where the mux passes the pad clock, so the test
# arrival of a register behind the mux is taken as the arrival at the
# mux's test input plus the tree's latency from its pad input.
set mux_lag_max 0.2
proc mux_registers {mux} {
  set registers {}
  foreach sink [tree_sinks [output_net $mux]] {
    if {[[[$sink getInst] getMaster] isSequential]} {
      lappend registers $sink
    }
  }
  return $registers
}
proc group_registers_mean {gate} {
  set registers {}
  foreach sink [tree_sinks [output_net $gate]] {
    if {[[[$sink getInst] getMaster] isSequential]} {
      lappend registers $sink
    }
  }
  return [mean_arrival $registers]
}
foreach mux [list $sym_mux $spi_mux] {
  set test_pin [$mux findITerm A1]
  set gate [group_gate_of $test_pin]
  set mux_sinks [mux_registers $mux]
  set tree_latency [expr {[mean_arrival $mux_sinks] - [arrival [$mux findITerm A0]]}]
  set group_mean_arrival [group_registers_mean $gate]
  set before [expr {[arrival $test_pin] + $tree_latency - $group_mean_arrival}]
  $test_pin disconnect
  $test_pin connect [output_net $gate]
  set location [$gate getLocation]
  set mux_location [$mux getLocation]
  set distance [expr {abs([lindex $mux_location 0] - [lindex $location 0]) + abs([lindex $mux_location 1] - [lindex $location 1])}]
  set stages [expr {max(2, 1 + int(ceil([ord::dbu_to_microns $distance] / $forward_repeat_distance)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages - 1)}]
    set x [expr {round([lindex $location 0] + $fraction * ([lindex $mux_location 0] - [lindex $location 0]))}]
    set y [expr {round([lindex $location 1] + $fraction * ([lindex $mux_location 1] - [lindex $location 1]))}]
    insert_buffer -buffer_cell $forward_buffer_cell -load_pins [list [pin_name $test_pin]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name mux_clock -net_name mux_clock
  }
  estimate_parasitics -placement
  set delays 0
  while {$group_mean_arrival - [arrival $test_pin] - $tree_latency > $mux_lag_max} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [list [pin_name $test_pin]] \
      -location [list [ord::dbu_to_microns [lindex $mux_location 0]] [ord::dbu_to_microns [lindex $mux_location 1]]] \
      -buffer_name mux_delay -net_name mux_delay
    estimate_parasitics -placement
    incr delays
    if {$delays > 20} {
      stop_stage "the test clock of [$mux getName] does not reach its group's mean arrival"
    }
  }
  set after [expr {[arrival $test_pin] + $tree_latency - $group_mean_arrival}]
  puts [format "%s: %d registers, test clock %+.3f ns from the group mean, was %+.3f ns; tree %.3f ns, gate %.3f ns, test pin %.3f ns over %.0f um; %d repeaters, %d delay buffers" \
    [$mux getName] [llength $mux_sinks] $after $before $tree_latency [arrival [$gate findITerm GCLK]] [arrival $test_pin] \
    [ord::dbu_to_microns $distance] $stages $delays]
}

# Delay the SRAM and stream port registers
# The SRAM read data is captured two core edges after the sram_clk edge
# that asked for it, and the forwarded clock, the SRAM's 8.7 ns and the pad
# input take all of that time at the slow corner. Clocking every port
# register of core_clk later gives the read that time and takes it from the
# output budgets, which have several ns to spare. The port registers must
# stay within 0.5 ns of the mean arrival of all core_clk registers, so the
# delay is 0.4 ns at the slow corner: 0.625 ns put them 0.63 ns late.
set port_register_pattern {^u_core\.u_(xsram_if\.(sram_addr|sram_ce_n|sram_we_n|sram_oe_n|sram_dq_out|sram_dq_oe|capture_q)|ts_out\.(ts_data|ts_valid|ts_sync))}
set port_clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp $port_register_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend port_clock_pins [$inst findITerm CLK]
  }
}
if {[llength $port_clock_pins] == 0} {
  stop_stage "no port registers match $port_register_pattern"
}
set port_delay_target 0.4
set port_start [mean_arrival $port_clock_pins]
foreach iterm $port_clock_pins {
  dict lappend port_leaves [[$iterm getNet] getName] [pin_name $iterm]
}
set port_delay 0.0
set port_stages 0
while {$port_delay < $port_delay_target} {
  dict for {net pins} $port_leaves {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $pins \
      -buffer_name port_delay -net_name port_delay
  }
  set port_leaves {}
  foreach iterm $port_clock_pins {
    dict lappend port_leaves [[$iterm getNet] getName] [pin_name $iterm]
  }
  estimate_parasitics -placement
  set port_delay [expr {[mean_arrival $port_clock_pins] - $port_start}]
  incr port_stages
  if {$port_stages > 12} {
    stop_stage "the port registers do not reach $port_delay_target ns of delay"
  }
}
puts [format "Port registers: %d on %d leaf nets, delayed %.3f ns by %d stages" \
  [llength $port_clock_pins] [dict size $port_leaves] $port_delay $port_stages]

# Sharpen the forwarded clock paths
# The pad of a forwarded clock must see as sharp an edge as the pads of
# its data. With the weak cells that repair left on the way, its pad
# took 5 ns into the board load against 4 ns for the data pads, and
# hold at the pins needed eight delay cells on each SRAM output. The
# flop gets its stronger size and each buffer up to the pad a strong one.
set db [ord::get_db]
set strong_buffer [$db findMaster sg13g2_buf_8]
foreach flop $forwarded_flops pad {u_pad_sram_clk u_pad_ts_clk} {
  set stronger [$db findMaster [regsub {_1$} [[$flop getMaster] getName] _2]]
  if {$stronger ne "NULL"} {
    $flop swapMaster $stronger
  }
  set net [[[$block findInst $pad] findITerm c2p] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || $driver eq $flop} {
      break
    }
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      $driver swapMaster $strong_buffer
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Delay the scan data behind the forwarded clock flops
# These flops launch ahead of their group, so the next flop of the
# chain would see its scan data change inside its own hold window.
# Repair leaves their outputs alone, because they carry a generated
# clock, so each scan input behind them gets one delay cell here.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [pin_name $iterm]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [output_net $inst]]
    }
  }
  return $loads
}
set scan_delay_cell sg13g2_dlygate4sd3_1
set cts_hold_file $layout_dir/cts_hold_cells.txt
set channel [open $cts_hold_file w]
puts $channel "# Generated by flow/cts.tcl: delay cells on scan data behind the forwarded clock flops"
foreach flop $forwarded_flops {
  foreach load [scan_loads [[$flop findITerm Q] getNet]] {
    set cell [insert_buffer -buffer_cell $scan_delay_cell -load_pins [list $load] \
      -buffer_name scan_delay -net_name scan_delay]
    puts $channel "[get_full_name $cell] $scan_delay_cell"
    puts "Delayed the scan data into $load"
  }
}
close $channel
estimate_parasitics -placement

# Measure the group trees
proc register_sinks {gate} {
  set registers {}
  foreach sink [tree_sinks [output_net $gate]] {
    if {[[[$sink getInst] getMaster] isSequential]} {
      lappend registers $sink
    }
  }
  return $registers
}
set all_registers {}
foreach gate $group_gates {
  set registers($gate) [register_sinks $gate]
  lappend all_registers {*}$registers($gate)
}
foreach gate $group_gates {
  set group_mean($gate) [mean_arrival $registers($gate)]
  puts [format "%s: %d registers, mean arrival %.3f ns" [$gate getName] [llength $registers($gate)] $group_mean($gate)]
}

# Delay the register trees behind the macro branches
# Every macro clock pin must arrive well ahead of the mean register
# arrival, so that macro input hold is met without delay cells. One
# chain in front of the four group gates and the stagger counter moves
# them together, and the counter keeps its place just ahead of the gate
# enables it drives. The offset is counted against the latest group,
# which the balance below brings the others up to.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match $macro_master_pattern [[$inst getMaster] getName]]} {
    foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend macro_clock_pins $iterm
      }
    }
  }
}
proc latest_macro_arrival {} {
  return [tcl::mathfunc::max {*}[lmap iterm $::macro_clock_pins {arrival $iterm}]]
}
set trunk_loads {}
foreach iterm [tree_sinks $root_net] {
  set inst [$iterm getInst]
  if {$inst ni [list $mem_gate $bist_gate]} {
    lappend trunk_loads [pin_name $iterm]
  }
}

# Size the chain at the slow corner
# The fast corner keeps a little under half of the slow offset, so the
# 1.25 ns asked for here leaves about 0.45 ns there.
set clock_delay_cell sg13g2_buf_2
set macro_clock_offset_target 1.25
set latest [tcl::mathfunc::max {*}[lmap gate $group_gates {set group_mean($gate)}]]
set first_gate [[lindex $group_gates 0] findITerm CLK]
set start [arrival $first_gate]
set offset [expr {$latest - [latest_macro_arrival]}]
puts [format "Macro clock offset before the delay chain: %.3f ns" $offset]
set added 0
while {$offset < $macro_clock_offset_target} {
  insert_buffer -buffer_cell $clock_delay_cell -load_pins $trunk_loads -load_pins_on_diff_nets \
    -buffer_name clock_delay -net_name clock_delay
  estimate_parasitics -placement
  incr added
  set offset [expr {$latest + [arrival $first_gate] - $start - [latest_macro_arrival]}]
}
puts [format "Delay chain of %d buffers adds %.3f ns" $added [expr {[arrival $first_gate] - $start}]]
foreach gate $group_gates {
  set group_mean($gate) [expr {$group_mean($gate) + [arrival $first_gate] - $start}]
}

# Balance the groups
# A group that arrives early gets buffers in front of its gate until its
# mean is within half a buffer of the latest group. Its tree is not
# changed, so the gate's own arrival tracks the group mean.
set latest [tcl::mathfunc::max {*}[lmap gate $group_gates {set group_mean($gate)}]]
foreach gate $group_gates {
  set clock_pin [$gate findITerm CLK]
  set start [arrival $clock_pin]
  set added 0
  while {1} {
    set delay [expr {[arrival $clock_pin] - $start}]
    set buffer_delay [expr {$added == 0 ? 0.1 : $delay / $added}]
    if {$latest - $group_mean($gate) - $delay < $buffer_delay / 2} {
      break
    }
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [list [pin_name $clock_pin]] \
      -buffer_name clock_balance -net_name clock_balance
    estimate_parasitics -placement
    incr added
  }
  puts [format "%s: %d balance buffers add %.3f ns" [$gate getName] $added [expr {[arrival $clock_pin] - $start}]]
}

# Delay the stagger counter
# The counter sits on the trunk, ahead of the group gates that its enables
# drive, and so about a group tree's delay ahead of the registers. Its D
# input comes from the scan_en pins, which makes it a port register, and
# at 1.7 ns from the mean port-register arrival it broke the port skew
# limit of 1.2 ns in capture mode. Buffers in front of its clock pins bring
# it to within stagger_offset_target of the latest group mean. Launching
# after the gates' clock edge only adds hold margin at the gate enables,
# whose setup has most of a cycle.
set stagger_offset_target 0.7
set stagger_pins {}
foreach inst [$block getInsts] {
  if {[string match *u_clk_rst.stagger_phase_q* [$inst getName]]} {
    lappend stagger_pins [$inst findITerm CLK]
  }
}
if {[llength $stagger_pins] != 2} {
  stop_stage "found [llength $stagger_pins] stagger counter flops, expected 2"
}
set added 0
while {$latest - [mean_arrival $stagger_pins] > $stagger_offset_target} {
  insert_buffer -buffer_cell $clock_delay_cell -load_pins [lmap iterm $stagger_pins {pin_name $iterm}] \
    -buffer_name stagger_delay -net_name stagger_delay
  estimate_parasitics -placement
  incr added
  if {$added > 20} {
    stop_stage "the stagger counter's clock does not reach its target"
  }
}
puts [format "Stagger counter: %d buffers, %.3f ns before the latest group mean" $added [expr {$latest - [mean_arrival $stagger_pins]}]]

# Legalize the new clock cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check fanout on the clock nets
set clock_max_fanout 8
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_nets [output_net $inst]]
    }
  }
  return $nets
}
set faults 0
foreach net [concat $tree_nets [lmap gate $group_gates {output_net $gate}]] {
  foreach branch [tree_nets $net] {
    set loads [expr {[llength [$branch getITerms]] - 1}]
    if {$loads > $clock_max_fanout} {
      puts "Error: clock net [$branch getName] drives $loads pins"
      incr faults
    }
  }
}
if {$faults > 0} {
  stop_stage "$faults clock nets exceed a fanout of $clock_max_fanout"
}

# Report the trees
set report_file $layout_dir/cts_clocks.rpt
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_latency -digits 3 > $report_file
report_clock_skew -digits 3 >> $report_file
foreach gate $group_gates {
  puts [format "%s: mean register arrival %.3f ns" [$gate getName] [mean_arrival $registers($gate)]]
}
puts [format "Macro clock offset %.3f ns at the slow corner" [expr {[mean_arrival $all_registers] - [latest_macro_arrival]}]]
puts "Saved $report_file"

save_stage cts 1
