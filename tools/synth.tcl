# Chip synthesis
lassign $argv post_width out_dir
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

set_thread_count 8

# Read libraries, macros last
puts "synth: libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32 RM_IHPSG13_2P_256x32 RM_IHPSG13_1P_512x64 RM_IHPSG13_1P_256x64} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar cells
# Pads are only placed by hand. Scan flops come in when the layout swaps
# each plain flop for its twin, so synthesis must not use them as plain
# flops. Latches, delay cells and the clock gate cells are left to the RTL
# and to hold repair.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_dlygate4sd*
  sg13g2_lgcp_* sg13g2_slgcp_*
  sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Keep registers as written
# Sign-off pairs the layout's registers with the RTL by name, and
# equivalence names stored values, so nothing is joined or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
puts "synth: reading [llength $rtl_files] files at POST_WIDTH $post_width"
read_rtl -top chepstow -parameter POST_WIDTH=$post_width {*}$rtl_files
link_design chepstow

# Keep the clock, reset and scan-out cells
# The constraints and the layout scripts find the gates and muxes by their
# instance names, so they must stay as the RTL places them.
set_dont_touch [get_cells -hierarchical {*u_group_gate*.u_cell *u_mem_gate.u_cell *u_bist_gate.u_cell *_clk_mux.u_cell *_rst_sync.u_bypass *g_scan_out*.u_mux}]

# Read the functional constraints
read_sdc sdc/func.sdc

# Leave the SRAM read data out of the aim
# The path is a pad and one gate, so synthesis cannot shorten it, and its
# miss under the board driver of the constraints would relax the whole core
# clock. Cutting at the pad also drops the loop from the pad's own driver,
# which synthesis times and sign-off does not.
set_false_path -setup -through [get_pins u_pad_sram_dq_*/p2c]

puts "synth: mapping"
synthesize -stages $out_dir/stages

puts "synth: reports"
report_results
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/chepstow.v

# Count cells
set flops 0
set logic 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
set pad_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]

  # A cell read as a box, without area, counts as none.
  if {$area eq ""} {
    set area 0.0
  }

  if {[string match RM_IHPSG13_* $master]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_IOPad* $master]} {
    set pad_area [expr {$pad_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_(s?df|dl)} $master]} {
      incr flops
    } elseif {[regexp {^sg13g2_(buf|tie)} $master]} {
      incr buffers
    } else {
      incr logic
    }
  }
}

set counts [open $out_dir/counts.txt w]
puts $counts "post_width $post_width"
puts $counts "flops $flops"
puts $counts "logic_cells [expr {$flops + $logic}]"
puts $counts "buffers_and_ties $buffers"
puts $counts "cell_area_um2 [format %.0f $cell_area]"
puts $counts "macro_area_um2 [format %.0f $macro_area]"
puts $counts "pad_area_um2 [format %.0f $pad_area]"
close $counts
puts "synth: flops $flops, logic cells [expr {$flops + $logic}], cell area [format %.0f $cell_area] um2"
