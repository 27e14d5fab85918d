# Repair and detailed placement
source [file join [file dirname [info script]] settings.tcl]
open_stage scan_stitch
read_constraints
check_constraint_coverage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the read-data capture beside its pads
# Global placement gathers the capture registers in one spot, up to 1.2 mm
# from their pads, and the SRAM read has no time for that wire. Each
# register and the gates between its pad and its D input move to the core
# edge facing their pad, and detailed placement legalizes them. Synthesis
# may put two gates there, and a gate left behind was pulled 800 um away by
# the capture enable that it shares.
set block [ord::get_db_block]
set core [$block getCoreArea]
set capture_margin [ord::microns_to_dbu 15.0]
proc capture_register {bit} {
  set found {}
  set register "u_core.u_xsram_if.capture_q\[$bit\]"
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length $register] $register $name]} {
      lappend found $inst
    }
  }
  return $found
}
proc input_driver {inst pin} {
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Find the gates on the paths from a pad to an input pin
proc pad_path_gates {inst pin pad depth} {
  set driver [input_driver $inst $pin]
  if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
    return {}
  }
  if {$driver eq $pad} {
    return {}
  }
  if {$depth == 0} {
    return -code error "no pad within reach"
  }
  set gates {}
  set reached 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [input_driver $driver [[$iterm getMTerm] getName]]
    if {$source eq $pad} {
      set reached 1
    } elseif {![catch {pad_path_gates $driver [[$iterm getMTerm] getName] $pad [expr {$depth - 1}]} found]} {
      set reached 1
      set gates [concat $gates $found]
    }
  }
  if {!$reached} {
    return -code error "no pad within reach"
  }
  return [lsort -unique [concat [list $driver] $gates]]
}

# Bits 14 and 15 are never read, so synthesis leaves them no register.
set capture_depth 3
set placed 0
for {set bit 0} {$bit < 16} {incr bit} {
  set pad [$block findInst u_pad_sram_dq_$bit]
  set register [capture_register $bit]
  if {$pad eq "NULL" || [llength $register] > 1} {
    stop_stage "found [llength $register] capture registers for sram_dq\[$bit\]"
  }
  if {[llength $register] == 0} {
    continue
  }
  if {[catch {pad_path_gates $register D $pad $capture_depth} gates]} {
    stop_stage "sram_dq\[$bit\] reaches no capture register within $capture_depth gates"
  }
  set cells [concat [list $register] $gates]
  set box [$pad getBBox]
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($pad_x, [$core xMin] + $capture_margin), [$core xMax] - $capture_margin)}]
  set y [expr {min(max($pad_y, [$core yMin] + $capture_margin), [$core yMax] - $capture_margin)}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "sram_dq\[$bit\]: [llength $cells] cells beside the pad"
  incr placed
}
if {$placed != 14} {
  stop_stage "placed the capture of $placed read-data bits, not 14"
}
puts "Placed the capture of $placed read-data bits beside their pads"

# Buffer the scan enable and the long nets
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_design

# Repair setup before the tree
repair_timing -setup -skip_pin_swap

# Legalize and repair once more
# Repair drops buffers along a wire's route, also over macros, and the
# legalizer then moves them up to about 300 um. A second pass mends the
# paths that this lengthened.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
set report_file $layout_dir/detail_place_timing.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 >> $report_file
report_design_area
puts "Saved $report_file"
set slack [worst_slack -max]
if {$slack < $setup_slack_target} {
  puts [format "Warning: worst setup slack %.3f ns is below the target of %.2f ns" $slack $setup_slack_target]
}

save_stage detail_place 1
