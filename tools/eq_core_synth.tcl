# Core synthesis for equivalence hints
lassign $argv post_width out_dir
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# The settings below must stay those of tools/synth.tcl, so that the stages
# follow the same mapping as the core inside the chip netlist.
set_thread_count 6

# Read libraries, macros last
puts "core synth: libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32 RM_IHPSG13_2P_256x32 RM_IHPSG13_1P_512x64 RM_IHPSG13_1P_256x64} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar cells
set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_dlygate4sd*
  sg13g2_lgcp_* sg13g2_slgcp_*
  sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the core
puts "core synth: reading [llength $rtl_files] files at POST_WIDTH $post_width"
read_rtl -top chepstow_core -parameter POST_WIDTH=$post_width {*}$rtl_files
link_design chepstow_core

# Keep the clock, reset and scan-out cells
set_dont_touch [get_cells -hierarchical {*u_group_gate*.u_cell *u_mem_gate.u_cell *u_bist_gate.u_cell *_clk_mux.u_cell *_rst_sync.u_bypass *g_scan_out*.u_mux}]

# Read the functional constraints
# The chip's SRAM data and pad ports are missing here, so their lines only warn.
read_sdc sdc/func.sdc
set_false_path -setup -from [get_ports {sram_dq_in[*]}]

puts "core synth: mapping"
synthesize -stages $out_dir/stages

puts "core synth: netlist"
report_results
write_netlist $out_dir/chepstow_core.v
