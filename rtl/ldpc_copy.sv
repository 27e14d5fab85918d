// LDPC posterior load from the LLR ring
module ldpc_copy (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          rst_n,
  input  logic          start,
  input  logic [5:0]    systematic_columns,
  output logic          active,

  // LLR ring
  output logic          ring_rd_req,
  output logic [8:0]    ring_rd_idx,
  input  logic          ring_rd_gnt,
  input  logic          ring_rd_valid,
  input  logic [124:0]  ring_rd_data,
  output logic          blk_release,

  // Posterior word, 16 LLRs
  output logic          word_valid,
  output logic [8:0]    word_addr,
  output logic [79:0]   word_llrs
);

  localparam int WORDS = 472;
  localparam int RING_WORDS = 300;

  logic [8:0]   word_q;
  logic [5:0]   columns_q;
  logic [5:0]   offset_q;
  logic [4:0]   select_q;
  logic [8:0]   request_q;
  logic [8:0]   arrived_q;
  logic [1:0]   in_flight_q;
  logic [1:0]   queued_q;
  logic [124:0] queue_q [2];
  logic [124:0] previous_q;
  logic [124:0] current_q;

  logic         ready;
  logic         shift;
  logic         pop;
  logic [5:0]   step;
  logic [5:0]   offset_after;
  logic [124:0] queue_head;
  logic         queue_any;
  logic [2:0]   owed;

  // Emit word j when the window holds it
  // The window holds ring words q - 1 and q, and offset is k0 - 25(q - 1) - 10, where word j
  // starts at LLR k0. The offset of a word in the window is 0 to 24.
  assign ready = active && (offset_q <= 6'd24);
  assign word_valid = ready;
  assign word_addr = word_q;

  // Step k0 to the next word
  // The step is 15 across slot 127, and 5 less again at the punctured bits.
  function automatic logic [5:0] word_step(input logic [8:0] word, input logic [5:0] columns);
    if (word[2:0] != 3'd7) begin
      return 6'd16;
    end else if (word[8:3] + 6'd1 == columns) begin
      return 6'd10;
    end
    return 6'd15;
  endfunction

  assign step = word_step(word_q, columns_q);
  assign offset_after = ready ? offset_q + step : offset_q;

  // Decide the next window shift
  logic       wants_q;
  logic [8:0] word_next;
  logic [5:0] offset_next;
  logic       active_next;
  logic [5:0] step_ahead;

  always_comb begin
    word_next = ready ? word_q + 9'd1 : word_q;
    active_next = active && !(ready && word_q == 9'(WORDS - 1));
    offset_next = shift ? offset_after - 6'd25 : offset_after;
    step_ahead = word_step(word_next, columns_q);
  end

  // Queue ring words
  assign queue_any = (queued_q != 2'd0) || ring_rd_valid;
  assign queue_head = (queued_q != 2'd0) ? queue_q[0] : ring_rd_data;
  assign shift = wants_q && queue_any;
  assign pop = shift;

  // Request while fewer than two owed
  assign owed = 3'(in_flight_q) + 3'(queued_q) - 3'(pop);
  assign ring_rd_req = active && (request_q < 9'(RING_WORDS)) && (owed < 3'd2);
  assign ring_rd_idx = request_q;

  // Open the unit gate from the start to the release
  // Ring words are requested and arrive only while active, and wants_q
  // implies active, so the control registers and the window stand still
  // outside these cycles.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = start || active || blk_release;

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
      active      <= 1'b0;
      word_q      <= '0;
      columns_q   <= '0;
      offset_q    <= '0;
      select_q    <= '0;
      request_q   <= '0;
      arrived_q   <= '0;
      in_flight_q <= '0;
      queued_q    <= '0;
      blk_release <= 1'b0;
      wants_q     <= 1'b0;
    end else begin
      blk_release <= 1'b0;
      wants_q <= active_next && offset_next >= 6'd25 - step_ahead;
      if (start) begin
        columns_q   <= systematic_columns;
        wants_q     <= 1'b1;
        active      <= 1'b1;
        word_q      <= '0;
        offset_q    <= 6'd40;
        select_q    <= 5'd8;
        request_q   <= '0;
        arrived_q   <= '0;
        in_flight_q <= '0;
        queued_q    <= '0;
      end else if (active) begin
        word_q <= word_next;
        active <= active_next;
        offset_q <= offset_next;
        select_q <= offset_next[4:0];
        if (ring_rd_req && ring_rd_gnt) begin
          request_q <= request_q + 9'd1;
        end
        in_flight_q <= in_flight_q + 2'(ring_rd_req && ring_rd_gnt) - 2'(ring_rd_valid);
        queued_q <= queued_q + 2'(ring_rd_valid) - 2'(pop);
        if (ring_rd_valid) begin
          arrived_q <= arrived_q + 9'd1;
          if (arrived_q == 9'(RING_WORDS - 1)) begin
            blk_release <= 1'b1;
          end
        end
      end
    end
  end

  // Shift queue and window
  always_ff @(posedge unit_clk) begin
    if (pop) begin
      previous_q <= current_q;
      current_q <= queue_head;
    end
    case ({ring_rd_valid, pop})
      2'b10: begin
        queue_q[queued_q[0]] <= ring_rd_data;
      end
      2'b01: begin
        queue_q[0] <= queue_q[1];
      end
      2'b11: begin
        if (queued_q == 2'd2) begin
          queue_q[0] <= queue_q[1];
          queue_q[1] <= ring_rd_data;
        end else if (queued_q == 2'd1) begin
          queue_q[0] <= ring_rd_data;
        end
      end
      default: ;
    endcase
  end

  // Select 16 of 50 LLRs
  // The select is a copy of the offset register, so that its fanout stays off the control path.
  logic [4:0] window [50];
  logic [4:0] by16 [40];
  logic [4:0] by8 [24];
  logic [4:0] by4 [20];
  logic [4:0] by2 [18];
  logic [4:0] by1 [17];
  logic [4:0] start_offset;
  logic       punctured;

  always_comb begin
    for (int llr = 0; llr < 25; llr++) begin
      window[llr] = previous_q[llr*5 +: 5];
      window[llr + 25] = current_q[llr*5 +: 5];
    end
    start_offset = select_q;
    for (int m = 0; m < 40; m++) begin
      by16[m] = (start_offset[4] && m + 26 < 50) ? window[m + 26] : window[m + 10];
    end
    for (int m = 0; m < 24; m++) begin
      by8[m] = start_offset[3] ? by16[m + 8] : by16[m];
    end
    for (int m = 0; m < 20; m++) begin
      by4[m] = start_offset[2] ? by8[m + 4] : by8[m];
    end
    for (int m = 0; m < 18; m++) begin
      by2[m] = start_offset[1] ? by4[m + 2] : by4[m];
    end
    for (int m = 0; m < 17; m++) begin
      by1[m] = start_offset[0] ? by2[m + 1] : by2[m];
    end

    // Zero unused and punctured slots
    punctured = (word_q[8:3] == columns_q) && (word_q[2:0] == 3'd0);
    for (int slot = 0; slot < 16; slot++) begin
      if ((slot == 15 && word_q[2:0] == 3'd7) || (slot < 5 && punctured)) begin
        word_llrs[slot*5 +: 5] = '0;
      end else begin
        word_llrs[slot*5 +: 5] = by1[slot];
      end
    end
  end

  a_idle_quiet : assert property (@(posedge clk) disable iff (!rst_n)
    !unit_enable |-> !wants_q && !ring_rd_valid && (in_flight_q == 2'd0));

endmodule
