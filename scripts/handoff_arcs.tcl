# Port arcs of the flat chip or of its model

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# Read the design
# The caller sets view (flat or model), libs, netlist, top, spef, sdc and
# ports before it sources this script.
foreach lib $libs {
  if {![file readable $lib]} {
    fail "no Liberty file $lib"
  }
  read_liberty $lib
}
read_verilog $netlist
if {![link_design $top]} {
  fail "$netlist does not link"
}
if {$view eq "flat"} {
  read_spef $spef
}

# Read the functional constraints without board drivers
# The model holds no inner pins, so case values on them are skipped in
# its timing. Derates stay: the model's clock-to-output arcs are written
# without them, while its setup and hold arcs already carry them.
if {$view eq "model"} {
  rename set_case_analysis kept_set_case_analysis
  proc set_case_analysis {value objects} {
    if {[llength $objects] > 0} {
      kept_set_case_analysis $value $objects
    }
  }
}
set ::timing_view 1
set ::clock_tree_built 1
source $sdc

# Report each port's arcs as the model defines them
# An input's setup arc is its data delay less the capture clock's
# latency plus the register's setup time, and its hold arc the reverse.
# An output's arc is its arrival after the launching clock's edge at the
# clock port, and the forwarded clock's latency is given beside it.
foreach {port direction} $ports {
  set objects [get_ports $port]
  if {[llength $objects] != 1} {
    fail "no port $port"
  }
  foreach {check delay_type} {setup max hold min} {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $objects -path_delay $delay_type -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $objects -path_delay $delay_type -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts "arc $port $check none"
      continue
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    set latency [expr {[$path target_clk_delay] * 1e9}]
    set margin [expr {[$path margin] * 1e9}]
    set slack [expr {[$path slack] * 1e9}]
    if {$direction eq "out"} {
      set arc $last
    } elseif {$check eq "setup"} {
      set arc [expr {$last - $first - $latency + $margin}]
    } else {
      set arc [expr {$latency - ($last - $first) + $margin}]
    }
    set clock [get_name [get_property $path endpoint_clock]]
    puts [format "arc %s %s %.4f slack %.4f clock %s latency %.4f" $port $check $arc $slack $clock $latency]
  }
}
