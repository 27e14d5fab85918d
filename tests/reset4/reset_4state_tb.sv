// Reset from unknown state testbench
`timescale 1ns/1ps

module reset_4state_tb;

  localparam real CORE_PERIOD_NS = 8.696;
  localparam real SYM_PERIOD_NS = 33.069;
  localparam real RESET_NS = 100.0;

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

  // Output enables of the data pads
  wire [15:0] dq_enable = {
    dut.u_pad_sram_dq_15.c2p_en, dut.u_pad_sram_dq_14.c2p_en, dut.u_pad_sram_dq_13.c2p_en,
    dut.u_pad_sram_dq_12.c2p_en, dut.u_pad_sram_dq_11.c2p_en, dut.u_pad_sram_dq_10.c2p_en,
    dut.u_pad_sram_dq_9.c2p_en, dut.u_pad_sram_dq_8.c2p_en, dut.u_pad_sram_dq_7.c2p_en,
    dut.u_pad_sram_dq_6.c2p_en, dut.u_pad_sram_dq_5.c2p_en, dut.u_pad_sram_dq_4.c2p_en,
    dut.u_pad_sram_dq_3.c2p_en, dut.u_pad_sram_dq_2.c2p_en, dut.u_pad_sram_dq_1.c2p_en,
    dut.u_pad_sram_dq_0.c2p_en
  };

  // Clocks, both running from the start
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

  int cycles;
  int unknown_cycles;

  // Name the control outputs that are not 0 or 1
  function automatic string unknown_name(logic [15:0] value, string name);
    return $isunknown(value) ? {" ", name} : "";
  endfunction

  function automatic string unknown_outputs();
    return {
      unknown_name(sram_ce_n, "sram_ce_n"),
      unknown_name(sram_we_n, "sram_we_n"),
      unknown_name(sram_oe_n, "sram_oe_n"),
      unknown_name(dq_enable, "sram_dq_enable"),
      unknown_name(ts_valid, "ts_valid"),
      unknown_name(ts_sync, "ts_sync"),
      unknown_name(spi_miso, "spi_miso"),
      unknown_name(sram_clk, "sram_clk"),
      unknown_name(ts_clk, "ts_clk")
    };
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end

    // Assert the reset for its minimum length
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
    #(RESET_NS);
    rst_n = 1'b1;
    $display("reset: released at %0.0f ns, sampling %0d core cycles", $realtime, cycles);

    // Sample the control outputs once a core cycle
    unknown_cycles = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      string names;
      @(negedge core_clk);
      names = unknown_outputs();
      if (names != "") begin
        if (unknown_cycles < 10) begin
          $display("reset: cycle %0d after release, unknown:%s", cycle, names);
        end
        unknown_cycles++;
      end
    end

    if (unknown_cycles > 0) begin
      $error("control outputs unknown in %0d of %0d cycles", unknown_cycles, cycles);
    end else begin
      $display("reset: every control output known in all %0d cycles", cycles);
    end
    $finish;
  end

endmodule
