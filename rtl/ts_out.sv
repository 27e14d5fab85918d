// Transport stream output
module ts_out
  import chepstow_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       pin_rst_n,
  input  logic       ts_phase,
  input  logic       ts_launch,

  input  logic       in_valid,
  input  logic       in_bit,
  input  logic       in_block_start,
  input  logic [1:0] in_block_index,
  input  logic [1:0] in_block_rate,
  output logic       in_ready,

  output logic [7:0] ts_data,
  output logic       ts_valid,
  output logic       ts_sync,
  output logic       packet_sent,
  output logic       sync_error
);

  localparam int PACKET_BYTES = 188;
  localparam int FIFO_DEPTH = 4;
  localparam logic [7:0] SYNC_BYTE = 8'h47;

  // r1 in bit 0 to r15 in bit 14
  localparam logic [14:0] SCRAMBLER_SEED = 15'b000000010101001;

  // States 3,008 to 12,032 bits after the seed
  // Block k of a frame starts k x 752 x n bits into the sequence, with n
  // sub-blocks a block, so that each block starts at its own place even
  // when a block before it was discarded.
  localparam logic [14:0] STATE_3008 = 15'b000010110001101;
  localparam logic [14:0] STATE_4512 = 15'b000110111111000;
  localparam logic [14:0] STATE_6016 = 15'b000010011111000;
  localparam logic [14:0] STATE_9024 = 15'b001100000011111;
  localparam logic [14:0] STATE_12032 = 15'b100101101011110;

  function automatic logic [14:0] block_state(input logic [1:0] rate, input logic [1:0] index);
    case ({index, rate})
      {2'd1, RATE04}: return STATE_3008;
      {2'd1, RATE06}: return STATE_4512;
      {2'd1, RATE08}: return STATE_6016;
      {2'd2, RATE04}: return STATE_6016;
      {2'd2, RATE06}: return STATE_9024;
      {2'd2, RATE08}: return STATE_12032;
      default: return SCRAMBLER_SEED;
    endcase
  endfunction

  typedef struct packed {
    logic       last;
    logic       sync;
    logic [7:0] data;
  } entry_t;

  logic [14:0] scrambler_q;
  logic [14:0] scrambler;
  logic        restart;
  logic        prbs;
  logic        plain;
  logic [2:0]  bit_count_q;
  logic [6:0]  byte_q;
  logic [7:0]  byte_index_q;
  logic [7:0]  byte_index;
  logic        accept;
  logic        push;
  logic        pop;
  entry_t      entry_in;
  entry_t      fifo_q [FIFO_DEPTH];
  logic [1:0]  write_q;
  logic [1:0]  read_q;
  logic [2:0]  count_q;
  logic        full;
  logic        packet_sent_q;
  logic        sync_error_q;

  // Take a bit unless it would complete a byte with no room left
  assign full = (count_q == 3'(FIFO_DEPTH));
  assign in_ready = (bit_count_q != 3'd7) || !full;
  assign accept = in_valid && in_ready;
  assign push = accept && (bit_count_q == 3'd7);

  // Descramble with 1 + x^14 + x^15, restarted on the first bit of a block
  // A fourth or later block of a frame runs on from the block before it.
  assign restart = in_block_start && (in_block_index != 2'd3);
  assign scrambler = restart ? block_state(in_block_rate, in_block_index) : scrambler_q;
  assign prbs = scrambler[13] ^ scrambler[14];
  assign plain = in_bit ^ prbs;

  // Open the input gate while the BCH decoder offers a bit
  logic input_clk;

  // Every gate of a reset register also opens while rst_n is low, so that
  // the reset reaches the register in simulation from any start state.
  scan_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (!rst_n || in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler_q <= SCRAMBLER_SEED;
    end else if (accept) begin
      scrambler_q <= {scrambler[13:0], prbs};
    end
  end

  // Assemble bytes, first bit in the MSB
  assign byte_index = in_block_start ? 8'd0 : byte_index_q;

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count_q  <= '0;
      byte_q       <= '0;
      byte_index_q <= '0;
    end else if (accept) begin
      if (in_block_start) begin
        bit_count_q <= 3'd1;
        byte_q      <= {6'd0, plain};
      end else begin
        bit_count_q <= bit_count_q + 3'd1;
        byte_q      <= {byte_q[5:0], plain};
      end
      if (push) begin
        byte_index_q <= (byte_index == 8'(PACKET_BYTES - 1)) ? 8'd0 : byte_index + 8'd1;
      end else if (in_block_start) begin
        byte_index_q <= 8'd0;
      end
    end
  end

  // Queue bytes for the pins
  assign entry_in.last = (byte_index == 8'(PACKET_BYTES - 1));
  assign entry_in.sync = (byte_index == 8'd0);
  assign entry_in.data = {byte_q, plain};

  // Open the queue gate when a bit could complete a byte
  logic queue_clk;

  scan_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (in_valid && (bit_count_q == 3'd7)),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (push) begin
      fifo_q[write_q] <= entry_in;
    end
  end

  assign pop = ts_launch && (count_q != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (pop) begin
        read_q <= read_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  // Update the pins one edge after the edge that raises ts_clk
  // That edge lowers sram_clk, so no SRAM pin switches with the stream pins.
  // These port registers keep the ungated clock, as their skew and insertion
  // delay are held as in release 1.x. A datapath reset empties the queue, so
  // the pins go to 0 at the next launch edge. Only the chip reset clears them
  // at once.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      ts_data  <= '0;
      ts_valid <= 1'b0;
      ts_sync  <= 1'b0;
    end else if (ts_launch) begin
      ts_valid <= pop;
      ts_sync  <= pop && fifo_q[read_q].sync;
      ts_data  <= pop ? fifo_q[read_q].data : 8'd0;
    end
  end

  // Count packets and check their sync bytes as they leave
  // These report what the pins took at the launch edge, so they take the
  // same reset as the pins: a byte that a datapath reset leaves on the pins
  // reaches the receiver and is counted.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      packet_sent_q <= 1'b0;
      sync_error_q  <= 1'b0;
    end else begin
      packet_sent_q <= pop && fifo_q[read_q].last;
      sync_error_q  <= pop && fifo_q[read_q].sync && (fifo_q[read_q].data != SYNC_BYTE);
    end
  end

  assign packet_sent = packet_sent_q;
  assign sync_error = sync_error_q;

  // Pins change only at the edge after the one that raises ts_clk
  // This backs the seven-cycle path to the stream pins in the constraints:
  // a pin loaded at the edge after ts_clk rises is captured at the next
  // rising edge of ts_clk, seven core periods later.
  logic [9:0] pins_q;
  logic       ts_phase_q;
  logic       ts_launch_q;
  logic       started_q;

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      pins_q      <= '0;
      ts_phase_q  <= 1'b0;
      ts_launch_q <= 1'b0;
      started_q   <= 1'b0;
    end else begin
      pins_q      <= {ts_data, ts_valid, ts_sync};
      ts_phase_q  <= ts_phase;
      ts_launch_q <= ts_launch;
      started_q   <= 1'b1;
    end
  end

  a_launch_after_phase : assert property (@(posedge clk) disable iff (!pin_rst_n)
    started_q |-> (ts_launch == ts_phase_q));

  a_pins_on_launch : assert property (@(posedge clk) disable iff (!pin_rst_n)
    ({ts_data, ts_valid, ts_sync} != pins_q) |-> ts_launch_q);

endmodule
