# Shift mode static IR drop
set def_file $::env(IR_DEF)
set vcd_file $::env(IR_VCD)
set vcd_scope $::env(IR_SCOPE)
set out_dir $::env(IR_OUT)

# Read the layout with the typical corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef [file dirname [file dirname [file normalize [info script]]]]/flow/bondpad_70x77.lef
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32 RM_IHPSG13_2P_256x32 RM_IHPSG13_1P_512x64 RM_IHPSG13_1P_256x64} {
  read_lef $kit_dir/sg13g2_sram/lef/${macro}_c2_bm_bist.lef
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_def $def_file

# Annotate the simulated shift activity
set shift_period_ns 10.0
create_clock -name core_clk -period $shift_period_ns [get_ports core_clk]
source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_vcd -scope $vcd_scope $vcd_file
report_activity_annotation > $out_dir/annotation.txt

# Leave out the pads' own current
set block [ord::get_db_block]
set pad_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    incr pad_count
  }
}
puts "shift_ir: $pad_count pad cells carry no current"
report_power > $out_dir/power.txt

# Feed each rail at its supply pads
# The core ring reaches the pad ring through straps, and the supply pad
# feeds the pad ring's rail. A strap that ends within pad_reach_um of a
# supply pad is taken as fed by it, so the pad ring's own rail resistance
# is left out.
proc feed_points {block net_name pad_master reach} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ring_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
      lappend ring_cells [$inst getBBox]
    }
  }

  # Find the straps that reach into the pad ring
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
          [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
        continue
      }
      foreach cell $ring_cells {
        if {[$box xMin] < [$cell xMax] && [$box xMax] > [$cell xMin] &&
            [$box yMin] < [$cell yMax] && [$box yMax] > [$cell yMin]} {
          lappend straps $box
          break
        }
      }
    }
  }

  set points {}
  set lonely {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set pad [$inst getBBox]
    set fed 0
    foreach box $straps {
      set gap_x [expr {max([$pad xMin] - [$box xMax], [$box xMin] - [$pad xMax], 0)}]
      set gap_y [expr {max([$pad yMin] - [$box yMax], [$box yMin] - [$pad yMax], 0)}]
      if {max($gap_x, $gap_y) > $reach * $dbu} {
        continue
      }

      # Feed the strap at its end in the pad ring
      set width [expr {min([$box getDX], [$box getDY])}]
      if {[$box getDX] > [$box getDY]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set x [expr {[$box xMin] < [$core xMin] ? [$box xMin] + $width / 2.0 : [$box xMax] - $width / 2.0}]
      } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {[$box yMin] < [$core yMin] ? [$box yMin] + $width / 2.0 : [$box yMax] - $width / 2.0}]
      }
      lappend points [list [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {double($width) / $dbu}]]
      incr fed
    }
    if {$fed == 0} {
      lappend lonely [$inst getName]
    }
  }
  return [list $points $lonely]
}

# Solve each rail
set supply 1.2
set pad_reach_um 100.0
foreach {net_name pad_master voltage} [list VDD sg13g2_IOPadVdd $supply VSS sg13g2_IOPadVss 0.0] {
  lassign [feed_points $block $net_name $pad_master $pad_reach_um] points lonely
  set channel [open $out_dir/$net_name.sources.txt w]
  foreach point $points {
    puts $channel [join $point ,]
  }
  foreach pad $lonely {
    puts $channel "$pad,unfed"
  }
  close $channel
  if {[llength $points] == 0} {
    puts "shift_ir: $net_name has no feed point"
    exit 1
  }
  set channel [open $out_dir/$net_name.vsrc w]
  foreach point $points {
    lassign $point pad x y width
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $voltage]
  }
  close $channel
  puts "shift_ir: $net_name fed at [llength $points] straps, [llength $lonely] supply pads reach none"

  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc -voltage_file $out_dir/$net_name.voltage.csv
}
