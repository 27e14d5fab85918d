{
  "top": "chepstow",
  "files": [
    "rtl/chepstow_pkg.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/clk_rst.sv",
    "rtl/spi_target.sv",
    "rtl/spi_regs.sv",
    "rtl/mbist.sv",
    "rtl/sym_in.sv",
    "rtl/tdi.sv",
    "rtl/xsram_if.sv",
    "rtl/demap.sv",
    "rtl/llr_ring.sv",
    "rtl/ldpc_schedule_rom.sv",
    "rtl/ldpc_ctrl.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_unrotator.sv",
    "rtl/ldpc_lane.sv",
    "rtl/ldpc_check_store.sv",
    "rtl/ldpc_copy.sv",
    "rtl/ldpc_readout.sv",
    "rtl/ldpc.sv",
    "rtl/dec_buf.sv",
    "rtl/bch.sv",
    "rtl/ts_out.sv",
    "rtl/chepstow_core.sv",
    "rtl/chepstow.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "sym_clk",
      "period_ns": 33.069,
      "target_ns": 33.069
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chepstow_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/ext_sram.sv",
      "tb/ts_monitor.sv",
      "tb/tdi_checker.sv",
      "tb/chepstow_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained +verilator+rand+reset+2 +verilator+seed+14",
      "+test=qam_mix +verilator+rand+reset+2 +verilator+seed+15",
      "+test=depth720",
      "+test=short_frame",
      "+test=dp_reset",
      "+test=mbist",
      "+test=spi",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=sym_reset +verilator+rand+reset+2 +verilator+seed+12",
      "+test=resets_together +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chepstow_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ldpc_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
