// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD_NS = 10;
  localparam int GROUPS = 4;
  localparam int MIN_COMPARED = 64;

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

  // Tester clock
  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) core_clk = ~core_clk;
    end
  end

  // Count tester cycles on which the chip drives sram_dq in test mode
  // Every pad enable must stay off while test_mode is high, since the
  // tester owns those pins in capture and shift.
  int driven_cycles = 0;

  always @(negedge core_clk) begin
    if (test_mode === 1'b1 && sram_dq !== 16'bz) begin
      if (driven_cycles == 0) begin
        $display("scan: sram_dq driven in test mode at %0t: %b", $time, sram_dq);
      end
      driven_cycles++;
    end
  end

  int expected_length [CHAINS];
  int shift_cycles;
  int activity_from;
  int activity_cycles;
  string activity_file;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Find the delay at which a chain's output repeats its input
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= shift_cycles - MIN_COMPARED; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < shift_cycles; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;

    // Read the expected chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $error("no +length%0d given", chain);
        $finish;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    shift_cycles = longest + 2 * MIN_COMPARED;

    // Record activity over the last cycles, once every chain is full
    if (!$value$plusargs("activity=%s", activity_file)) begin
      activity_file = "";
    end
    if (!$value$plusargs("activity_cycles=%d", activity_cycles)) begin
      activity_cycles = 400;
    end
    if (activity_file != "" && shift_cycles < longest + 1 + activity_cycles) begin
      shift_cycles = longest + 1 + activity_cycles;
    end
    activity_from = shift_cycles - activity_cycles;
    sent = new[shift_cycles];
    seen = new[shift_cycles];

    // Enter test mode under reset
    test_mode = 1'b1;
    rst_n = 1'b0;
    sym_valid = 1'b0;
    sym_clk = 1'b0;
    sym_frame = 1'b0;
    sym_i = '0;
    sym_q = '0;
    sym_csi = '0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // Raise scan enable
    // The stagger counter starts at group 0 on the next rising edge, so a
    // shift cycle is four tester cycles that begin there, and the pins are
    // sampled and changed on the falling edge before it.
    $display("scan: shifting %0d cycles of %0d ns", shift_cycles, GROUPS * PERIOD_NS);
    sym_valid = 1'b1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      if (activity_file != "" && cycle == activity_from) begin
        $display("scan: recording activity for %0d shift cycles into %s", activity_cycles, activity_file);
        $dumpfile(activity_file);
        $dumpvars(2, dut);
      end
      seen[cycle] = ts_data;
      sent[cycle] = CHAINS'($urandom);
      sym_i = sent[cycle][5:0];
      sym_q[1:0] = sent[cycle][7:6];
      if (cycle % 200 == 0) begin
        $display("scan: shift cycle %0d", cycle);
      end
      repeat (GROUPS) @(negedge core_clk);
    end

    // Compare each chain's delay with its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = measured_length(chain);
      if (length == expected_length[chain]) begin
        $display("chain %0d: length %0d, pattern out after %0d shift cycles: PASS", chain, expected_length[chain], length);
      end else if (length < 0) begin
        $display("chain %0d: length %0d, pattern never comes out: FAIL", chain, expected_length[chain]);
        failures++;
      end else begin
        $display("chain %0d: length %0d, pattern out after %0d shift cycles: FAIL", chain, expected_length[chain], length);
        failures++;
      end
    end
    if (driven_cycles > 0) begin
      $display("sram_dq: driven by the chip on %0d tester cycles in test mode: FAIL", driven_cycles);
      failures++;
    end else begin
      $display("sram_dq: released on every tester cycle in test mode: PASS");
    end
    if (failures > 0) begin
      $error("%0d of %0d checks failed", failures, CHAINS + 1);
    end else begin
      $display("scan: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
