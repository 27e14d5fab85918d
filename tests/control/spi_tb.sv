// SPI target and register file testbench
module spi_tb;
  import chepstow_pkg::*;

  localparam real CORE_PERIOD_NS = 8.696;
  localparam real SPI_HALF_NS = 50.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  int   errors = 0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  // Status inputs driven by the tests
  typedef enum int {
    SYM_OVERFLOW,
    LLR_OVERFLOW,
    FRAME_MARK,
    BLOCK_DECODED,
    BCH_CORRECTED,
    BCH_FAILED,
    PACKET_SENT,
    SYNC_ERROR,
    EVENT_KINDS
  } event_t;

  logic [EVENT_KINDS-1:0] events = '0;
  logic [15:0] block_cycles_in = 16'd0;
  logic        dp_in_reset_in = 1'b0;
  logic        mbist_busy_in = 1'b0;
  logic        mbist_done_in = 1'b0;
  logic [13:0] mbist_fail_in = 14'd0;

  // Events tied to the clear cycle
  logic        event_at_clear = 1'b0;
  logic        clear_now;

  // Clock and reset as in the chip
  logic [3:0] group_clk;
  logic       spi_clk;
  logic       core_rst_n;
  logic       spi_clear_n;

  clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .sym_clk_pin    (1'b0),
    .spi_sclk_pin   (spi_sclk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .sym_valid_pin  (1'b0),
    .spi_cs_n       (spi_cs_n),
    .dp_reset       (1'b0),
    .sym_reset      (1'b0),
    .mbist_hold     (1'b0),
    .bist_clock_on  (1'b0),
    .group_clk      (group_clk),
    .mem_clk        (),
    .bist_clk       (),
    .sym_clk        (),
    .spi_clk        (spi_clk),
    .scan_en        (),
    .core_rst_n     (core_rst_n),
    .dp_rst_n       (),
    .sym_core_rst_n (),
    .sym_rst_n      (),
    .spi_clear_n    (spi_clear_n),
    .sram_clk       (),
    .sram_phase     (),
    .ts_clk         (),
    .ts_phase       ()
  );

  frame_cfg_t cfg;
  logic       depth_720;
  logic       dp_reset;
  logic       sym_reset;
  logic       mbist_start;

  spi_regs dut (
    .clk           (group_clk[3]),
    .rst_n         (core_rst_n),
    .spi_clk       (spi_clk),
    .spi_rst_n     (rst_n),
    .spi_clear_n   (spi_clear_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .sym_overflow  (events[SYM_OVERFLOW] || (event_at_clear && clear_now)),
    .llr_overflow  (events[LLR_OVERFLOW]),
    .frame_mark    (events[FRAME_MARK] || (event_at_clear && clear_now)),
    .block_decoded (events[BLOCK_DECODED]),
    .block_cycles  (block_cycles_in),
    .bch_corrected (events[BCH_CORRECTED]),
    .bch_failed    (events[BCH_FAILED]),
    .packet_sent   (events[PACKET_SENT]),
    .sync_error    (events[SYNC_ERROR]),
    .dp_in_reset   (dp_in_reset_in),
    .mbist_busy    (mbist_busy_in),
    .mbist_done    (mbist_done_in),
    .mbist_fail    (mbist_fail_in),
    .mbist_start   (mbist_start),
    .cfg           (cfg),
    .depth_720     (depth_720),
    .dp_reset      (dp_reset),
    .sym_reset     (sym_reset)
  );

  assign clear_now = dut.clear;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("spi_tb: %s", message);
      errors++;
    end
  endtask

  // MISO may change only while spi_sclk is high, right after a rising edge,
  // or when spi_cs_n rises
  logic miso_checks_on = 1'b0;
  time  last_rise = 0;

  always @(posedge spi_sclk) last_rise = $time;

  always @(spi_miso) begin
    if (miso_checks_on && !spi_cs_n && !(spi_sclk && ($time - last_rise) < 20)) begin
      $error("spi_tb: spi_miso changed %0t ns after the rising edge at %0t", $time - last_rise, last_rise);
      errors++;
    end
  end

  always @(negedge spi_cs_n or posedge spi_cs_n) begin
    #1;
    if (spi_cs_n && spi_miso !== 1'b0) begin
      $error("spi_tb: spi_miso not 0 with spi_cs_n high");
      errors++;
    end
  end

  // SPI host, mode 0
  time last_bit_edge;

  task automatic spi_begin();
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
  endtask

  task automatic spi_end();
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF_NS);
  endtask

  task automatic spi_byte(input logic [7:0] tx, input int bits, output logic [7:0] rx);
    rx = 8'h00;
    for (int position = 7; position > 7 - bits; position--) begin
      spi_mosi = tx[position];
      #(SPI_HALF_NS - 1);
      rx[position] = spi_miso;
      #1;
      spi_sclk = 1'b1;
      last_bit_edge = $time;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic write_regs(input logic [6:0] address, input logic [7:0] data[$]);
    logic [7:0] rx;

    spi_begin();
    spi_byte({1'b0, address}, 8, rx);
    foreach (data[index]) begin
      spi_byte(data[index], 8, rx);
    end
    spi_end();
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [7:0] data);
    write_regs(address, '{data});
  endtask

  task automatic read_regs(input logic [6:0] address, input int count, output logic [7:0] data[$]);
    logic [7:0] rx;

    data = {};
    spi_begin();
    spi_byte({1'b1, address}, 8, rx);
    check(rx == 8'h00, "spi_miso not 0 during the command byte");
    spi_byte(8'h00, 8, rx);
    check(rx == 8'h00, $sformatf("spi_miso %h during the dummy byte", rx));
    for (int index = 0; index < count; index++) begin
      spi_byte(8'h00, 8, rx);
      data.push_back(rx);
    end
    spi_end();
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [7:0] data);
    logic [7:0] words[$];

    read_regs(address, 1, words);
    data = words[0];
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [7:0] expected, input string name);
    logic [7:0] value;

    read_reg(address, value);
    check(value == expected, $sformatf("%s at %h reads %h, expected %h", name, address, value, expected));
  endtask

  task automatic expect_counter(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [7:0] words[$];

    read_regs(address, 2, words);
    check({words[1], words[0]} == expected,
          $sformatf("%s reads %h, expected %h", name, {words[1], words[0]}, expected));
  endtask

  task automatic pulse(input event_t kind, input int count);
    for (int index = 0; index < count; index++) begin
      @(posedge group_clk[3]);
      events[kind] <= #1 1'b1;
      @(posedge group_clk[3]);
      events[kind] <= #1 1'b0;
    end
  endtask

  initial begin
    logic [7:0]  words[$];
    logic [7:0]  value;
    int          cycles;
    int          start_phase;
    time         write_time;

    if ($value$plusargs("phase=%d", start_phase)) begin
      #(start_phase * 1ns);
    end
    miso_checks_on = 1'b1;

    // First transfer as the reset ends
    $display("spi_tb: first transfer after reset");
    #100;
    rst_n = 1'b1;
    write_reg(7'h04, 8'h0B);
    expect_reg(7'h04, 8'h0B, "ITER after the first transfer");

    // Reset values and read-only registers
    $display("spi_tb: reset values");
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    read_regs(7'h00, 5, words);
    check(words[0] == 8'hC5, $sformatf("ID %h", words[0]));
    check(words[1] == 8'h01, $sformatf("VERSION %h", words[1]));
    check(words[2] == 8'h00, $sformatf("CTRL %h", words[2]));
    check(words[3] == 8'h1A, $sformatf("MODE %h", words[3]));
    check(words[4] == 8'h07, $sformatf("ITER %h", words[4]));
    check(cfg.qam == QAM64 && cfg.rate == RATE08 && cfg.iter == 4'd7 && depth_720, "cfg after reset");

    $display("spi_tb: read-only and unlisted addresses");
    write_reg(7'h00, 8'h00);
    write_reg(7'h05, 8'h55);
    write_reg(7'h7F, 8'hAA);
    expect_reg(7'h00, 8'hC5, "ID after a write");
    expect_reg(7'h05, 8'h00, "unlisted 0x05");
    expect_reg(7'h7F, 8'h00, "unlisted 0x7F");
    expect_reg(7'h20, 8'h00, "MBIST_CTRL");

    // Burst write and read with wrap
    $display("spi_tb: bursts");
    write_regs(7'h03, '{8'h0F, 8'h03});
    read_regs(7'h7F, 6, words);
    check(words[0] == 8'h00 && words[1] == 8'hC5 && words[2] == 8'h01 && words[3] == 8'h00 &&
          words[4] == 8'h0F && words[5] == 8'h03, "burst read from 0x7F with wrap");
    check(cfg.qam == QAM64 && cfg.rate == RATE08 && cfg.iter == 4'd3 && !depth_720, "spare MODE codes");
    write_reg(7'h03, 8'h15);
    check(cfg.qam == QAM16 && cfg.rate == RATE06 && depth_720, "MODE 0x15");

    // Write latency
    $display("spi_tb: write latency");
    write_reg(7'h02, 8'h01);
    check(dp_reset && !sym_reset, "CTRL.dp_reset");
    spi_begin();
    spi_byte(8'h02, 8, value);
    spi_byte(8'h02, 8, value);
    fork
      begin
        wait (sym_reset);
        write_time = $time;
      end
      #(10 * CORE_PERIOD_NS);
    join_any
    disable fork;
    check(sym_reset && (write_time - last_bit_edge) <= 8 * CORE_PERIOD_NS,
          $sformatf("write took %0t ns", write_time - last_bit_edge));
    spi_end();
    check(sym_reset && !dp_reset, "CTRL.sym_reset");
    expect_reg(7'h02, 8'h02, "CTRL");
    write_reg(7'h02, 8'h00);

    // A partial byte is dropped
    $display("spi_tb: partial byte");
    spi_begin();
    spi_byte(8'h04, 8, value);
    spi_byte(8'h09, 8, value);
    spi_byte(8'hFF, 4, value);
    spi_end();
    expect_reg(7'h04, 8'h09, "ITER after a partial second byte");
    expect_reg(7'h05, 8'h00, "0x05 after a partial byte");

    // Counters, latch and saturation
    $display("spi_tb: counters");
    pulse(FRAME_MARK, 3);
    pulse(BLOCK_DECODED, 2);
    pulse(BCH_CORRECTED, 4);
    pulse(BCH_FAILED, 5);
    pulse(SYNC_ERROR, 7);
    expect_counter(7'h10, 16'd3, "FRAMES");
    expect_counter(7'h12, 16'd2, "BLOCKS");
    expect_counter(7'h14, 16'd4, "BCH_CORRECTED");
    expect_counter(7'h16, 16'd5, "BCH_FAILED");
    expect_counter(7'h1A, 16'd7, "SYNC_ERRORS");
    pulse(PACKET_SENT, 300);
    expect_reg(7'h18, 8'd44, "PACKETS low");
    pulse(PACKET_SENT, 256);
    expect_reg(7'h19, 8'd1, "PACKETS high latched before the last events");
    expect_counter(7'h18, 16'd556, "PACKETS");
    pulse(PACKET_SENT, 65535);
    expect_counter(7'h18, 16'hFFFF, "PACKETS saturated");

    $display("spi_tb: block cycles");
    block_cycles_in = 16'd18000;
    pulse(BLOCK_DECODED, 1);
    block_cycles_in = 16'd19500;
    pulse(BLOCK_DECODED, 1);
    block_cycles_in = 16'd18700;
    pulse(BLOCK_DECODED, 1);
    expect_counter(7'h1C, 16'd18700, "BLOCK_CYCLES");
    expect_counter(7'h1E, 16'd19500, "BLOCK_CYCLES_MAX");

    // Sticky bits and frame lock
    $display("spi_tb: status");
    expect_reg(7'h08, 8'h04, "STATUS with frame lock");
    pulse(SYM_OVERFLOW, 1);
    pulse(LLR_OVERFLOW, 1);
    dp_in_reset_in = 1'b1;
    mbist_busy_in = 1'b1;
    expect_reg(7'h08, 8'h1B, "STATUS in datapath reset");
    dp_in_reset_in = 1'b0;
    mbist_busy_in = 1'b0;
    expect_reg(7'h08, 8'h03, "STATUS after datapath reset");

    // Clear meets events
    $display("spi_tb: clear");
    event_at_clear = 1'b1;
    write_reg(7'h02, 8'h04);
    event_at_clear = 1'b0;
    expect_reg(7'h02, 8'h00, "CTRL after clear");
    expect_reg(7'h08, 8'h05, "STATUS after clear with an overflow and a mark in that cycle");
    expect_counter(7'h10, 16'd0, "FRAMES after clear with a mark in that cycle");
    expect_counter(7'h12, 16'd0, "BLOCKS after clear");
    expect_counter(7'h18, 16'd0, "PACKETS after clear");
    expect_counter(7'h1E, 16'd0, "BLOCK_CYCLES_MAX after clear");
    write_reg(7'h02, 8'h04);
    expect_reg(7'h08, 8'h04, "STATUS after a second clear");

    // MBIST registers
    $display("spi_tb: MBIST registers");
    fork
      write_reg(7'h20, 8'h01);
      begin
        cycles = 0;
        while (!mbist_start) begin
          @(posedge group_clk[3]);
        end
        @(posedge group_clk[3]);
        while (spi_cs_n == 1'b0) begin
          @(posedge group_clk[3]);
          check(!mbist_start, "mbist_start longer than one cycle");
        end
      end
    join
    mbist_busy_in = 1'b1;
    expect_reg(7'h21, 8'h01, "MBIST_STATUS busy");
    mbist_busy_in = 1'b0;
    mbist_done_in = 1'b1;
    mbist_fail_in = 14'h2081;
    read_regs(7'h21, 3, words);
    check(words[0] == 8'h06 && words[1] == 8'h81 && words[2] == 8'h20, "MBIST status and fail bits");

    #500;
    if (errors == 0) begin
      $display("spi_tb: PASS");
    end else begin
      $display("spi_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $error("spi_tb: watchdog");
    $finish;
  end

endmodule
