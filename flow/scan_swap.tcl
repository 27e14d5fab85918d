# Scan flop swap
source [file join [file dirname [info script]] settings.tcl]
open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Make the scan enable
# Synthesis folds test_mode AND sym_valid into the logic that reads it, so
# no net carries it alone. One gate between the two pads drives every SE
# pin, and repair gives its net a buffer tree after placement.
set inputs {}
foreach pad $scan_enable_pads {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    stop_stage "no pad $pad for the scan enable"
  }
  lappend inputs [[$inst findITerm p2c] getNet]
}
set scan_enable [odb::dbNet_create $block scan_en]
set gate [odb::dbInst_create $block [$db findMaster $scan_enable_master] scan_enable_gate]
[$gate findITerm A] connect [lindex $inputs 0]
[$gate findITerm B] connect [lindex $inputs 1]
[$gate findITerm X] connect $scan_enable

# Replace each flop by its scan twin
# odb swaps masters only between cells with the same pins, so each flop
# is rebuilt under its own name. SI is tied to the flop's own Q until the
# chains are stitched after placement, which leaves placement unaffected.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap_map $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_skip_pattern $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap_map $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master scan_swap_$swapped]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block scan_q_$swapped]
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [$output getNet]
  incr swapped
}
puts "Swapped $swapped flops to scan flops"
puts "Kept [llength $kept] flops: [join $kept {, }]"

# Check that only the stagger counter is left
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [dict exists $scan_swap_map [$master getName]] &&
      ![string match $scan_skip_pattern [$inst getName]]} {
    incr plain
  }
}
if {$plain > 0 || [llength $kept] != $scan_kept_count} {
  stop_stage "$plain flops are not scan flops and [llength $kept] were kept"
}

global_connect
save_stage scan_swap
