# Extraction rules at the sign-off corners
# The kit's rules hold a single model, and the sign-off corners take its
# capacitance, coupling and ground alike, 12% up for max RC and 12% down
# for min RC. Resistance and the RESOVER tables stay as the kit gives them.
set rc_corner_scale {max 1.12 nom 1.00 min 0.88}

proc write_corner_rules {rc out_file} {
  set scale [dict get $::rc_corner_scale $rc]
  file mkdir [file dirname $out_file]
  set kit_rules [open $::platform_dir/IHP_rcx_patterns.rules]
  set corner_rules [open $out_file w]
  set in_capacitance_table 0
  set scaled_rows 0
  while {[gets $kit_rules line] >= 0} {
    if {[regexp {^Metal \d+ (\w+)} $line -> table_kind]} {
      set in_capacitance_table [expr {$table_kind ne "RESOVER"}]
    }
    if {$in_capacitance_table && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling ground resistance
      set line "$distance [expr {$coupling * $scale}] [expr {$ground * $scale}] $resistance"
      incr scaled_rows
    }
    puts $corner_rules $line
  }
  close $kit_rules
  close $corner_rules
  if {$scaled_rows == 0} {
    stop_stage "no capacitance rows in $::platform_dir/IHP_rcx_patterns.rules"
  }
  puts "Scaled $scaled_rows capacitance rows by $scale into $out_file"
}
