// LLR ring between the demapper and the decoder
module llr_ring
  import chepstow_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         mem_clk,
  input  logic         bist_clk,
  input  logic         rst_n,
  input  logic         mem_rst_n,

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

  localparam int WORDS = 512;
  localparam int DESCRIPTORS = 2;

  typedef struct packed {
    logic [8:0]  base;
    block_info_t info;
  } descriptor_t;

  logic [8:0]   write_ptr_q;
  logic [9:0]   used_q;
  logic         open_q;
  logic         dropping_q;
  logic [8:0]   open_base_q;
  block_info_t  open_info_q;
  logic         room;
  logic         write_word;
  logic         refuse;
  logic         rewind;
  logic [8:0]   open_words;
  logic         push;
  logic [9:0]   used_next;

  descriptor_t  descriptor_q [DESCRIPTORS];
  logic         head_q;
  logic         tail_q;
  logic [1:0]   count_q;

  logic         mem_en_q;
  logic         mem_we_q;
  logic [8:0]   mem_addr_q;
  logic [124:0] mem_wdata_q;
  logic [63:0]  rdata_low;
  logic [63:0]  rdata_high;
  logic [2:0]   read_delay_q;
  logic         overflow_q;

  // Account for the words of the open block
  assign room = (used_q != 10'(WORDS));
  assign wr_ready = room;
  assign write_word = wr_valid && open_q && !dropping_q && room;
  assign refuse = wr_valid && open_q && !dropping_q && !room;
  assign rewind = refuse || (wr_blk_drop && open_q && !dropping_q);
  assign open_words = write_ptr_q - open_base_q;
  assign push = write_word && wr_blk_end;

  always_comb begin
    used_next = used_q;
    if (blk_release) begin
      used_next = used_next - 10'(RING_WORDS_PER_BLOCK);
    end
    if (rewind) begin
      used_next = used_next - 10'(open_words);
    end
    if (write_word) begin
      used_next = used_next + 10'd1;
    end
  end

  // Open the write-side gate on any request from either side
  logic write_side_enable;
  logic write_side_clk;

  assign write_side_enable = wr_valid || wr_blk_start || wr_blk_drop || blk_release || overflow_q;

  // Every gate of a reset register also opens while rst_n is low, so that
  // the reset reaches the register in simulation from any start state.
  scan_clock_gate u_write_side_gate (
    .clk         (clk),
    .enable      (!rst_n || write_side_enable),
    .test_enable (scan_en),
    .gated_clk   (write_side_clk)
  );

  always_ff @(posedge write_side_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      used_q      <= '0;
      open_q      <= 1'b0;
      dropping_q  <= 1'b0;
      open_base_q <= '0;
      open_info_q <= '0;
      overflow_q  <= 1'b0;
    end else begin
      used_q     <= used_next;
      overflow_q <= refuse;
      if (rewind) begin
        write_ptr_q <= open_base_q;
      end else if (write_word) begin
        write_ptr_q <= write_ptr_q + 9'd1;
      end
      if (refuse) begin
        dropping_q <= 1'b1;
      end
      if (wr_blk_start) begin
        open_q      <= 1'b1;
        dropping_q  <= 1'b0;
        open_base_q <= rewind ? open_base_q : write_ptr_q;
        open_info_q <= wr_blk_info;
      end else if (wr_blk_drop || (wr_valid && wr_blk_end)) begin
        open_q     <= 1'b0;
        dropping_q <= 1'b0;
      end
    end
  end

  assign overflow = overflow_q;

  // Complete blocks, oldest first
  for (genvar entry = 0; entry < DESCRIPTORS; entry++) begin : g_descriptor
    logic        descriptor_clk;
    descriptor_t entry_q;

    scan_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (!rst_n || (push && (tail_q == 1'(entry)))),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q.base <= open_base_q;
        entry_q.info <= open_info_q;
      end
    end

    assign descriptor_q[entry] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q  <= 1'b0;
      tail_q  <= 1'b0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= !tail_q;
      end
      if (blk_release) begin
        head_q <= !head_q;
      end
      count_q <= count_q + 2'(push) - 2'(blk_release);
    end
  end

  assign blk_avail = (count_q != 2'd0);
  assign blk_info = descriptor_q[head_q].info;

  // Writes go first, the copy waits a cycle
  assign rd_gnt = rd_req && !write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en_q <= 1'b0;
      mem_we_q <= 1'b0;
    end else begin
      mem_en_q <= write_word || rd_req;
      mem_we_q <= write_word;
    end
  end

  // Load the address on an access and the data on a write
  logic address_clk;
  logic data_clk;

  scan_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (!rst_n || write_word || rd_req),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr_q <= '0;
    end else if (write_word) begin
      mem_addr_q <= write_ptr_q;
    end else begin
      mem_addr_q <= descriptor_q[head_q].base + rd_idx;
    end
  end

  scan_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_word),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mem_wdata_q <= wr_data;
  end

  sram_1p #(.WORDS(WORDS), .BITS(64)) u_llr_mem0 (
    .clk       (clk),
    .scan_en (scan_en),
    .mem_clk   (mem_clk),
    .bist_clk  (bist_clk),
    .rst_n     (mem_rst_n),
    .en        (mem_en_q),
    .we        (mem_we_q),
    .addr      (mem_addr_q),
    .wdata     (mem_wdata_q[63:0]),
    .rdata     (rdata_low),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  sram_1p #(.WORDS(WORDS), .BITS(64)) u_llr_mem1 (
    .clk       (clk),
    .scan_en (scan_en),
    .mem_clk   (mem_clk),
    .bist_clk  (bist_clk),
    .rst_n     (mem_rst_n),
    .en        (mem_en_q),
    .we        (mem_we_q),
    .addr      (mem_addr_q),
    .wdata     ({3'b000, mem_wdata_q[124:64]}),
    .rdata     (rdata_high),
    .bist      (bist),
    .bist_fail (bist_fail[1])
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
  assign rd_data = {rdata_high[60:0], rdata_low};

  a_write_alone : assert property (@(posedge clk) disable iff (!rst_n)
    wr_valid |-> !wr_blk_start && !wr_blk_drop);

  a_release_held : assert property (@(posedge clk) disable iff (!rst_n)
    blk_release |-> blk_avail);

  a_read_held : assert property (@(posedge clk) disable iff (!rst_n)
    rd_req |-> blk_avail && (rd_idx < 9'(RING_WORDS_PER_BLOCK)));

endmodule
