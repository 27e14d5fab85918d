# Clock gating trial synthesis

# Keep to four threads
# The trial runs beside other jobs. tools/synth.tcl itself is read unchanged,
# and only the three commands wrapped here act differently.
rename set_thread_count project_set_thread_count
proc set_thread_count {count} {
  project_set_thread_count [expr {min($count, 4)}]
}

# Free the scan clock gate
rename set_dont_use project_set_dont_use
proc set_dont_use {cells} {
  project_set_dont_use [lsearch -all -inline -not $cells sg13g2_slgcp_*]
}

# Turn register enables into gates
rename synthesize project_synthesize
proc synthesize {args} {
  set_clock_gating -cells sg13g2_slgcp_1
  project_synthesize {*}$args
}

# Run the project's synthesis
source [file join [file dirname [info script]] synth.tcl]
