// LDPC decoded-bit readout
module ldpc_readout #(
  parameter int POST_WIDTH = 7
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [5:0]               systematic_columns,
  output logic                     active,

  // Posterior reads, presented through the read register one cycle later
  output logic                     read_valid,
  output logic [8:0]               read_addr,
  input  logic [16*POST_WIDTH-1:0] read_data,

  // Decoded-bit store
  output logic                     dec_wr_en,
  output logic [6:0]               dec_wr_word,
  output logic [63:0]              dec_wr_data,
  output logic                     dec_blk_done
);

  localparam int W = POST_WIDTH;
  localparam int LATENCY = 3;

  logic [8:0]         word_q;
  logic [5:0]         columns_q;
  logic [LATENCY-1:0] pending_q;
  logic [8:0]         pending_word_q [LATENCY];
  logic [47:0]        collected_q;
  logic               last_q;
  logic [15:0]        signs;
  logic [8:0]         arriving;

  assign read_valid = active;
  assign read_addr = word_q;
  assign arriving = pending_word_q[LATENCY-1];

  // Take the slot signs
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      signs[slot] = read_data[slot*W + W - 1];
    end
    if (arriving[2:0] == 3'd7) begin
      signs[15] = 1'b0;
    end
  end

  // Open the unit gate from the start until the last write has left
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = start || active || (pending_q != '0) || last_q || dec_wr_en || dec_blk_done;

  // Every gate of a reset register also opens while rst_n is low, so that
  // the reset reaches the register in simulation from any start state.
  scan_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (!rst_n || unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      word_q       <= '0;
      columns_q    <= '0;
      pending_q    <= '0;
      last_q       <= 1'b0;
      dec_wr_en    <= 1'b0;
      dec_blk_done <= 1'b0;
    end else begin
      dec_blk_done <= last_q;
      last_q <= 1'b0;

      // Step through systematic columns
      if (start) begin
        active <= 1'b1;
        word_q <= '0;
        columns_q <= systematic_columns;
      end else if (active) begin
        word_q <= word_q + 9'd1;
        if (word_q[8:3] + 6'd1 == columns_q && word_q[2:0] == 3'd7) begin
          active <= 1'b0;
        end
      end
      pending_q <= {pending_q[LATENCY-2:0], active && !start};

      // Write each half column
      dec_wr_en <= pending_q[LATENCY-1] && arriving[1:0] == 2'd3;
      if (pending_q[LATENCY-1] && arriving[1:0] == 2'd3 && arriving[8:3] + 6'd1 == columns_q
          && arriving[2]) begin
        last_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    pending_word_q[0] <= word_q;
    for (int stage = 1; stage < LATENCY; stage++) begin
      pending_word_q[stage] <= pending_word_q[stage - 1];
    end
    if (pending_q[LATENCY-1]) begin
      case (arriving[1:0])
        2'd0: collected_q[15:0] <= signs;
        2'd1: collected_q[31:16] <= signs;
        2'd2: collected_q[47:32] <= signs;
        default: begin
          dec_wr_word <= {arriving[8:3], arriving[2]};
          dec_wr_data <= {signs, collected_q};
        end
      endcase
    end
  end

endmodule
