# Layout settings

# Inputs and outputs
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set layout_dir [setting_from_env LAYOUT_DIR $project_dir/build/layout]
set netlist_file [setting_from_env NETLIST $project_dir/build/synth/chepstow.v]
set sdc_file [setting_from_env SDC_FILE $project_dir/sdc/func.sdc]
set top_module chepstow
file mkdir $layout_dir

# Kit
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $flow_dir/bondpad_70x77.lef]
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $macro_masters {
  lappend cell_lefs $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set site_name CoreSite
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
# Cells grow by about 30% from synthesis to the routed design: scan
# flops, the clock tree and timing repair. The core is fixed (see
# floorplan.tcl), and the floorplan check holds the layout to this
# utilization.
set target_utilization 0.56
set cell_growth 1.30
set site_width 0.48
set row_height 3.78
set pad_depth 180.0
set bondpad_size 70.0
# TopMetal2 between each bond pad and its I/O cell: the kit recommends
# 7 um of exit metal from a pad opening (Pad.fR), and the I/O cell's own
# pad pin is 3 um deep with another net 5.5 um behind it
set bondpad_exit 7.0
set bondpad_master bondpad_70x77
set seal_ring_offset 70.0
set ring_space 70.56

# Pads
# Each side is listed in placement order: west and east from south to
# north, north and south from west to east.
set pads_west {
  sym_clk sym_valid sym_frame
  sym_i_0 sym_i_1 sym_i_2 sym_i_3 sym_i_4 sym_i_5
  vss_west vdd_west
  sym_q_0 sym_q_1 sym_q_2 sym_q_3 sym_q_4 sym_q_5
  sym_csi_0 sym_csi_1 rst_n core_clk
}
set pads_north {
  sram_addr_0 sram_addr_1 sram_addr_2 sram_addr_3 sram_addr_4
  sram_addr_5 sram_addr_6 sram_addr_7 sram_addr_8 sram_addr_9
  iovss_north vss_north vdd_north iovdd_north
  sram_addr_10 sram_addr_11 sram_addr_12 sram_addr_13 sram_addr_14
  sram_addr_15 sram_addr_16 sram_addr_17 sram_addr_18 sram_addr_19
}
set pads_east {
  sram_dq_0 sram_dq_1 sram_dq_2 sram_dq_3 sram_dq_4
  sram_dq_5 sram_dq_6 sram_dq_7 sram_dq_8 sram_dq_9
  iovss_east vss_east vdd_east iovdd_east
  sram_dq_10 sram_dq_11 sram_dq_12 sram_dq_13 sram_dq_14 sram_dq_15
  sram_oe_n sram_we_n sram_ce_n sram_clk
}
set pads_south {
  spi_sclk spi_cs_n spi_mosi spi_miso test_mode
  ts_clk ts_valid ts_sync
  vss_south vdd_south iovss_south
  ts_data_0 ts_data_1 ts_data_2 ts_data_3
  ts_data_4 ts_data_5 ts_data_6 ts_data_7
}
set physical_only_cells {sg13g2_Filler* sg13g2_Corner bondpad_70x77}
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Macros
# Each column is listed north to south as rows of one or two macros.
# A pair faces a common channel with its pin edges, and a single macro
# faces the channel below it.
set macro_halo 40.0
set channel_track_pitch 0.42
set channel_layers 2
set channel_track_use 0.5
set scan_flop_area 69.0
set channel_cell_density 0.5
set macro_rows_west {
  {u_post_mem0 u_post_mem1}
  {u_post_mem2 u_post_mem3}
  {u_chk_mem0 u_chk_mem1}
  {u_chk_mem2}
}
set macro_rows_east {
  {u_vc_fifo_mem0 u_vc_fifo_mem1}
  {u_vc_fifo_mem2 u_vc_fifo_mem3}
  {u_llr_mem0 u_llr_mem1}
  {u_dec_mem}
}
set macro_master_pattern RM_IHPSG13_*

# Power grid
set ring_width 10.0
set ring_spacing 4.0
set ring_offset 8.0
set mesh_width 4.0
set mesh_pitch 60.0
set macro_strap_width 2.0
set macro_strap_pitch 12.0

# Scan
set scan_chain_count 8
set scan_swap_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_skip_pattern *stagger_phase_q*
set scan_kept_count 2
set scan_in_pads {
  u_pad_sym_i_0 u_pad_sym_i_1 u_pad_sym_i_2 u_pad_sym_i_3
  u_pad_sym_i_4 u_pad_sym_i_5 u_pad_sym_q_0 u_pad_sym_q_1
}
set scan_out_mux_regexp {g_scan_out\\?\[([0-7])\\?\]\.u_mux$}
set scan_enable_pads {u_pad_test_mode u_pad_sym_valid}
set scan_enable_master sg13g2_and2_1
set group_gate_regexp {u_group_gate([0-3])}
set scan_domain_order {u_pad_sym_clk u_pad_core_clk u_pad_spi_sclk}
set sync_first_stage_patterns {*sync*stage1_q*}
set chain_balance 0.05
set group_share_limit 0.30

# Placement and routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set lowest_signal_layer Metal1
set highest_signal_layer Metal5
set place_density 0.62
set setup_slack_target -0.43

# Stage procedures
proc stop_stage {message} {
  puts "Error: $message"
  exit 1
}

proc read_timing_views {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_timing_views
  read_db $::layout_dir/$name.odb
}

# Read the constraints and stop on any that match nothing
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::sdc_file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set unmatched [regexp -all -line {not found|does nothing} $messages]
  if {$unmatched > 0} {
    stop_stage "$unmatched constraints in $::sdc_file match nothing"
  }
  source $::platform_dir/setRC.tcl
}

