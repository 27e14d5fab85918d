// Soft demapper and LLR packer
module demap
  import chepstow_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  frame_cfg_t             cfg,

  input  logic                   in_valid,
  input  logic [SYMBOL_BITS-1:0] in_data,
  output logic                   in_ready,

  output logic                   wr_valid,
  output logic [124:0]           wr_data,
  output logic                   wr_blk_start,
  output logic                   wr_blk_end,
  output logic                   wr_blk_drop,
  output block_info_t            wr_blk_info
);

  localparam int BLOCK_LLRS = 7488;
  localparam int MARK = SYMBOL_BITS - 1;

  typedef logic signed [6:0] metric_t;

  // Axis metrics, first bit to third bit
  function automatic logic [20:0] axis_metrics(input logic [5:0] axis);
    metric_t first;
    metric_t magnitude;
    metric_t second;
    metric_t second_magnitude;
    metric_t third;
    first = metric_t'(signed'(axis));
    magnitude = (first < 0) ? -first : first;
    second = 7'sd16 - magnitude;
    second_magnitude = (second < 0) ? -second : second;
    third = 7'sd8 - second_magnitude;
    return {third, second, first};
  endfunction

  // Weight by channel state, shift and clamp to 5 bits
  function automatic logic [4:0] scale(input metric_t metric, input logic [1:0] csi);
    logic signed [8:0] wide;
    logic signed [8:0] product;
    logic signed [8:0] shifted;
    wide = 9'(metric);
    case (csi)
      2'd0: product = '0;
      2'd1: product = wide <<< 1;
      2'd2: product = (wide <<< 1) + wide;
      default: product = wide <<< 2;
    endcase
    shifted = product >>> 2;
    if (shifted > 9'sd15) begin
      return 5'd15;
    end else if (shifted < -9'sd15) begin
      return 5'(-15);
    end
    return shifted[4:0];
  endfunction

  logic             accept;
  logic             in_mark;
  logic             keep;
  logic             locked_q;
  logic [1:0]       qam_q;
  logic [1:0]       rate_q;
  logic [3:0]       iter_q;
  logic [1:0]       qam;
  logic [20:0]      i_metrics;
  logic [20:0]      q_metrics;
  metric_t          metric_q [6];
  logic [1:0]       csi_q;
  logic             mark_q;
  logic             busy_q;
  logic [2:0]       index_q;
  logic [2:0]       last_index_q;
  logic [2:0]       read_index;

  logic             llr_valid;
  logic [4:0]       llr;
  logic             frame_start;
  logic             block_open_q;
  logic [4:0]       slot_q;
  logic [12:0]      block_count_q;
  logic             start_block;
  logic [4:0]       slot;
  logic [12:0]      block_count;
  logic             word_done;
  logic             block_done;
  logic [4:0]       slots_q [RING_LLRS];

  logic             wr_valid_q;
  logic             wr_blk_start_q;
  logic             wr_blk_end_q;
  logic             wr_blk_drop_q;
  block_info_t      wr_blk_info_q;

  // Take one symbol at a time
  assign in_ready = !busy_q;
  assign accept = in_valid && !busy_q;
  assign in_mark = in_data[MARK];
  assign keep = accept && (locked_q || in_mark);

  // Latch the frame settings at each mark, with 3 read as 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      qam_q    <= QAM64;
      rate_q   <= RATE08;
      iter_q   <= 4'd7;
    end else if (keep && in_mark) begin
      locked_q <= 1'b1;
      qam_q    <= (cfg.qam == 2'd3) ? QAM64 : cfg.qam;
      rate_q   <= (cfg.rate == 2'd3) ? RATE08 : cfg.rate;
      iter_q   <= cfg.iter;
    end
  end

  assign qam = in_mark ? ((cfg.qam == 2'd3) ? QAM64 : cfg.qam) : qam_q;
  assign i_metrics = axis_metrics(in_data[5:0]);
  assign q_metrics = axis_metrics(in_data[11:6]);

  // Order the metrics as the bits are sent, I first
  // The low pair loads at every kept symbol, the middle pair for 16QAM and
  // 64QAM, the high pair for 64QAM, each through its own gate.
  metric_t    low_metric_q [2];
  metric_t    middle_metric_q [2];
  metric_t    high_metric_q [2];
  logic       middle_enable;
  logic       high_enable;
  logic       low_clk;
  logic       middle_clk;
  logic       high_clk;

  assign middle_enable = keep && (qam != QAM4);
  assign high_enable = keep && (qam != QAM4) && (qam != QAM16);

  scan_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (!rst_n || keep),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  scan_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (!rst_n || middle_enable),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  scan_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (!rst_n || high_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_metric_q[0] <= '0;
      low_metric_q[1] <= '0;
      csi_q           <= '0;
      mark_q          <= 1'b0;
      last_index_q    <= '0;
    end else begin
      csi_q  <= in_data[13:12];
      mark_q <= in_mark;
      case (qam)
        QAM4: begin
          low_metric_q[0] <= i_metrics[6:0];
          low_metric_q[1] <= q_metrics[6:0];
          last_index_q    <= 3'd1;
        end
        QAM16: begin
          low_metric_q[0] <= i_metrics[6:0];
          low_metric_q[1] <= i_metrics[13:7];
          last_index_q    <= 3'd3;
        end
        default: begin
          low_metric_q[0] <= i_metrics[6:0];
          low_metric_q[1] <= i_metrics[13:7];
          last_index_q    <= 3'd5;
        end
      endcase
    end
  end

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_metric_q[0] <= '0;
      middle_metric_q[1] <= '0;
    end else if (qam == QAM16) begin
      middle_metric_q[0] <= q_metrics[6:0];
      middle_metric_q[1] <= q_metrics[13:7];
    end else begin
      middle_metric_q[0] <= i_metrics[20:14];
      middle_metric_q[1] <= q_metrics[6:0];
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_metric_q[0] <= '0;
      high_metric_q[1] <= '0;
    end else begin
      high_metric_q[0] <= q_metrics[13:7];
      high_metric_q[1] <= q_metrics[20:14];
    end
  end

  assign metric_q[0] = low_metric_q[0];
  assign metric_q[1] = low_metric_q[1];
  assign metric_q[2] = middle_metric_q[0];
  assign metric_q[3] = middle_metric_q[1];
  assign metric_q[4] = high_metric_q[0];
  assign metric_q[5] = high_metric_q[1];

  // Send one LLR a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      index_q <= '0;
    end else if (keep) begin
      busy_q  <= 1'b1;
      index_q <= '0;
    end else if (busy_q) begin
      index_q <= index_q + 3'd1;
      if (index_q == last_index_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  // Hold the read inside the metrics
  // index_q stops one past the last 64QAM metric while the demapper is idle,
  // and an out-of-range read would be an unknown in every netlist simulation.
  assign read_index = (index_q > 3'd5) ? 3'd5 : index_q;

  assign llr_valid = busy_q;
  assign llr = scale(metric_q[read_index], csi_q);
  assign frame_start = mark_q && (index_q == 3'd0);

  // Pack 25 LLRs a word, each block from a fresh word
  assign start_block = frame_start || !block_open_q;
  assign slot = start_block ? '0 : slot_q;
  assign block_count = start_block ? '0 : block_count_q;
  assign block_done = (block_count == 13'(BLOCK_LLRS - 1));
  assign word_done = (slot == 5'(RING_LLRS - 1)) || block_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open_q  <= 1'b0;
      slot_q        <= '0;
      block_count_q <= '0;
    end else if (llr_valid) begin
      block_open_q  <= !block_done;
      slot_q        <= word_done ? '0 : slot + 5'd1;
      block_count_q <= block_count + 13'd1;
    end
  end

  // Clear the rest of the word with its first LLR
  for (genvar position = 0; position < RING_LLRS; position++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slots_q[position] <= '0;
      end else if (llr_valid && (slot == 5'(position))) begin
        slots_q[position] <= llr;
      end else if (llr_valid && (slot == 5'd0)) begin
        slots_q[position] <= '0;
      end
    end
  end

  // Count the blocks of a frame, holding at 3
  logic [1:0] next_index;

  assign next_index = (wr_blk_info_q.index == 2'd3) ? 2'd3 : wr_blk_info_q.index + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q     <= 1'b0;
      wr_blk_start_q <= 1'b0;
      wr_blk_end_q   <= 1'b0;
      wr_blk_drop_q  <= 1'b0;
      wr_blk_info_q  <= '0;
    end else begin
      wr_valid_q     <= llr_valid && word_done;
      wr_blk_end_q   <= llr_valid && block_done;
      wr_blk_start_q <= llr_valid && start_block;
      wr_blk_drop_q  <= llr_valid && frame_start && block_open_q;
      if (llr_valid && start_block) begin
        wr_blk_info_q.rate  <= rate_q;
        wr_blk_info_q.iter  <= iter_q;
        wr_blk_info_q.index <= frame_start ? 2'd0 : next_index;
      end
    end
  end

  for (genvar position = 0; position < RING_LLRS; position++) begin : g_word
    assign wr_data[5*position +: 5] = slots_q[position];
  end

  assign wr_valid = wr_valid_q;
  assign wr_blk_start = wr_blk_start_q;
  assign wr_blk_end = wr_blk_end_q;
  assign wr_blk_drop = wr_blk_drop_q;
  assign wr_blk_info = wr_blk_info_q;

endmodule
