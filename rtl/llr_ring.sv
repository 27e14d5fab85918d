// LLR ring between the demapper and the decoder
module llr_ring
  import chepstow_pkg::*;
(
  input  logic         clk,
  input  logic         mem_clk,
  input  logic         bist_clk,
  input  logic         rst_n,

  // Writer (demapper)
  input  logic         wr_valid,
  input  logic [124:0] wr_data,
  output logic         wr_ready,
  input  logic         wr_blk_start,
  input  logic         wr_blk_end,
  input  logic         wr_blk_drop,
  input  block_info_t  wr_blk_info,
  output logic         overflow,

  // Reader (decoder copy): oldest complete block
  output logic         blk_avail,
  output block_info_t  blk_info,
  input  logic         rd_req,
  input  logic [8:0]   rd_idx,
  output logic         rd_gnt,
  output logic         rd_valid,
  output logic [124:0] rd_data,
  input  logic         blk_release,

  input  mbist_bus_t   bist,
  output logic [1:0]   bist_fail
);

endmodule
