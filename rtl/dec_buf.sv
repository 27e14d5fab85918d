// Decoded-bit store between the decoder and the BCH decoder
module dec_buf
  import chepstow_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        mem_clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,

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

  logic        write_buffer_q;
  logic        read_buffer_q;
  logic [1:0]  count_q;
  block_info_t info_q [2];
  logic        mem_en_q;
  logic        mem_we_q;
  logic [7:0]  mem_addr_q;
  logic [63:0] mem_wdata_q;
  logic [2:0]  read_delay_q;

  // Two block buffers, filled and emptied in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer_q <= 1'b0;
      read_buffer_q  <= 1'b0;
      count_q        <= '0;
    end else begin
      if (wr_blk_done) begin
        write_buffer_q <= !write_buffer_q;
      end
      if (blk_release) begin
        read_buffer_q <= !read_buffer_q;
      end
      count_q <= count_q + 2'(wr_blk_done) - 2'(blk_release);
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_info
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        info_q[buffer] <= '0;
      end else if (wr_blk_done && (write_buffer_q == 1'(buffer))) begin
        info_q[buffer] <= wr_blk_info;
      end
    end
  end

  assign wr_free = (count_q != 2'd2);
  assign blk_avail = (count_q != 2'd0);
  assign blk_info = info_q[read_buffer_q];

  // The decoder's write wins, the BCH read waits a cycle
  assign rd_gnt = rd_req && !wr_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en_q <= 1'b0;
      mem_we_q <= 1'b0;
    end else begin
      mem_en_q <= wr_en || rd_req;
      mem_we_q <= wr_en;
    end
  end

  // Load the address on an access and the data on a write
  logic address_clk;
  logic data_clk;

  // Every gate of a reset register also opens while rst_n is low, so that
  // the reset reaches the register in simulation from any start state.
  scan_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (!rst_n || wr_en || rd_req),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr_q <= '0;
    end else if (wr_en) begin
      mem_addr_q <= {write_buffer_q, wr_word};
    end else begin
      mem_addr_q <= {read_buffer_q, rd_word};
    end
  end

  scan_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mem_wdata_q <= wr_data;
  end

  sram_1p #(.WORDS(256), .BITS(64)) u_dec_mem (
    .clk       (clk),
    .scan_en (scan_en),
    .mem_clk   (mem_clk),
    .bist_clk  (bist_clk),
    .rst_n     (mem_rst_n),
    .en        (mem_en_q),
    .we        (mem_we_q),
    .addr      (mem_addr_q),
    .wdata     (mem_wdata_q),
    .rdata     (rd_data),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // Read data arrives three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay_q <= '0;
    end else begin
      read_delay_q <= {read_delay_q[1:0], rd_gnt};
    end
  end

  assign rd_valid = read_delay_q[2];

  a_write_into_free : assert property (@(posedge clk) disable iff (!rst_n)
    wr_en |-> wr_free && (wr_word < 7'd96));

  a_release_held : assert property (@(posedge clk) disable iff (!rst_n)
    blk_release |-> blk_avail);

endmodule
