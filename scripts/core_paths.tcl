# Worst core setup path
# Reads the sign-off run's own layout, parasitics and libraries for one mode
# and corner, and reports the worst setup path that starts and ends inside
# the chip, registers and macros alike, so that it is not hidden behind the
# port paths.
set out $::env(SIGNOFF_OUT)
set mode $::env(CORE_MODE)
set corner $::env(CORE_CORNER)
set role $::env(CORE_ROLE)
set result_file $::env(CORE_RESULT)

# Take the libraries that sign-off loaded at this corner
set script [open $out/timing/$mode/$corner/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\n]*)\]} $text -> libs]} {
  puts "Error: no library list in $out/timing/$mode/$corner/sta.tcl"
  exit 1
}
foreach lib [eval list $libs] {
  read_liberty $lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/$corner.spef

# Constrain as sign-off does
set ::env(SIGNOFF_ROLE) $role
set ::SIGNOFF_ROLE $role
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(CORE_SDC_DIR)] ? $::env(CORE_SDC_DIR) : "sdc"}]
source $sdc_dir/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Report the worst register-to-register path
set registers [all_registers]
set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "Error: no register-to-register path in $mode at $corner"
  exit 1
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
set start [get_full_name [get_property $worst startpoint]]
set end [get_full_name [get_property $worst endpoint]]
report_checks -from $registers -to $registers -path_delay max -format full_clock_expanded -digits 3
set channel [open $result_file a]
puts $channel [format "%s %s %.3f %s %s" $mode $corner $slack $start $end]
close $channel
puts [format "core setup %s %s: %.3f ns, %s to %s" $mode $corner $slack $start $end]
