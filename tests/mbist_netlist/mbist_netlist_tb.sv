// MBIST over SPI testbench
`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam real CORE_PERIOD_NS = 8.696;
  localparam real SYM_PERIOD_NS = 33.069;
  localparam real SPI_HALF_NS = 50.0;
  localparam real SPI_GAP_NS = 200.0;
  localparam real POLL_NS = 10000.0;

  localparam logic [6:0] MBIST_CTRL = 7'h20;
  localparam logic [6:0] MBIST_STATUS = 7'h21;
  localparam logic [6:0] MBIST_FAIL0 = 7'h22;
  localparam logic [6:0] MBIST_FAIL1 = 7'h23;

  logic        core_clk;
  logic        rst_n;
  logic        sym_clk;
  logic        sym_valid;
  logic        sym_frame;
  logic [5:0]  sym_i;
  logic [5:0]  sym_q;
  logic [1:0]  sym_csi;
  wire  [19:0] sram_addr;
  wire         sram_clk;
  wire         sram_ce_n;
  wire         sram_we_n;
  wire         sram_oe_n;
  wire  [15:0] sram_dq;
  wire         ts_clk;
  wire  [7:0]  ts_data;
  wire         ts_valid;
  wire         ts_sync;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        test_mode;

  // Hold the data bus low while nothing drives it
  pulldown dq_pull [15:0] (sram_dq);

  chepstow dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .sym_clk   (sym_clk),
    .sym_valid (sym_valid),
    .sym_frame (sym_frame),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_csi   (sym_csi),
    .sram_addr (sram_addr),
    .sram_clk  (sram_clk),
    .sram_ce_n (sram_ce_n),
    .sram_we_n (sram_we_n),
    .sram_oe_n (sram_oe_n),
    .sram_dq   (sram_dq),
    .ts_clk    (ts_clk),
    .ts_data   (ts_data),
    .ts_valid  (ts_valid),
    .ts_sync   (ts_sync),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode)
  );

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    sym_clk = 1'b0;
    forever begin
      #(SYM_PERIOD_NS / 2.0) sym_clk = ~sym_clk;
    end
  end

  // Send bytes and collect what MISO carried
  // MISO is launched on each rising edge, one bit ahead, so it is sampled
  // just before the next rising edge.
  task automatic spi_transfer(input logic [7:0] sent [], output logic [7:0] received []);
    received = new[sent.size()];
    spi_cs_n = 1'b0;
    for (int index = 0; index < sent.size(); index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        spi_mosi = sent[index][bit_index];
        #(SPI_HALF_NS);
        received[index][bit_index] = spi_miso;
        spi_sclk = 1'b1;
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
      end
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_NS);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [7:0] value);
    logic [7:0] received [];
    spi_transfer('{{1'b0, address}, value}, received);
  endtask

  // Send the address, a dummy byte and one byte for the data
  task automatic read_register(input logic [6:0] address, output logic [7:0] value);
    logic [7:0] received [];
    spi_transfer('{{1'b1, address}, 8'h00, 8'h00}, received);
    value = received[2];
  endtask

  initial begin
    logic [15:0] expected_fail;
    logic [7:0]  status;
    logic [7:0]  fail_low;
    logic [7:0]  fail_high;
    int          timeout_us;
    real         started_ns;

    if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
      expected_fail = '0;
    end
    if (!$value$plusargs("timeout_us=%d", timeout_us)) begin
      timeout_us = 1000;
    end

    // Reset the chip
    rst_n = 1'b0;
    test_mode = 1'b0;
    sym_valid = 1'b0;
    sym_frame = 1'b0;
    sym_i = '0;
    sym_q = '0;
    sym_csi = '0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #1000.0;

    // Start the test
    $display("mbist: writing 0x01 to MBIST_CTRL at %0.1f us", $realtime / 1000.0);
    write_register(MBIST_CTRL, 8'h01);
    started_ns = $realtime;

    // Poll until done
    do begin
      #(POLL_NS);
      read_register(MBIST_STATUS, status);
      $display("mbist: MBIST_STATUS 0x%02h at %0.1f us", status, $realtime / 1000.0);
      if ($realtime - started_ns > timeout_us * 1000.0) begin
        $error("MBIST not done after %0d us", timeout_us);
        $finish;
      end
    end while (status[0] !== 1'b0 || status[1] !== 1'b1);

    // Read the fail bits
    read_register(MBIST_FAIL0, fail_low);
    read_register(MBIST_FAIL1, fail_high);
    $display("mbist: done in about %0.0f us, fail bit %b, MBIST_FAIL 0x%02h%02h, expected 0x%04h",
             ($realtime - started_ns) / 1000.0, status[2], fail_high, fail_low, expected_fail);
    if ({fail_high, fail_low} !== expected_fail || status[2] !== (expected_fail != 0)) begin
      $error("MBIST result differs from the expected one");
    end else begin
      $display("mbist: result as expected");
    end
    $finish;
  end

endmodule
