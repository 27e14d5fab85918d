# Power grid
source [file join [file dirname [info script]] settings.tcl]
open_stage macros

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the ring and the mesh
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Strap the macro supply pins
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4, so horizontal
# Metal5 straps cross them and climb to the TopMetal1 mesh.
define_pdn_grid -name macro_grid -macro -cells $macro_master_pattern -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# Join the north and south supply pads to the ring
# The ring's connection to the pads joins only the east and west pads: on
# the north and south sides both ring bars are on TopMetal2, the pads' vss
# bus lies between the core and their vdd bus on TopMetal1, and no stub is
# drawn. The Vdd pads bring their vdd bus up on TopMetal2 too, so
# TopMetal2 stubs join it to the outer (VDD) ring bar. A TopMetal1 stub
# joins each Vss pad's vss bus to the inner (VSS) ring bar, crossing the
# VDD bar a layer below it, with TopVia2 cuts where it meets the VSS bar.
proc ring_bar {block net side} {
  set core [$block getCoreArea]
  set best {}
  foreach sw [[$block findNet $net] getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box getDX] < [$core dx]} continue
      if {$side eq "N" && [$box yMin] >= [$core yMax]} { lappend best [list [$box yMin] [$box yMax]] }
      if {$side eq "S" && [$box yMax] <= [$core yMin]} { lappend best [list [$box yMin] [$box yMax]] }
    }
  }
  if {[llength $best] != 1} {
    stop_stage "found [llength $best] $net ring bars on side $side, expected one"
  }
  return [lindex $best 0]
}

proc pad_y {inst side local} {
  set bb [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$side eq "N"} {
    return [expr {[$bb yMax] - round($local * $dbu)}]
  }
  return [expr {[$bb yMin] + round($local * $dbu)}]
}

proc layer_boxes {block layer y0 y1} {
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach sw [$net getSWires] {
      foreach box [$sw getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box yMax] < $y0 || [$box yMin] > $y1} continue
        lappend boxes [list [$net getName] [$box xMin] [$box xMax]]
      }
    }
  }
  return $boxes
}

proc join_side_pads {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set tm1 [$tech findLayer TopMetal1]
  set tm2 [$tech findLayer TopMetal2]
  set via [$tech findVia TopVia2EWNS]
  set core [$block getCoreArea]
  set stub [expr {round($::ring_width * $dbu)}]
  set margin [expr {round(3.0 * $dbu)}]
  set pitch [expr {round(2.0 * $dbu)}]
  set joined 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set bb [$inst getBBox]
    if {[$bb yMin] >= [$core yMax]} {
      set side N
    } elseif {[$bb yMax] <= [$core yMin]} {
      set side S
    } else {
      continue
    }
    set x0 [$bb xMin]
    if {$master eq "sg13g2_IOPadVdd"} {
      # Two TopMetal2 stubs of 20 um from the VDD bar into the pad's
      # TopMetal2 vdd bus: one stub across the bus's whole 63 um broke the
      # kit's rule that metal over 30 um wide needs slits (Slt.c, run 008)
      lassign [ring_bar $block VDD $side] by0 by1
      set py [pad_y $inst $side 142.5]
      set sw [odb::dbSWire_create [$block findNet VDD] ROUTED]
      foreach {left right} {8.5 28.5 51.5 71.5} {
        set xa [expr {$x0 + round($left * $dbu)}]
        set xb [expr {$x0 + round($right * $dbu)}]
        if {$side eq "N"} {
          odb::dbSBox_create $sw $tm2 $xa $by0 $xb $py STRIPE
        } else {
          odb::dbSBox_create $sw $tm2 $xa $py $xb $by1 STRIPE
        }
      }
      incr joined
    } else {
      # TopMetal1 from the VSS bar into the pad's TopMetal1 vss bus, clear
      # of the mesh's stripes
      lassign [ring_bar $block VSS $side] by0 by1
      set py [pad_y $inst $side 161.0]
      set ylo [expr {min($by0, $py)}]
      set yhi [expr {max($by1, $py)}]
      set blocked {}
      foreach b [layer_boxes $block TopMetal1 $ylo $yhi] {
        lassign $b net bx0 bx1
        # the mesh's own VSS stripes too: their cuts into the ring bar
        # would stand too close to the stub's
        lappend blocked [list [expr {$bx0 - $margin}] [expr {$bx1 + $margin}]]
      }
      set sw [odb::dbSWire_create [$block findNet VSS] ROUTED]
      set stubs 0
      set xa [expr {$x0 + round(1.0 * $dbu)}]
      while {$xa + $stub <= [$bb xMax] - round(1.0 * $dbu) && $stubs < 2} {
        set xb [expr {$xa + $stub}]
        set clear 1
        foreach b $blocked {
          lassign $b bx0 bx1
          if {$xb > $bx0 && $xa < $bx1} { set clear 0; set xa $bx1; break }
        }
        if {!$clear} continue
        odb::dbSBox_create $sw $tm1 $xa $ylo $xb $yhi STRIPE
        # cuts where the stub meets the bar
        for {set vx [expr {$xa + round(1.5 * $dbu)}]} {$vx <= $xb - round(1.5 * $dbu)} {incr vx $pitch} {
          for {set vy [expr {$by0 + round(1.5 * $dbu)}]} {$vy <= $by1 - round(1.5 * $dbu)} {incr vy $pitch} {
            odb::dbSBox_create $sw $via $vx $vy STRIPE
          }
        }
        incr stubs
        set xa [expr {$xb + $margin}]
      }
      if {$stubs == 0} {
        stop_stage "no room for a VSS stub to [$inst getName]"
      }
      incr joined
    }
  }
  puts "Joined $joined north and south supply pads to the ring"
  if {$joined != 4} {
    stop_stage "joined $joined north and south supply pads, expected 4"
  }
}
join_side_pads

# Check for open supplies
set faults 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr faults
    }
  }
}
if {$faults > 0} {
  stop_stage "$faults supply pins are left open"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn 1
