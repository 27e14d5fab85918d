// Symbol input FIFO
module sym_in
  import chepstow_pkg::*;
(
  input  logic                   sym_clk,
  input  logic                   sym_rst_n,
  input  logic                   sym_valid,
  input  logic                   sym_frame,
  input  logic [5:0]             sym_i,
  input  logic [5:0]             sym_q,
  input  logic [1:0]             sym_csi,

  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   dp_rst_n,
  output logic                   out_valid,
  output logic [SYMBOL_BITS-1:0] out_data,
  input  logic                   out_ready,
  output logic                   sym_overflow
);

  localparam int DEPTH = 16;
  localparam int PTR_BITS = 5;

  // The first symbol taken is the one sampled at the sixth sym_clk edge after
  // sym_rst_n rises here. With the two-stage release synchronizer that is the
  // eighth edge after the chip reset ends.
  localparam int SETTLE_EDGES = 5;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic                   capture_valid_q;
  logic [SYMBOL_BITS-1:0] capture_data_q;
  logic [2:0]             settle_q;
  logic                   accept_q;
  logic                   read_ready_sym;
  logic [PTR_BITS-1:0]    write_ptr_q;
  logic [PTR_BITS-1:0]    write_gray_q;
  logic [PTR_BITS-1:0]    read_gray_sym;
  logic                   full;
  logic                   push;
  logic                   overflow_toggle_q;
  logic [SYMBOL_BITS-1:0] storage_q [DEPTH];
  logic                   read_ready_q;
  logic [PTR_BITS-1:0]    write_ptr_next;
  logic [PTR_BITS-1:0]    read_ptr_q;
  logic [PTR_BITS-1:0]    read_gray_q;
  logic [PTR_BITS-1:0]    write_gray_core;
  logic [PTR_BITS-1:0]    read_ptr_next;
  logic                   empty;
  logic                   pop;
  logic                   out_valid_q;
  logic [SYMBOL_BITS-1:0] out_data_q;
  logic                   overflow_toggle_core;
  logic                   overflow_seen_q;
  logic                   overflow_pulse_q;

  // Wait for the read side to leave reset
  sync_bits #(.WIDTH(1)) u_read_ready_sync (
    .clk   (sym_clk),
    .rst_n (sym_rst_n),
    .d     (read_ready_q),
    .q     (read_ready_sym)
  );

  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      settle_q <= '0;
      accept_q <= 1'b0;
    end else if (!accept_q) begin
      if (settle_q == 3'(SETTLE_EDGES - 1)) begin
        accept_q <= read_ready_sym;
      end else begin
        settle_q <= settle_q + 3'd1;
      end
    end
  end

  // Capture at the pads
  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      capture_valid_q <= 1'b0;
      capture_data_q  <= '0;
    end else begin
      capture_valid_q <= sym_valid && accept_q;
      capture_data_q  <= {sym_frame, sym_csi, sym_q, sym_i};
    end
  end

  // Bring the read pointer over
  sync_bits #(.WIDTH(PTR_BITS)) u_read_ptr_sync (
    .clk   (sym_clk),
    .rst_n (sym_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_sym)
  );

  assign full = (write_gray_q == {~read_gray_sym[PTR_BITS-1:PTR_BITS-2], read_gray_sym[PTR_BITS-3:0]});
  assign push = capture_valid_q && !full;
  assign write_ptr_next = write_ptr_q + PTR_BITS'(1);

  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      write_ptr_q  <= '0;
      write_gray_q <= '0;
    end else if (push) begin
      write_ptr_q  <= write_ptr_next;
      write_gray_q <= to_gray(write_ptr_next);
    end
  end

  // Write one entry, each through its own gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
    logic                   storage_clk;
    logic [SYMBOL_BITS-1:0] entry_q;

    scan_clock_gate u_storage_gate (
      .clk         (sym_clk),
      .enable      (push && (write_ptr_q[PTR_BITS-2:0] == (PTR_BITS - 1)'(entry))),
      .test_enable (scan_en),
      .gated_clk   (storage_clk)
    );

    always_ff @(posedge storage_clk) begin
      entry_q <= capture_data_q;
    end

    assign storage_q[entry] = entry_q;
  end

  // Drop a symbol that finds the FIFO full
  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      overflow_toggle_q <= 1'b0;
    end else if (capture_valid_q && full) begin
      overflow_toggle_q <= !overflow_toggle_q;
    end
  end

  // Read side on the core clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready_q <= 1'b0;
    end else begin
      read_ready_q <= 1'b1;
    end
  end

  sync_bits #(.WIDTH(PTR_BITS)) u_write_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  assign read_ptr_next = read_ptr_q + PTR_BITS'(1);
  assign empty = (read_gray_q == write_gray_core);

  // Keep draining while the datapath is in reset
  assign pop = !empty && (!out_valid_q || out_ready || !dp_rst_n);

  // Register the Gray pointer, so that only flops feed its synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q  <= '0;
      read_gray_q <= '0;
    end else if (pop) begin
      read_ptr_q  <= read_ptr_next;
      read_gray_q <= to_gray(read_ptr_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (!dp_rst_n) begin
      out_valid_q <= 1'b0;
    end else if (pop) begin
      out_valid_q <= 1'b1;
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  // Load the output symbol at each pop outside the datapath reset
  logic output_clk;

  scan_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (!rst_n || (dp_rst_n && pop)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else begin
      out_data_q <= storage_q[read_ptr_q[PTR_BITS-2:0]];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

  // Report overflow in the core domain
  sync_bits #(.WIDTH(1)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle_q),
    .q     (overflow_toggle_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen_q  <= 1'b0;
      overflow_pulse_q <= 1'b0;
    end else begin
      overflow_seen_q  <= overflow_toggle_core;
      overflow_pulse_q <= overflow_toggle_core != overflow_seen_q;
    end
  end

  assign sym_overflow = overflow_pulse_q;

endmodule
