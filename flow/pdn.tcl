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
