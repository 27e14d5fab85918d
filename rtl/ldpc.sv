// LDPC decoder
module ldpc
  import chepstow_pkg::*;
#(
  parameter int POST_WIDTH = 7
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [15:0] lane_clk,
  input  logic        mem_clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,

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

  localparam int W = POST_WIDTH;

  // Decoder control
  logic [2:0]  phase;
  logic        copy_start;
  logic        copy_active;
  logic        copy_word_valid;
  logic [8:0]  copy_word_addr;
  logic [79:0] copy_word_llrs;
  logic        readout_start;
  logic        readout_active;
  logic        readout_read_valid;
  logic [8:0]  readout_read_addr;
  logic [5:0]  copy_columns;
  logic [5:0]  readout_columns;
  logic        post_rd_en;
  logic [8:0]  post_rd_addr;
  logic        post_wr_en;
  logic [8:0]  post_wr_addr;
  logic        write_from_copy;
  logic        merge_word0;
  logic [15:0] merge_high;
  logic [3:0]  rot_offset;
  logic [15:0] rot_wrap;
  logic        rot_use_first;
  logic        first_load;
  logic [3:0]  unrot_offset;
  logic [15:0] unrot_wrap;
  logic        unrot_save_first;
  logic        next_iter0;
  logic [4:0]  next_position;
  logic        m_valid;
  logic        m_clear;
  logic        m_last;
  logic [4:0]  m_position;
  logic        next_ring;
  logic [4:0]  r_position;
  logic        new_signs_valid;
  logic        fifo_wr_en;
  logic [7:0]  fifo_wr_addr;
  logic        fifo_rd_en;
  logic [7:0]  fifo_rd_addr;
  logic        read_valid;
  logic [8:0]  read_index;
  logic [4:0]  read_position;
  logic [5:0]  read_layer;
  logic        read_iter0;
  logic        read_ring;
  logic        back_valid;
  logic [8:0]  back_index;
  logic [4:0]  back_position;
  logic [5:0]  back_layer;
  logic        late_valid;
  logic [8:0]  late_index;
  logic [3:0]  planes;
  logic [5:0]  layers;
  logic [8:0]  sign_start1;
  logic [8:0]  sign_start0;
  logic [8:0]  sign_offset0;
  logic [8:0]  sign_offset1;
  logic [8:0]  sign_offset2;

  ldpc_ctrl u_ctrl (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (rst_n),
    .blk_avail          (blk_avail),
    .blk_info           (blk_info),
    .dec_buf_free       (dec_buf_free),
    .copy_start         (copy_start),
    .copy_active        (copy_active),
    .copy_word_valid    (copy_word_valid),
    .copy_word_addr     (copy_word_addr),
    .readout_start      (readout_start),
    .readout_active     (readout_active),
    .readout_read_valid (readout_read_valid),
    .readout_read_addr  (readout_read_addr),
    .readout_done       (dec_blk_done),
    .copy_columns       (copy_columns),
    .readout_columns    (readout_columns),
    .dec_blk_info       (dec_blk_info),
    .block_decoded      (block_decoded),
    .block_cycles       (block_cycles),
    .busy               (busy),
    .phase              (phase),
    .post_rd_en         (post_rd_en),
    .post_rd_addr       (post_rd_addr),
    .post_wr_en         (post_wr_en),
    .post_wr_addr       (post_wr_addr),
    .write_from_copy    (write_from_copy),
    .merge_word0        (merge_word0),
    .merge_high         (merge_high),
    .rot_offset         (rot_offset),
    .rot_wrap           (rot_wrap),
    .rot_use_first      (rot_use_first),
    .first_load         (first_load),
    .unrot_offset       (unrot_offset),
    .unrot_wrap         (unrot_wrap),
    .unrot_save_first   (unrot_save_first),
    .next_iter0         (next_iter0),
    .next_position      (next_position),
    .next_ring          (next_ring),
    .m_valid            (m_valid),
    .m_clear            (m_clear),
    .m_last             (m_last),
    .m_position         (m_position),
    .r_position         (r_position),
    .new_signs_valid    (new_signs_valid),
    .fifo_wr_en         (fifo_wr_en),
    .fifo_wr_addr       (fifo_wr_addr),
    .fifo_rd_en         (fifo_rd_en),
    .fifo_rd_addr       (fifo_rd_addr),
    .read_valid         (read_valid),
    .read_index         (read_index),
    .read_position      (read_position),
    .read_layer         (read_layer),
    .read_iter0         (read_iter0),
    .read_ring          (read_ring),
    .back_valid         (back_valid),
    .back_index         (back_index),
    .back_position      (back_position),
    .back_layer         (back_layer),
    .late_valid         (late_valid),
    .late_index         (late_index),
    .planes             (planes),
    .layers             (layers),
    .sign_start1        (sign_start1),
    .sign_start0        (sign_start0),
    .sign_offset0       (sign_offset0),
    .sign_offset1       (sign_offset1),
    .sign_offset2       (sign_offset2)
  );

  // Load and read out blocks
  ldpc_copy u_copy (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (rst_n),
    .start              (copy_start),
    .systematic_columns (copy_columns),
    .active             (copy_active),
    .ring_rd_req        (ring_rd_req),
    .ring_rd_idx        (ring_rd_idx),
    .ring_rd_gnt        (ring_rd_gnt),
    .ring_rd_valid      (ring_rd_valid),
    .ring_rd_data       (ring_rd_data),
    .blk_release        (blk_release),
    .word_valid         (copy_word_valid),
    .word_addr          (copy_word_addr),
    .word_llrs          (copy_word_llrs)
  );

  logic [16*W-1:0] post_read;

  ldpc_readout #(
    .POST_WIDTH (W)
  ) u_readout (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (rst_n),
    .start              (readout_start),
    .systematic_columns (readout_columns),
    .active             (readout_active),
    .read_valid         (readout_read_valid),
    .read_addr          (readout_read_addr),
    .read_data          (post_read),
    .dec_wr_en          (dec_wr_en),
    .dec_wr_word        (dec_wr_word),
    .dec_wr_data        (dec_wr_data),
    .dec_blk_done       (dec_blk_done)
  );

  // Unpack the posterior words
  logic [31:0]     post_rd_data [4];
  logic [16*W-1:0] post_write_q;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      post_read[slot*W +: W] = post_rd_data[slot / 4][(slot % 4)*W +: W];
    end
  end

  logic [31:0] post_wr_data [4];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      post_wr_data[macro] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        post_wr_data[macro][lane*W +: W] = post_write_q[(macro*4 + lane)*W +: W];
      end
    end
  end

  sram_2p #(.WORDS(512), .BITS(32)) u_post_mem0 (
    .clk (clk), .mem_clk (mem_clk), .bist_clk (bist_clk), .rst_n (mem_rst_n),
    .scan_en (scan_en),
    .wr_en (post_wr_en), .wr_addr (post_wr_addr), .wr_data (post_wr_data[0]),
    .rd_en (post_rd_en), .rd_addr (post_rd_addr), .rd_data (post_rd_data[0]),
    .bist (bist), .bist_fail (bist_fail[0])
  );

  sram_2p #(.WORDS(512), .BITS(32)) u_post_mem1 (
    .clk (clk), .mem_clk (mem_clk), .bist_clk (bist_clk), .rst_n (mem_rst_n),
    .scan_en (scan_en),
    .wr_en (post_wr_en), .wr_addr (post_wr_addr), .wr_data (post_wr_data[1]),
    .rd_en (post_rd_en), .rd_addr (post_rd_addr), .rd_data (post_rd_data[1]),
    .bist (bist), .bist_fail (bist_fail[1])
  );

  sram_2p #(.WORDS(512), .BITS(32)) u_post_mem2 (
    .clk (clk), .mem_clk (mem_clk), .bist_clk (bist_clk), .rst_n (mem_rst_n),
    .scan_en (scan_en),
    .wr_en (post_wr_en), .wr_addr (post_wr_addr), .wr_data (post_wr_data[2]),
    .rd_en (post_rd_en), .rd_addr (post_rd_addr), .rd_data (post_rd_data[2]),
    .bist (bist), .bist_fail (bist_fail[2])
  );

  sram_2p #(.WORDS(512), .BITS(32)) u_post_mem3 (
    .clk (clk), .mem_clk (mem_clk), .bist_clk (bist_clk), .rst_n (mem_rst_n),
    .scan_en (scan_en),
    .wr_en (post_wr_en), .wr_addr (post_wr_addr), .wr_data (post_wr_data[3]),
    .rd_en (post_rd_en), .rd_addr (post_rd_addr), .rd_data (post_rd_data[3]),
    .bist (bist), .bist_fail (bist_fail[3])
  );

  // Keep previous and first words
  logic [16*W-1:0] previous_q;
  logic [16*W-1:0] first_q;
  logic [16*W-1:0] rotated;

  always_ff @(posedge clk) begin
    previous_q <= post_read;
  end

  // Load the first word through its own gate, once a slot
  logic first_clk;

  scan_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_q <= post_read;
  end

  ldpc_rotator #(
    .POST_WIDTH (W)
  ) u_rotator (
    .current   (rot_use_first ? first_q : post_read),
    .previous  (previous_q),
    .offset    (rot_offset),
    .wrap      (rot_wrap),
    .lanes     (rotated)
  );

  // Connect the lanes
  logic [16*W-1:0] q_values;
  logic [16*W-1:0] fifo_read;
  logic [16*W-1:0] p_new;
  logic [15:0]     next_old_signs;
  logic [15:0]     new_signs;
  logic            stage_load;
  logic            stage_ring;
  logic [2:0]      stage_index;
  logic [2:0]      stage_keep;
  logic [191:0]    stage_data;
  logic [191:0]    record_data;

  // Count the ring phase
  // Every lane keeps its old rings in place and finds stage 0 at this entry. It runs in
  // step with the slot phase, as the lanes' old ring loads come only at slot phases 2 and 6.
  logic [2:0] ring_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_phase <= '0;
    end else begin
      ring_phase <= ring_phase + 3'd1;
    end
  end

  a_ring_phase : assert property (@(posedge clk) disable iff (!rst_n)
    ring_phase == phase);

  a_load_on_half : assert property (@(posedge clk) disable iff (!rst_n)
    stage_load |-> ring_phase[1:0] == 2'd2);

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [11:0] stage_bits;
    logic [11:0] record_bits;

    // Route bit j of each unit
    for (genvar unit = 0; unit < 12; unit++) begin : g_unit
      assign stage_bits[unit] = stage_data[(unit / 4)*64 + (unit % 4)*16 + lane];
      assign record_data[(unit / 4)*64 + (unit % 4)*16 + lane] = record_bits[unit];
    end

    ldpc_lane #(
      .POST_WIDTH (W)
    ) u_lane (
      .clk          (lane_clk[lane]),
      .scan_en      (scan_en),
      .ring_phase   (ring_phase),
      .rotated      (rotated[lane*W +: W]),
      .next_iter0    (next_iter0),
      .next_position (next_position),
      .next_ring     (next_ring),
      .next_sign_old (next_old_signs[lane]),
      .q_value      (q_values[lane*W +: W]),
      .m_valid      (m_valid),
      .m_last       (m_last),
      .m_clear      (m_clear),
      .m_position   (m_position),
      .stage_load   (stage_load),
      .stage_ring   (stage_ring),
      .stage_index  (stage_index),
      .stage_keep   (stage_keep),
      .stage_bits   (stage_bits),
      .fifo_q       (fifo_read[lane*W +: W]),
      .r_position   (r_position),
      .r_sign       (new_signs[lane]),
      .p_new        (p_new[lane*W +: W]),
      .record_index (3'(r_position)),
      .record_bits  (record_bits)
    );
  end

  // Pack the FIFO words
  logic [31:0] fifo_rd_data [4];

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      fifo_read[slot*W +: W] = fifo_rd_data[slot / 4][(slot % 4)*W +: W];
    end
  end

  logic [31:0] fifo_wr_data [4];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      fifo_wr_data[macro] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        fifo_wr_data[macro][lane*W +: W] = q_values[(macro*4 + lane)*W +: W];
      end
    end
  end

  sram_2p #(.WORDS(256), .BITS(32)) u_vc_fifo_mem0 (
    .clk (clk), .mem_clk (mem_clk), .bist_clk (bist_clk), .rst_n (mem_rst_n),
    .scan_en (scan_en),
    .wr_en (fifo_wr_en), .wr_addr (fifo_wr_addr), .wr_data (fifo_wr_data[0]),
    .rd_en (fifo_rd_en), .rd_addr (fifo_rd_addr), .rd_data (fifo_rd_data[0]),
    .bist (bist), .bist_fail (bist_fail[4])
  );

  sram_2p #(.WORDS(256), .BITS(32)) u_vc_fifo_mem1 (
    .clk (clk), .mem_clk (mem_clk), .bist_clk (bist_clk), .rst_n (mem_rst_n),
    .scan_en (scan_en),
    .wr_en (fifo_wr_en), .wr_addr (fifo_wr_addr), .wr_data (fifo_wr_data[1]),
    .rd_en (fifo_rd_en), .rd_addr (fifo_rd_addr), .rd_data (fifo_rd_data[1]),
    .bist (bist), .bist_fail (bist_fail[5])
  );

  sram_2p #(.WORDS(256), .BITS(32)) u_vc_fifo_mem2 (
    .clk (clk), .mem_clk (mem_clk), .bist_clk (bist_clk), .rst_n (mem_rst_n),
    .scan_en (scan_en),
    .wr_en (fifo_wr_en), .wr_addr (fifo_wr_addr), .wr_data (fifo_wr_data[2]),
    .rd_en (fifo_rd_en), .rd_addr (fifo_rd_addr), .rd_data (fifo_rd_data[2]),
    .bist (bist), .bist_fail (bist_fail[6])
  );

  sram_2p #(.WORDS(256), .BITS(32)) u_vc_fifo_mem3 (
    .clk (clk), .mem_clk (mem_clk), .bist_clk (bist_clk), .rst_n (mem_rst_n),
    .scan_en (scan_en),
    .wr_en (fifo_wr_en), .wr_addr (fifo_wr_addr), .wr_data (fifo_wr_data[3]),
    .rd_en (fifo_rd_en), .rd_addr (fifo_rd_addr), .rd_data (fifo_rd_data[3]),
    .bist (bist), .bist_fail (bist_fail[7])
  );

  // Store check messages
  logic [2:0]  check_en;
  logic [2:0]  check_we;
  logic [8:0]  check_addr [3];
  logic [63:0] check_wdata [3];
  logic [63:0] check_rdata [3];

  ldpc_check_store u_check (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .phase           (phase),
    .planes          (planes),
    .layers          (layers),
    .sign_start1     (sign_start1),
    .sign_start0     (sign_start0),
    .sign_offset0    (sign_offset0),
    .sign_offset1    (sign_offset1),
    .sign_offset2    (sign_offset2),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .read_position   (read_position),
    .read_layer      (read_layer),
    .read_iter0      (read_iter0),
    .read_ring       (read_ring),
    .back_valid      (back_valid),
    .back_index      (back_index),
    .back_position   (back_position),
    .back_layer      (back_layer),
    .late_valid      (late_valid),
    .late_index      (late_index),
    .next_old_signs  (next_old_signs),
    .stage_load      (stage_load),
    .stage_ring      (stage_ring),
    .stage_index     (stage_index),
    .stage_keep      (stage_keep),
    .stage_data      (stage_data),
    .new_signs       (new_signs),
    .new_signs_valid (new_signs_valid),
    .record_data     (record_data),
    .mem_en          (check_en),
    .mem_we          (check_we),
    .mem_addr        (check_addr),
    .mem_wdata       (check_wdata),
    .mem_rdata       (check_rdata)
  );

  sram_1p #(.WORDS(512), .BITS(64)) u_chk_mem0 (
    .clk (clk), .mem_clk (mem_clk), .bist_clk (bist_clk), .rst_n (mem_rst_n),
    .scan_en (scan_en),
    .en (check_en[0]), .we (check_we[0]), .addr (check_addr[0]), .wdata (check_wdata[0]),
    .rdata (check_rdata[0]), .bist (bist), .bist_fail (bist_fail[8])
  );

  sram_1p #(.WORDS(512), .BITS(64)) u_chk_mem1 (
    .clk (clk), .mem_clk (mem_clk), .bist_clk (bist_clk), .rst_n (mem_rst_n),
    .scan_en (scan_en),
    .en (check_en[1]), .we (check_we[1]), .addr (check_addr[1]), .wdata (check_wdata[1]),
    .rdata (check_rdata[1]), .bist (bist), .bist_fail (bist_fail[9])
  );

  sram_1p #(.WORDS(512), .BITS(64)) u_chk_mem2 (
    .clk (clk), .mem_clk (mem_clk), .bist_clk (bist_clk), .rst_n (mem_rst_n),
    .scan_en (scan_en),
    .en (check_en[2]), .we (check_we[2]), .addr (check_addr[2]), .wdata (check_wdata[2]),
    .rdata (check_rdata[2]), .bist (bist), .bist_fail (bist_fail[10])
  );

  // Rotate the new posteriors back
  logic [32*W-1:0] spread;
  logic [16*W-1:0] high_q;
  logic [16*W-1:0] low_first_q;

  ldpc_unrotator #(
    .POST_WIDTH (W)
  ) u_unrotator (
    .lanes     (p_new),
    .offset    (unrot_offset),
    .wrap      (unrot_wrap),
    .slots     (spread)
  );

  always_ff @(posedge clk) begin
    high_q <= spread[32*W-1:16*W];
  end

  // Save the first low half through its own gate, once a slot
  logic low_first_clk;

  scan_clock_gate u_low_first_gate (
    .clk         (clk),
    .enable      (unrot_save_first),
    .test_enable (scan_en),
    .gated_clk   (low_first_clk)
  );

  always_ff @(posedge low_first_clk) begin
    low_first_q <= spread[16*W-1:0];
  end

  // Load the write register
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (write_from_copy) begin
        post_write_q[slot*W +: W] <= W'(signed'(copy_word_llrs[slot*5 +: 5]));
      end else if (merge_high[slot]) begin
        post_write_q[slot*W +: W] <= high_q[slot*W +: W];
      end else if (merge_word0) begin
        post_write_q[slot*W +: W] <= low_first_q[slot*W +: W];
      end else begin
        post_write_q[slot*W +: W] <= spread[slot*W +: W];
      end
    end
  end

endmodule
