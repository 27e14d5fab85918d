# Constraints of every mode

# Margins on every clock
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board loads
set_load 10.0 [all_outputs]

# Board drivers
# A timing view is written without them, so that its arcs carry only the
# chip's own delays (timing_view set by the view script).
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 [get_ports -filter "direction == input"]

  # Drive the SRAM data pins by their edge at the pin
  # A bidirectional pin carries the board load itself, so a driving cell
  # would charge that load a second time. The edges are the kit's 16 mA
  # bidirectional pad driving 10 pF, as doc/interface.rst derives them, taken
  # at the corner being timed, or slow for setup and fast for hold when the
  # session holds both.
  set dq_rise_ns {slow 3.76 typical 2.46 fast 1.74}
  set dq_fall_ns {slow 3.55 typical 2.27 fast 1.62}
  set dq_pins [get_ports {sram_dq[*]}]
  set dq_corner ""
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    set dq_corner $::env(SIGNOFF_ROLE)
  }
  if {[dict exists $dq_rise_ns $dq_corner]} {
    set_input_transition -rise [dict get $dq_rise_ns $dq_corner] $dq_pins
    set_input_transition -fall [dict get $dq_fall_ns $dq_corner] $dq_pins
  } else {
    set_input_transition -rise -max [dict get $dq_rise_ns slow] $dq_pins
    set_input_transition -fall -max [dict get $dq_fall_ns slow] $dq_pins
    set_input_transition -rise -min [dict get $dq_rise_ns fast] $dq_pins
    set_input_transition -fall -min [dict get $dq_fall_ns fast] $dq_pins
  }
}

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
