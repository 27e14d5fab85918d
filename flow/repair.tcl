# Timing repair after the clock tree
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
read_db $layout_dir/cts.odb

# Read every mode with the tree in place
# Each mode file sets propagated clocks and port budgets against the
# built tree once clock_tree_built is set.
set ::clock_tree_built 1
set modes {func mbist capture shift}
set sdc_dir [file dirname $sdc_file]
foreach mode $modes {
  sta::redirect_string_begin
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -all -line {not found|does nothing} $messages] > 0} {
    stop_stage "constraints in $sdc_dir/$mode.sdc match nothing"
  }
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Report slack in every mode and corner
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
report_scenes "Slack after the tree"

# Take out buffer chains
# Repair before the tree strings buffers one behind another on long
# nets, such as twenty from the rst_n pad, which cost 2.5 ns on a path
# bounded at 8 ns. A buffer that alone loads the output of another
# buffer is removed here, and repair_design below buffers those nets
# again as trees.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL" || [$input_net getSigType] ne "SIGNAL" || [llength [$input_net getITerms]] != 2} {
    continue
  }
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
set chained [lmap name $chained {expr {[get_property [get_pins $name/X] is_clock] ? [continue] : $name}}]
puts "Removing [llength $chained] chained buffers"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}

# Repair slew, load and fanout
repair_design

# Repair setup
# Pins and logic stay as synthesized, so the equivalence check can pair
# every register.
set setup_margin 0.05
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Repair hold and list the new cells
# The early macro branch covers macro input hold. The hold cells left
# for the rest are counted against the budget of 10% of cell area.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
set hold_margin 0.06
repair_timing -hold -hold_margin $hold_margin
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_cells [get_cells [$inst getName]]
  }
}

# Pad the pad inputs that hold repair leaves
# Repair leaves paths into inout ports alone, such as the SRAM data
# output enable, which reaches sixteen pads from one register. Delay
# cells go on the common net where every load misses, else at the pins.
set pad_delay_cell sg13g2_dlygate4sd3_1
for {set round 0} {$round < 12} {incr round} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isPad]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {c2p c2p_en} && [$iterm getNet] ne "NULL"} {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] == 1 && [get_property $pin slack_min] < $hold_margin} {
          dict lappend missing [$iterm getNet] $iterm
        }
      }
    }
  }
  if {[dict size $missing] == 0} {
    break
  }
  dict for {net iterms} $missing {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == [llength $iterms]} {
      lappend hold_cells [insert_buffer -buffer_cell $pad_delay_cell -net [$net getName] \
        -buffer_name pad_hold -net_name pad_hold]
    } else {
      set names [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      lappend hold_cells [insert_buffer -buffer_cell $pad_delay_cell -load_pins $names -load_pins_on_diff_nets \
        -buffer_name pad_hold -net_name pad_hold]
    }
  }
  estimate_parasitics -placement
  puts "Round [expr {$round + 1}]: delayed [dict size $missing] pad nets"
}

set hold_file $layout_dir/hold_cells.txt
set channel [open $hold_file w]
puts $channel "# Generated by flow/repair.tcl: cells added by hold repair, one instance and master a line"
foreach inst $hold_cells {
  puts $channel "[get_full_name $inst] [get_property $inst ref_name]"
}
close $channel
puts "Hold repair added [llength $hold_cells] cells, listed in $hold_file"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
set report_file $layout_dir/repair_timing.rpt
report_scenes "Slack after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
with_output_to_variable table {report_scenes "Slack after repair"}
set channel [open $report_file w]
puts $channel $table
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
puts "Saved $report_file"

save_stage repair 1