# Stop on endpoints that no constraint reaches
# A forwarded clock's output port is the source of its generated clock,
# not a data endpoint, so it is left out.
proc check_constraint_coverage {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set messages [sta::redirect_string_end]
  set untimed {}
  set listing 0
  foreach line [split $messages \n] {
    if {[regexp {^Warning: There (is|are) \d+ (unconstrained endpoint|unclocked)} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
      if {$name ni $sources} {
        lappend untimed $name
      }
    } else {
      set listing 0
    }
  }
  if {[llength $untimed] > 0} {
    puts "Untimed: [join [lrange $untimed 0 19] { }]"
    stop_stage "the constraints leave [llength $untimed] endpoints or clock pins untimed"
  }
}

# Save the database, and for other tools a DEF and a netlist
# The netlist leaves out the pad ring's physical cells, which have no
# function.
# Pad the pad inputs that hold repair leaves
# Repair leaves paths into inout ports alone, such as the SRAM data
# output enable, which reaches sixteen pads from one register. Delay
# cells go on the common net where every load misses, else at the pins.
# The command that renews the parasitics after each round is given, and
# the new cells are returned.
proc pad_hold_repair {margin delay_cell update} {
  set cells {}
  for {set round 0} {$round < 12} {incr round} {
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isPad]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {c2p c2p_en} && [$iterm getNet] ne "NULL"} {
          set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {[llength $pin] == 1 && [get_property $pin slack_min] < $margin} {
            dict lappend missing [$iterm getNet] $iterm
          }
        }
      }
    }
    if {[dict size $missing] == 0} {
      break
    }
    dict for {net iterms} $missing {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == [llength $iterms]} {
        lappend cells [insert_buffer -buffer_cell $delay_cell -net [$net getName] \
          -buffer_name pad_hold -net_name pad_hold]
      } else {
        set names [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend cells [insert_buffer -buffer_cell $delay_cell -load_pins $names -load_pins_on_diff_nets \
          -buffer_name pad_hold -net_name pad_hold]
      }
    }
    uplevel #0 $update
    puts "Round [expr {$round + 1}]: delayed [dict size $missing] pad nets"
  }
  return $cells
}

proc save_stage {name {with_views 0}} {
  write_db $::layout_dir/$name.odb
  puts "Saved $::layout_dir/$name.odb"
  if {$with_views} {
    write_def $::layout_dir/$name.def
    write_verilog -remove_cells $::physical_only_cells $::layout_dir/$name.v
    puts "Saved $::layout_dir/$name.def and $::layout_dir/$name.v"
  }
}
