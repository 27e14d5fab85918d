// Decoded-bit store between the decoder and the BCH decoder
module dec_buf
  import chepstow_pkg::*;
(
  input  logic        clk,
  input  logic        mem_clk,
  input  logic        bist_clk,
  input  logic        rst_n,

  // Writer (decoder), always granted
  output logic        wr_free,
  input  logic        wr_en,
  input  logic [6:0]  wr_word,
  input  logic [63:0] wr_data,
  input  logic        wr_blk_done,
  input  block_info_t wr_blk_info,

  // Reader (BCH): oldest complete block
  output logic        blk_avail,
  output block_info_t blk_info,
  input  logic        rd_req,
  input  logic [6:0]  rd_word,
  output logic        rd_gnt,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        blk_release,

  input  mbist_bus_t  bist,
  output logic        bist_fail
);

endmodule
