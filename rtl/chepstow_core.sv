// Chepstow-FEC core
module chepstow_core
  import chepstow_pkg::*;
#(
  parameter int POST_WIDTH = 7
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Symbol input
  input  logic        sym_clk,
  input  logic        sym_valid,
  input  logic        sym_frame,
  input  logic [5:0]  sym_i,
  input  logic [5:0]  sym_q,
  input  logic [1:0]  sym_csi,

  // External SRAM
  output logic        sram_clk,
  output logic [19:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic [15:0] sram_dq_out,
  output logic        sram_dq_oe,
  input  logic [15:0] sram_dq_in,

  // Transport stream
  output logic        ts_clk,
  output logic [7:0]  ts_data,
  output logic        ts_valid,
  output logic        ts_sync,

  // SPI target
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Scan
  output logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic [3:0] group_clk;
  logic       mem_clk;
  logic       bist_clk;
  logic       sym_clk_muxed;
  logic       spi_clk;
  logic       core_rst_n;
  logic       dp_rst_n;
  logic       sym_core_rst_n;
  logic       sym_rst_n;
  logic       spi_clear_n;
  logic       sram_phase;
  logic       ts_phase;
  logic       ts_launch;

  logic       dp_reset;
  logic       sym_reset;
  logic       mbist_hold;
  logic       bist_clock_on;

  clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .sym_clk_pin    (sym_clk),
    .spi_sclk_pin   (spi_sclk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .sym_valid_pin  (sym_valid),
    .spi_cs_n       (spi_cs_n),
    .dp_reset       (dp_reset),
    .sym_reset      (sym_reset),
    .mbist_hold     (mbist_hold),
    .bist_clock_on  (bist_clock_on),
    .group_clk      (group_clk),
    .mem_clk        (mem_clk),
    .bist_clk       (bist_clk),
    .sym_clk        (sym_clk_muxed),
    .spi_clk        (spi_clk),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .dp_rst_n       (dp_rst_n),
    .sym_core_rst_n (sym_core_rst_n),
    .sym_rst_n      (sym_rst_n),
    .spi_clear_n    (spi_clear_n),
    .sram_clk       (sram_clk),
    .sram_phase     (sram_phase),
    .ts_clk         (ts_clk),
    .ts_phase       (ts_phase),
    .ts_launch      (ts_launch)
  );

  // MBIST bus and failures
  mbist_bus_t            bist;
  logic [NUM_MACROS-1:0] bist_fail;

  // Symbol input
  logic                   symbol_valid;
  logic [SYMBOL_BITS-1:0] symbol_data;
  logic                   symbol_ready;
  logic                   sym_overflow;

  sym_in u_sym_in (
    .sym_clk      (sym_clk_muxed),
    .sym_rst_n    (sym_rst_n),
    .sym_valid    (sym_valid),
    .sym_frame    (sym_frame),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_csi      (sym_csi),
    .clk          (group_clk[1]),
    .scan_en      (scan_en),
    .rst_n        (sym_core_rst_n),
    .dp_rst_n     (dp_rst_n),
    .out_valid    (symbol_valid),
    .out_data     (symbol_data),
    .out_ready    (symbol_ready),
    .sym_overflow (sym_overflow)
  );

  // Deinterleaver and its SRAM port
  logic                   depth_720;
  logic                   sram_req_valid;
  logic [19:0]            sram_req_addr;
  logic [15:0]            sram_req_wdata;
  logic                   sram_req_ready;
  logic                   sram_rsp_valid;
  logic [15:0]            sram_rsp_data;
  logic                   deinterleaved_valid;
  logic [SYMBOL_BITS-1:0] deinterleaved_data;
  logic                   deinterleaved_ready;
  logic                   frame_mark;

  tdi u_tdi (
    .clk        (group_clk[1]),
    .scan_en    (scan_en),
    .rst_n      (dp_rst_n),
    .depth_720  (depth_720),
    .in_valid   (symbol_valid),
    .in_data    (symbol_data),
    .in_ready   (symbol_ready),
    .req_valid  (sram_req_valid),
    .req_addr   (sram_req_addr),
    .req_wdata  (sram_req_wdata),
    .req_ready  (sram_req_ready),
    .rsp_valid  (sram_rsp_valid),
    .rsp_data   (sram_rsp_data),
    .out_valid  (deinterleaved_valid),
    .out_data   (deinterleaved_data),
    .out_ready  (deinterleaved_ready),
    .frame_mark (frame_mark)
  );

  xsram_if u_xsram_if (
    .clk         (group_clk[1]),
    .scan_en     (scan_en),
    .rst_n       (dp_rst_n),
    .pin_rst_n   (core_rst_n),
    .sram_phase  (sram_phase),
    .test_mode   (test_mode),
    .req_valid   (sram_req_valid),
    .req_addr    (sram_req_addr),
    .req_wdata   (sram_req_wdata),
    .req_ready   (sram_req_ready),
    .rsp_valid   (sram_rsp_valid),
    .rsp_data    (sram_rsp_data),
    .sram_addr   (sram_addr),
    .sram_ce_n   (sram_ce_n),
    .sram_we_n   (sram_we_n),
    .sram_oe_n   (sram_oe_n),
    .sram_dq_out (sram_dq_out),
    .sram_dq_en  (sram_dq_oe),
    .sram_dq_in  (sram_dq_in)
  );

  // Demapper and LLR ring
  frame_cfg_t   cfg;
  logic         llr_wr_valid;
  logic [124:0] llr_wr_data;
  logic         llr_wr_blk_start;
  logic         llr_wr_blk_end;
  logic         llr_wr_blk_drop;
  block_info_t  llr_wr_blk_info;
  logic         llr_overflow;

  demap u_demap (
    .clk          (group_clk[2]),
    .scan_en      (scan_en),
    .rst_n        (dp_rst_n),
    .cfg          (cfg),
    .in_valid     (deinterleaved_valid),
    .in_data      (deinterleaved_data),
    .in_ready     (deinterleaved_ready),
    .wr_valid     (llr_wr_valid),
    .wr_data      (llr_wr_data),
    .wr_blk_start (llr_wr_blk_start),
    .wr_blk_end   (llr_wr_blk_end),
    .wr_blk_drop  (llr_wr_blk_drop),
    .wr_blk_info  (llr_wr_blk_info)
  );

  logic         ring_blk_avail;
  block_info_t  ring_blk_info;
  logic         ring_rd_req;
  logic [8:0]   ring_rd_idx;
  logic         ring_rd_gnt;
  logic         ring_rd_valid;
  logic [124:0] ring_rd_data;
  logic         ring_blk_release;

  llr_ring u_llr_ring (
    .clk          (group_clk[2]),
    .scan_en      (scan_en),
    .mem_clk      (mem_clk),
    .bist_clk     (bist_clk),
    .rst_n        (dp_rst_n),
    .mem_rst_n    (core_rst_n),
    .wr_valid     (llr_wr_valid),
    .wr_data      (llr_wr_data),
    .wr_ready     (),
    .wr_blk_start (llr_wr_blk_start),
    .wr_blk_end   (llr_wr_blk_end),
    .wr_blk_drop  (llr_wr_blk_drop),
    .wr_blk_info  (llr_wr_blk_info),
    .overflow     (llr_overflow),
    .blk_avail    (ring_blk_avail),
    .blk_info     (ring_blk_info),
    .rd_req       (ring_rd_req),
    .rd_idx       (ring_rd_idx),
    .rd_gnt       (ring_rd_gnt),
    .rd_valid     (ring_rd_valid),
    .rd_data      (ring_rd_data),
    .blk_release  (ring_blk_release),
    .bist         (bist),
    .bist_fail    (bist_fail[12:11])
  );

  // LDPC decoder
  logic        dec_wr_free;
  logic        dec_wr_en;
  logic [6:0]  dec_wr_word;
  logic [63:0] dec_wr_data;
  logic        dec_blk_done;
  block_info_t dec_blk_info;
  logic        block_decoded;
  logic [15:0] block_cycles;

  // Lane clock groups
  // Group 0 also clocks the decoder's control and memory registers, so it
  // takes two lanes and groups 2 and 3 take five, to keep every group at or
  // below 30% of the flip-flops.
  logic [15:0] lane_clk;

  assign lane_clk[1:0]   = {2{group_clk[0]}};
  assign lane_clk[5:2]   = {4{group_clk[1]}};
  assign lane_clk[10:6]  = {5{group_clk[2]}};
  assign lane_clk[15:11] = {5{group_clk[3]}};

  ldpc #(
    .POST_WIDTH (POST_WIDTH)
  ) u_ldpc (
    .clk           (group_clk[0]),
    .scan_en       (scan_en),
    .lane_clk      (lane_clk),
    .mem_clk       (mem_clk),
    .bist_clk      (bist_clk),
    .rst_n         (dp_rst_n),
    .mem_rst_n     (core_rst_n),
    .blk_avail     (ring_blk_avail),
    .blk_info      (ring_blk_info),
    .ring_rd_req   (ring_rd_req),
    .ring_rd_idx   (ring_rd_idx),
    .ring_rd_gnt   (ring_rd_gnt),
    .ring_rd_valid (ring_rd_valid),
    .ring_rd_data  (ring_rd_data),
    .blk_release   (ring_blk_release),
    .dec_buf_free  (dec_wr_free),
    .dec_wr_en     (dec_wr_en),
    .dec_wr_word   (dec_wr_word),
    .dec_wr_data   (dec_wr_data),
    .dec_blk_done  (dec_blk_done),
    .dec_blk_info  (dec_blk_info),
    .block_decoded (block_decoded),
    .block_cycles  (block_cycles),
    .busy          (),
    .bist          (bist),
    .bist_fail     (bist_fail[10:0])
  );

  // Decoded-bit store
  logic        bch_blk_avail;
  block_info_t bch_blk_info;
  logic        bch_rd_req;
  logic [6:0]  bch_rd_word;
  logic        bch_rd_gnt;
  logic        bch_rd_valid;
  logic [63:0] bch_rd_data;
  logic        bch_blk_release;

  dec_buf u_dec_buf (
    .clk         (group_clk[2]),
    .scan_en     (scan_en),
    .mem_clk     (mem_clk),
    .bist_clk    (bist_clk),
    .rst_n       (dp_rst_n),
    .mem_rst_n     (core_rst_n),
    .wr_free     (dec_wr_free),
    .wr_en       (dec_wr_en),
    .wr_word     (dec_wr_word),
    .wr_data     (dec_wr_data),
    .wr_blk_done (dec_blk_done),
    .wr_blk_info (dec_blk_info),
    .blk_avail   (bch_blk_avail),
    .blk_info    (bch_blk_info),
    .rd_req      (bch_rd_req),
    .rd_word     (bch_rd_word),
    .rd_gnt      (bch_rd_gnt),
    .rd_valid    (bch_rd_valid),
    .rd_data     (bch_rd_data),
    .blk_release (bch_blk_release),
    .bist        (bist),
    .bist_fail   (bist_fail[13])
  );

  // BCH decoder and stream output
  logic       info_valid;
  logic       info_bit;
  logic       info_block_start;
  logic [1:0] info_block_index;
  logic [1:0] info_block_rate;
  logic       info_ready;
  logic       bch_corrected;
  logic       bch_failed;
  logic [7:0] stream_data;
  logic       packet_sent;
  logic       sync_error;

  bch u_bch (
    .clk             (group_clk[2]),
    .scan_en         (scan_en),
    .rst_n           (dp_rst_n),
    .blk_avail       (bch_blk_avail),
    .blk_info        (bch_blk_info),
    .rd_req          (bch_rd_req),
    .rd_word         (bch_rd_word),
    .rd_gnt          (bch_rd_gnt),
    .rd_valid        (bch_rd_valid),
    .rd_data         (bch_rd_data),
    .blk_release     (bch_blk_release),
    .out_valid       (info_valid),
    .out_bit         (info_bit),
    .out_block_start (info_block_start),
    .out_block_index (info_block_index),
    .out_block_rate  (info_block_rate),
    .out_ready       (info_ready),
    .bch_corrected   (bch_corrected),
    .bch_failed      (bch_failed)
  );

  ts_out u_ts_out (
    .clk            (group_clk[2]),
    .scan_en        (scan_en),
    .rst_n          (dp_rst_n),
    .pin_rst_n      (core_rst_n),
    .ts_phase       (ts_phase),
    .ts_launch      (ts_launch),
    .in_valid       (info_valid),
    .in_bit         (info_bit),
    .in_block_start (info_block_start),
    .in_block_index (info_block_index),
    .in_block_rate  (info_block_rate),
    .in_ready       (info_ready),
    .ts_data        (stream_data),
    .ts_valid       (ts_valid),
    .ts_sync        (ts_sync),
    .packet_sent    (packet_sent),
    .sync_error     (sync_error)
  );

  // Registers and MBIST
  logic                  mbist_start;
  logic                  mbist_busy;
  logic                  mbist_done;
  logic [NUM_MACROS-1:0] mbist_fail;

  spi_regs u_spi_regs (
    .clk           (group_clk[3]),
    .scan_en       (scan_en),
    .rst_n         (core_rst_n),
    .spi_clk       (spi_clk),
    .spi_rst_n     (rst_n),
    .spi_clear_n   (spi_clear_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .sym_overflow  (sym_overflow),
    .llr_overflow  (llr_overflow),
    .frame_mark    (frame_mark),
    .block_decoded (block_decoded),
    .block_cycles  (block_cycles),
    .bch_corrected (bch_corrected),
    .bch_failed    (bch_failed),
    .packet_sent   (packet_sent),
    .sync_error    (sync_error),
    .dp_in_reset   (!dp_rst_n),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_start   (mbist_start),
    .cfg           (cfg),
    .depth_720     (depth_720),
    .dp_reset      (dp_reset),
    .sym_reset     (sym_reset)
  );

  mbist u_mbist (
    .clk           (group_clk[3]),
    .scan_en       (scan_en),
    .rst_n         (core_rst_n),
    .start         (mbist_start),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .hold          (mbist_hold),
    .bist_clock_on (bist_clock_on),
    .bist          (bist),
    .bist_fail     (bist_fail)
  );

  // Scan outputs on the stream pads
  // The layout flow replaces the tie on each scan_out bit with the end of a
  // chain. The muxes are kit cells, so synthesis cannot fold the tie into them.
  assign scan_out = 8'h00;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
    sg13g2_mux2_1 u_mux (
      .A0 (stream_data[bit_index]),
      .A1 (scan_out[bit_index]),
      .S  (test_mode),
      .X  (ts_data[bit_index])
    );
  end

endmodule
