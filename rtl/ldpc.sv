// LDPC decoder
module ldpc
  import chepstow_pkg::*;
#(
  parameter int POST_WIDTH = 7
) (
  input  logic        clk,
  input  logic [3:0]  lane_clk,
  input  logic        mem_clk,
  input  logic        bist_clk,
  input  logic        rst_n,

  // LLR ring, oldest complete block
  input  logic        blk_avail,
  input  block_info_t blk_info,
  output logic        ring_rd_req,
  output logic [8:0]  ring_rd_idx,
  input  logic        ring_rd_gnt,
  input  logic        ring_rd_valid,
  input  logic [124:0] ring_rd_data,
  output logic        blk_release,

  // Decoded-bit store
  input  logic        dec_buf_free,
  output logic        dec_wr_en,
  output logic [6:0]  dec_wr_word,
  output logic [63:0] dec_wr_data,
  output logic        dec_blk_done,
  output block_info_t dec_blk_info,

  // Status
  output logic        block_decoded,
  output logic [15:0] block_cycles,
  output logic        busy,

  // MBIST: posteriors 0-3, FIFO 4-7, check messages 8-10
  input  mbist_bus_t  bist,
  output logic [10:0] bist_fail
);

endmodule
