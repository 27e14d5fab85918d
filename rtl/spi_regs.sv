// SPI registers
module spi_regs
  import chepstow_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // SPI pins and clock domain
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        spi_clear_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Status events
  input  logic        sym_overflow,
  input  logic        llr_overflow,
  input  logic        frame_mark,
  input  logic        block_decoded,
  input  logic [15:0] block_cycles,
  input  logic        bch_corrected,
  input  logic        bch_failed,
  input  logic        packet_sent,
  input  logic        sync_error,
  input  logic        dp_in_reset,

  // MBIST
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [13:0] mbist_fail,
  output logic        mbist_start,

  // Configuration
  output frame_cfg_t  cfg,
  output logic        depth_720,
  output logic        dp_reset,
  output logic        sym_reset
);

  // Register addresses
  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_VERSION      = 7'h01;
  localparam logic [6:0] ADDR_CTRL         = 7'h02;
  localparam logic [6:0] ADDR_MODE         = 7'h03;
  localparam logic [6:0] ADDR_ITER         = 7'h04;
  localparam logic [6:0] ADDR_STATUS       = 7'h08;
  localparam logic [6:0] ADDR_MBIST_CTRL   = 7'h20;
  localparam logic [6:0] ADDR_MBIST_STATUS = 7'h21;
  localparam logic [6:0] ADDR_MBIST_FAIL0  = 7'h22;
  localparam logic [6:0] ADDR_MBIST_FAIL1  = 7'h23;

  localparam logic [7:0] CHIP_ID      = 8'hC5;
  localparam logic [7:0] CHIP_VERSION = 8'h01;

  // Counter slots from 0x10 up
  localparam int COUNTERS = 8;
  localparam int BLOCK_CYCLES_SLOT = 6;
  localparam int BLOCK_CYCLES_MAX_SLOT = 7;

  // SPI shift logic
  logic       write_toggle;
  logic [6:0] write_address;
  logic [7:0] write_data;
  logic       read_toggle;
  logic [6:0] read_address;
  logic [7:0] read_data_q;

  spi_target u_target (
    .spi_clk       (spi_clk),
    .rst_n         (spi_rst_n),
    .clear_n       (spi_clear_n),
    .mosi          (spi_mosi),
    .miso          (spi_miso),
    .write_toggle  (write_toggle),
    .write_address (write_address),
    .write_data    (write_data),
    .read_toggle   (read_toggle),
    .read_address  (read_address),
    .read_data     (read_data_q)
  );

  // Bring the request toggles into the core
  // The address and data beside each toggle stay still for a whole SPI byte
  // after it flips, so they are used without synchronizers.
  logic [1:0] toggle_sync;
  logic [1:0] toggle_seen_q;
  logic       write_event;
  logic       read_event;

  sync_bits #(.WIDTH(2)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({read_toggle, write_toggle}),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 2'b00;
    end else begin
      toggle_seen_q <= toggle_sync;
    end
  end

  assign write_event = toggle_sync[0] ^ toggle_seen_q[0];
  assign read_event = toggle_sync[1] ^ toggle_seen_q[1];

  // Decode writes
  logic write_ctrl;
  logic write_mode;
  logic write_iter;
  logic clear;

  assign write_ctrl = write_event && (write_address == ADDR_CTRL);
  assign write_mode = write_event && (write_address == ADDR_MODE);
  assign write_iter = write_event && (write_address == ADDR_ITER);
  assign clear = write_ctrl && write_data[2];
  assign mbist_start = write_event && (write_address == ADDR_MBIST_CTRL) && write_data[0];

  // Configuration registers
  logic [1:0] ctrl_q;
  logic [4:0] mode_q;
  logic [3:0] iter_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 2'b00;
      mode_q <= 5'h1A;
      iter_q <= 4'd7;
    end else begin
      if (write_ctrl) begin
        ctrl_q <= write_data[1:0];
      end
      if (write_mode) begin
        mode_q <= write_data[4:0];
      end
      if (write_iter) begin
        iter_q <= write_data[3:0];
      end
    end
  end

  // Fold the spare codes onto 64QAM and rate 0.8
  assign cfg.qam = (mode_q[1:0] == 2'd3) ? QAM64 : mode_q[1:0];
  assign cfg.rate = (mode_q[3:2] == 2'd3) ? RATE08 : mode_q[3:2];
  assign cfg.iter = iter_q;
  assign depth_720 = mode_q[4];
  assign dp_reset = ctrl_q[0];
  assign sym_reset = ctrl_q[1];

  // Sticky status and frame lock
  logic sym_overflow_q;
  logic llr_overflow_q;
  logic frame_lock_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_overflow_q <= 1'b0;
      llr_overflow_q <= 1'b0;
      frame_lock_q   <= 1'b0;
    end else begin
      if (sym_overflow) begin
        sym_overflow_q <= 1'b1;
      end else if (clear) begin
        sym_overflow_q <= 1'b0;
      end

      if (llr_overflow) begin
        llr_overflow_q <= 1'b1;
      end else if (clear) begin
        llr_overflow_q <= 1'b0;
      end

      if (dp_in_reset) begin
        frame_lock_q <= 1'b0;
      end else if (frame_mark) begin
        frame_lock_q <= 1'b1;
      end
    end
  end

  // Event counters
  logic [BLOCK_CYCLES_SLOT-1:0] count_event;
  logic [15:0]                  counter_q [COUNTERS];

  assign count_event[0] = frame_mark;
  assign count_event[1] = block_decoded;
  assign count_event[2] = bch_corrected;
  assign count_event[3] = bch_failed;
  assign count_event[4] = packet_sent;
  assign count_event[5] = sync_error;

  // Open each counter's gate on its event or a clear
  for (genvar slot = 0; slot < BLOCK_CYCLES_SLOT; slot++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count_q;

    // Every gate of a reset register also opens while rst_n is low, so that
    // the reset reaches the register in simulation from any start state.
    scan_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (!rst_n || clear || count_event[slot]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= 16'd0;
      end else if (clear) begin
        count_q <= 16'd0;
      end else if (count_event[slot] && (count_q != 16'hFFFF)) begin
        count_q <= count_q + 16'd1;
      end
    end

    assign counter_q[slot] = count_q;
  end

  // Block cycles, last and largest
  logic        cycles_clk;
  logic [15:0] last_cycles_q;
  logic [15:0] most_cycles_q;

  scan_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || block_decoded),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_cycles_q <= 16'd0;
      most_cycles_q <= 16'd0;
    end else if (clear) begin
      last_cycles_q <= 16'd0;
      most_cycles_q <= 16'd0;
    end else if (block_decoded) begin
      last_cycles_q <= block_cycles;
      if (block_cycles > most_cycles_q) begin
        most_cycles_q <= block_cycles;
      end
    end
  end

  assign counter_q[BLOCK_CYCLES_SLOT] = last_cycles_q;
  assign counter_q[BLOCK_CYCLES_MAX_SLOT] = most_cycles_q;

  // MBIST status
  logic mbist_failed;

  assign mbist_failed = |mbist_fail;

  // Select the word to read
  logic       counter_area;
  logic [2:0] counter_slot;
  logic [7:0] counter_high_q [COUNTERS];
  logic [7:0] read_word;

  assign counter_area = (read_address[6:4] == 3'd1);
  assign counter_slot = read_address[3:1];

  always_comb begin
    read_word = 8'h00;
    if (counter_area) begin
      if (read_address[0]) begin
        read_word = counter_high_q[counter_slot];
      end else begin
        read_word = counter_q[counter_slot][7:0];
      end
    end else begin
      case (read_address)
        ADDR_ID:           read_word = CHIP_ID;
        ADDR_VERSION:      read_word = CHIP_VERSION;
        ADDR_CTRL:         read_word = {6'd0, ctrl_q};
        ADDR_MODE:         read_word = {3'd0, mode_q};
        ADDR_ITER:         read_word = {4'd0, iter_q};
        ADDR_STATUS:       read_word = {3'd0, mbist_busy, dp_in_reset, frame_lock_q, llr_overflow_q, sym_overflow_q};
        ADDR_MBIST_STATUS: read_word = {5'd0, mbist_failed, mbist_done, mbist_busy};
        ADDR_MBIST_FAIL0:  read_word = mbist_fail[7:0];
        ADDR_MBIST_FAIL1:  read_word = {2'd0, mbist_fail[13:8]};
        default:           read_word = 8'h00;
      endcase
    end
  end

  // Sample the word and latch high bytes
  // These gates open on the synchronized read toggle. The synchronizer and
  // toggle_seen_q stay on the ungated clock, or a request would never be seen.
  logic read_clk;
  logic high_clk;

  scan_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!rst_n || read_event),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 8'h00;
    end else begin
      read_data_q <= read_word;
    end
  end

  scan_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (!rst_n || (read_event && counter_area && !read_address[0])),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  for (genvar slot = 0; slot < COUNTERS; slot++) begin : g_high_latch
    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_high_q[slot] <= 8'h00;
      end else if (counter_slot == slot) begin
        counter_high_q[slot] <= counter_q[slot][15:8];
      end
    end
  end

endmodule
