// Time deinterleaver
module tdi
  import chepstow_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   depth_720,

  input  logic                   in_valid,
  input  logic [SYMBOL_BITS-1:0] in_data,
  output logic                   in_ready,

  output logic                   req_valid,
  output logic [19:0]            req_addr,
  output logic [15:0]            req_wdata,
  input  logic                   req_ready,
  input  logic                   rsp_valid,
  input  logic [15:0]            rsp_data,

  output logic                   out_valid,
  output logic [SYMBOL_BITS-1:0] out_data,
  input  logic                   out_ready,
  output logic                   frame_mark
);

  localparam int BRANCHES = 52;
  localparam int LAST_BRANCH = BRANCHES - 1;
  localparam int POINTER_BITS = 16;
  localparam int QUEUE_DEPTH = 2;
  localparam int MARK = SYMBOL_BITS - 1;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_ALIGN,
    FRONT_ADDRESS,
    FRONT_ISSUE
  } front_state_t;

  // Symbols in flight, oldest first
  typedef struct packed {
    logic        mark;
    logic        through;
    logic [13:0] data;
  } flight_t;

  logic                    started_q;
  logic [9:0]              depth_q;
  logic [15:0]             first_length_q;
  logic                    locked_q;
  front_state_t            front_q;
  logic [5:0]              branch_q;
  logic [19:0]             base_q;
  logic [15:0]             length_q;
  logic [POINTER_BITS-1:0] pointer_q [LAST_BRANCH];
  logic [POINTER_BITS-1:0] pointer_next;
  logic                    rotate;
  logic                    aligned;
  logic                    symbol_mark_q;
  logic [13:0]             symbol_data_q;
  logic                    req_valid_q;
  logic [19:0]             req_addr_q;
  logic                    accept;
  logic                    in_mark;
  logic                    keep;
  logic                    pass_through;
  logic                    restart;
  logic                    issue_done;

  flight_t                 flight_q [QUEUE_DEPTH];
  logic                    flight_write_q;
  logic                    flight_read_q;
  logic [1:0]              flight_count_q;
  logic                    flight_push;
  logic                    flight_pop;
  flight_t                 flight_in;
  flight_t                 flight_head;

  logic [13:0]             response_q [QUEUE_DEPTH];
  logic                    response_write_q;
  logic                    response_read_q;
  logic [1:0]              response_count_q;
  logic                    response_pop;

  logic                    out_valid_q;
  logic [SYMBOL_BITS-1:0]  out_data_q;
  logic                    frame_mark_q;
  logic                    out_load;

  // Take the depth when the reset ends
  logic depth_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
    end
  end

  scan_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (!started_q),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  always_ff @(posedge depth_clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_q        <= 10'd240;
      first_length_q <= 16'(LAST_BRANCH * 240);
    end else begin
      depth_q        <= depth_720 ? 10'd720 : 10'd240;
      first_length_q <= depth_720 ? 16'(LAST_BRANCH * 720) : 16'(LAST_BRANCH * 240);
    end
  end

  // Accept a symbol when the front end is free
  assign in_ready = started_q && (front_q == FRONT_IDLE) && (flight_count_q != 2'(QUEUE_DEPTH));
  assign accept = in_valid && in_ready;
  assign in_mark = in_data[MARK];

  // Drop symbols before the first frame mark
  assign keep = accept && (locked_q || in_mark);
  assign pass_through = keep && !in_mark && (branch_q == 6'(LAST_BRANCH));
  assign issue_done = (front_q == FRONT_ISSUE) && req_ready;

  // The head of the pointer ring belongs to branch 0 when the commutator is at 0 or 51
  assign aligned = (branch_q == 6'd0) || (branch_q == 6'(LAST_BRANCH));
  assign restart = (keep && in_mark && aligned) || ((front_q == FRONT_ALIGN) && (branch_q == 6'(LAST_BRANCH - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
    end else if (keep) begin
      locked_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_q <= FRONT_IDLE;
    end else begin
      case (front_q)
        FRONT_IDLE: begin
          if (keep && in_mark && !aligned) begin
            front_q <= FRONT_ALIGN;
          end else if (keep && !pass_through) begin
            front_q <= FRONT_ADDRESS;
          end
        end
        FRONT_ALIGN: begin
          if (restart) begin
            front_q <= FRONT_ADDRESS;
          end
        end
        FRONT_ADDRESS: begin
          front_q <= FRONT_ISSUE;
        end
        default: begin
          if (req_ready) begin
            front_q <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the kept symbol
  logic symbol_clk;

  scan_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (!rst_n || keep),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_mark_q <= 1'b0;
      symbol_data_q <= '0;
    end else begin
      symbol_mark_q <= in_mark;
      symbol_data_q <= in_data[13:0];
    end
  end

  // Move the commutator
  // The gate opens on any kept symbol and in the align and address states,
  // a superset of the loads, so the load decode stays inside.
  logic commutator_enable;
  logic commutator_clk;

  assign commutator_enable = !started_q || keep || (front_q == FRONT_ALIGN) || (front_q == FRONT_ADDRESS);

  scan_clock_gate u_commutator_gate (
    .clk         (clk),
    .enable      (!rst_n || commutator_enable),
    .test_enable (scan_en),
    .gated_clk   (commutator_clk)
  );

  always_ff @(posedge commutator_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_q <= '0;
      base_q   <= '0;
      length_q <= 16'(LAST_BRANCH * 240);
    end else if (!started_q) begin
      length_q <= depth_720 ? 16'(LAST_BRANCH * 720) : 16'(LAST_BRANCH * 240);
    end else if (restart || pass_through) begin
      branch_q <= '0;
      base_q   <= '0;
      length_q <= first_length_q;
    end else if (front_q == FRONT_ALIGN) begin
      branch_q <= branch_q + 6'd1;
    end else if (front_q == FRONT_ADDRESS) begin
      branch_q <= branch_q + 6'd1;
      base_q   <= base_q + 20'(length_q);
      length_q <= length_q - 16'(depth_q);
    end
  end

  // Rotate the pointer ring at each visit, writing back the advanced head.
  // A mark that finds the commutator elsewhere rotates it round to branch 0
  // first, which costs at most 50 cycles after a short frame.
  assign rotate = (front_q == FRONT_ADDRESS) || (front_q == FRONT_ALIGN);
  assign pointer_next = (pointer_q[0] + POINTER_BITS'(1) == length_q) ? '0 : pointer_q[0] + POINTER_BITS'(1);

  logic pointer_clk;

  // Every gate of a reset register also opens while rst_n is low, so that
  // the reset reaches the register in simulation from any start state.
  scan_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (!rst_n || rotate),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int branch = 0; branch < LAST_BRANCH; branch++) begin
        pointer_q[branch] <= '0;
      end
    end else begin
      for (int branch = 0; branch < LAST_BRANCH - 1; branch++) begin
        pointer_q[branch] <= pointer_q[branch + 1];
      end
      pointer_q[LAST_BRANCH - 1] <= (front_q == FRONT_ADDRESS) ? pointer_next : pointer_q[0];
    end
  end

  // Read the cell, then write the symbol into it
  logic address_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else if (front_q == FRONT_ADDRESS) begin
      req_valid_q <= 1'b1;
    end else if (issue_done) begin
      req_valid_q <= 1'b0;
    end
  end

  scan_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (!rst_n || (front_q == FRONT_ADDRESS)),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_addr_q <= '0;
    end else begin
      req_addr_q <= base_q + 20'(pointer_q[0]);
    end
  end

  assign req_valid = req_valid_q;
  assign req_addr = req_addr_q;
  assign req_wdata = {2'b00, symbol_data_q};

  // Keep symbols in order
  assign flight_push = pass_through || issue_done;
  assign flight_in.mark = pass_through ? 1'b0 : symbol_mark_q;
  assign flight_in.through = pass_through;
  assign flight_in.data = pass_through ? in_data[13:0] : symbol_data_q;
  assign flight_head = flight_q[flight_read_q];

  // Load one flight entry, each through its own gate
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_flight
    logic    flight_clk;
    flight_t entry_q;

    scan_clock_gate u_flight_gate (
      .clk         (clk),
      .enable      (flight_push && (flight_write_q == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (flight_clk)
    );

    always_ff @(posedge flight_clk) begin
      entry_q <= flight_in;
    end

    assign flight_q[entry] = entry_q;
  end

  // Load one response entry, each through its own gate
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_response
    logic        response_clk;
    logic [13:0] entry_q;

    scan_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (rsp_valid && (response_write_q == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      entry_q <= rsp_data[13:0];
    end

    assign response_q[entry] = entry_q;
  end

  assign out_load = (flight_count_q != 2'd0) && (flight_head.through || (response_count_q != 2'd0)) && (!out_valid_q || out_ready);
  assign flight_pop = out_load;
  assign response_pop = out_load && !flight_head.through;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_write_q   <= 1'b0;
      flight_read_q    <= 1'b0;
      flight_count_q   <= '0;
      response_write_q <= 1'b0;
      response_read_q  <= 1'b0;
      response_count_q <= '0;
    end else begin
      if (flight_push) begin
        flight_write_q <= !flight_write_q;
      end
      if (flight_pop) begin
        flight_read_q <= !flight_read_q;
      end
      flight_count_q <= flight_count_q + 2'(flight_push) - 2'(flight_pop);
      if (rsp_valid) begin
        response_write_q <= !response_write_q;
      end
      if (response_pop) begin
        response_read_q <= !response_read_q;
      end
      response_count_q <= response_count_q + 2'(rsp_valid) - 2'(response_pop);
    end
  end

  // Hand deinterleaved symbols to the demapper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      frame_mark_q <= 1'b0;
    end else begin
      frame_mark_q <= out_load && flight_head.mark;
      if (out_load) begin
        out_valid_q <= 1'b1;
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // Open the output gate while the head symbol is complete
  // The gate ignores out_ready, which comes late from the demapper, so the
  // load condition stays inside.
  logic output_enable;
  logic output_clk;

  assign output_enable = (flight_count_q != 2'd0) && (flight_head.through || (response_count_q != 2'd0));

  scan_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (!rst_n || output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else if (out_load) begin
      out_data_q <= {flight_head.mark, flight_head.through ? flight_head.data : response_q[response_read_q]};
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign frame_mark = frame_mark_q;

  a_response_expected : assert property (@(posedge clk) disable iff (!rst_n)
    rsp_valid |-> (response_count_q != 2'(QUEUE_DEPTH)));

endmodule
