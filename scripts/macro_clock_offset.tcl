# Macro clock offset
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage [setting_from_env OFFSET_STAGE cts]
set parasitics [setting_from_env OFFSET_PARASITICS placement]
set limits {slow 0.8 fast 0.35}
puts "Macro clock offset of $layout_dir/$stage.odb with $parasitics parasitics"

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
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {$parasitics eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -$parasitics
}

# Sort the clock pins
# Registers are the flops on core_clk and its gated copies. Clock gates,
# the shift-stagger counter on the ungated clock and the macros are left
# out of the mean.
set block [ord::get_db_block]
set register_pins {}
set macro_pins {}
set clock_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $macro_master_pattern [$master getName]]} {
    foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend macro_pins [get_pins "[$inst getName]/$pin"]
        lappend clock_nets [$iterm getNet]
      }
    }
  } elseif {[$master isSequential] && [$inst findITerm Q] ne "NULL" && ![string match $scan_skip_pattern [$inst getName]]} {
    set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
    if {[llength $clock_pin] == 1 && "core_clk" in [get_full_name [get_property $clock_pin clocks]]} {
      lappend register_pins $clock_pin
      lappend clock_nets [[$inst findITerm CLK] getNet]
    }
  }
}

# Refuse a layout without a tree
# Before the tree a clock net carries thousands of pins, and its
# propagated arrivals mean nothing.
set untreed 0
foreach net $clock_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > 8} {
    incr untreed
  }
}
if {$untreed > 0} {
  puts "Error: $untreed clock pins are on nets with more than 8 loads, so the clock tree is not built"
  exit 1
}
if {[llength $register_pins] == 0 || [llength $macro_pins] == 0} {
  puts "Error: found [llength $register_pins] register and [llength $macro_pins] macro clock pins"
  exit 1
}
puts "[llength $register_pins] registers on core_clk, [llength $macro_pins] macro clock pins"

# Read the early and late rising arrival of a pin at one corner
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "Error: no rising core_clk arrival at [get_full_name $pin]"
    exit 1
  }
  return [list $early $late]
}

# Measure each corner
# A register counts midway between its early and late arrival, and a
# macro pin at its late arrival, which is the one that macro input hold
# sees.
set failures 0
foreach {corner limit} $limits {
  set sum 0.0
  foreach pin $register_pins {
    lassign [rise_arrival $pin $corner] early late
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  set mean [expr {$sum / [llength $register_pins]}]
  set worst inf
  set worst_pin ""
  foreach pin $macro_pins {
    set offset [expr {$mean - [lindex [rise_arrival $pin $corner] 1]}]
    if {$offset < $worst} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
    if {$offset < $limit} {
      puts [format "  %s: %s is %.3f ns early" $corner [get_full_name $pin] $offset]
    }
  }
  set verdict [expr {$worst >= $limit ? "met" : "MISSED"}]
  if {$worst < $limit} {
    incr failures
  }
  puts [format "%-5s mean register arrival %.3f ns, least offset %.3f ns at %s, limit %.2f ns: %s" \
    $corner $mean $worst $worst_pin $limit $verdict]
  puts "FIGURE macro_clock_offset_${corner}_ns [format %.3f $worst]"
}

if {$failures > 0} {
  puts "FAILED: the macro clock offset misses its limit at $failures of 2 corners"
  exit 1
}
puts "PASSED: every macro clock pin is early enough at both corners"
