// MBIST unit testbench
module mbist_tb;
  import chepstow_pkg::*;

  localparam real PERIOD_NS = 8.696;
  localparam int RUN_LIMIT = 14000;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  int   fault_macro = -1;
  int   errors = 0;

  always #(PERIOD_NS / 2.0) core_clk = !core_clk;

  // Clocks and resets as in the chip
  logic [3:0] group_clk;
  logic       mem_clk;
  logic       bist_clk;
  logic       core_rst_n;
  logic       dp_rst_n;
  logic       sym_core_rst_n;
  logic       hold;
  logic       bist_clock_on;

  clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .sym_clk_pin    (1'b0),
    .spi_sclk_pin   (1'b0),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .sym_valid_pin  (1'b0),
    .spi_cs_n       (1'b1),
    .dp_reset       (1'b0),
    .sym_reset      (1'b0),
    .mbist_hold     (hold),
    .bist_clock_on  (bist_clock_on),
    .group_clk      (group_clk),
    .mem_clk        (mem_clk),
    .bist_clk       (bist_clk),
    .sym_clk        (),
    .spi_clk        (),
    .scan_en        (),
    .core_rst_n     (core_rst_n),
    .dp_rst_n       (dp_rst_n),
    .sym_core_rst_n (sym_core_rst_n),
    .sym_rst_n      (),
    .spi_clear_n    (),
    .sram_clk       (),
    .sram_phase     (),
    .ts_clk         (),
    .ts_phase       ()
  );

  // Controller
  logic                  busy;
  logic                  done;
  logic [NUM_MACROS-1:0] fail;
  mbist_bus_t            bist;
  logic [NUM_MACROS-1:0] bist_fail;

  mbist u_mbist (
    .clk           (group_clk[3]),
    .rst_n         (core_rst_n),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .fail          (fail),
    .hold          (hold),
    .bist_clock_on (bist_clock_on),
    .bist          (bist),
    .bist_fail     (bist_fail)
  );

  // Macros in MBIST order, functional ports idle
  for (genvar index = 0; index < 8; index++) begin : g_two_port
    localparam int WORDS = (index < 4) ? 512 : 256;
    localparam int AW = $clog2(WORDS);

    sram_2p #(.WORDS(WORDS), .BITS(32)) u_mem (
      .clk       (group_clk[index < 4 ? 0 : 2]),
      .mem_clk   (mem_clk),
      .bist_clk  (bist_clk),
      .rst_n     (core_rst_n),
      .wr_en     (1'b0),
      .wr_addr   ({AW{1'b0}}),
      .wr_data   (32'd0),
      .rd_en     (1'b0),
      .rd_addr   ({AW{1'b0}}),
      .rd_data   (),
      .bist      (bist),
      .bist_fail (bist_fail[index])
    );

    // Plant a stuck data bit on request
    initial begin
      #1;
      if (fault_macro == index) begin
        $display("mbist_tb: bit 5 of macro %0d stuck at 0", index);
        force u_mem.a_dout[5] = 1'b0;
      end
    end
  end

  for (genvar index = 8; index < NUM_MACROS; index++) begin : g_one_port
    localparam int WORDS = (index < 13) ? 512 : 256;
    localparam int AW = $clog2(WORDS);

    sram_1p #(.WORDS(WORDS), .BITS(64)) u_mem (
      .clk       (group_clk[index < 11 ? 0 : 2]),
      .mem_clk   (mem_clk),
      .bist_clk  (bist_clk),
      .rst_n     (core_rst_n),
      .en        (1'b0),
      .we        (1'b0),
      .addr      ({AW{1'b0}}),
      .wdata     (64'd0),
      .rdata     (),
      .bist      (bist),
      .bist_fail (bist_fail[index])
    );

    initial begin
      #1;
      if (fault_macro == index) begin
        $display("mbist_tb: bit 40 of macro %0d stuck at 1", index);
        force u_mem.dout[40] = 1'b1;
      end
    end
  end

  // Check that the resets are held for the whole run
  always @(posedge group_clk[3]) begin
    if (busy && !hold) begin
      $error("mbist_tb: hold released while busy");
      errors++;
    end
    if (bist.en && (dp_rst_n || sym_core_rst_n)) begin
      $error("mbist_tb: BIST_EN high outside the datapath reset");
      errors++;
    end
  end

  task automatic pulse_start();
    @(posedge group_clk[3]);
    start <= #1 1'b1;
    @(posedge group_clk[3]);
    start <= #1 1'b0;
  endtask

  task automatic run_and_check(input logic [NUM_MACROS-1:0] expected, input bit restart_midway);
    int cycles;

    pulse_start();
    cycles = 0;
    while (!done || busy) begin
      @(posedge group_clk[3]);
      cycles++;
      if (restart_midway && cycles == 4000) begin
        $display("mbist_tb: start again at cycle %0d, must be ignored", cycles);
        start <= #1 1'b1;
        @(posedge group_clk[3]);
        start <= #1 1'b0;
        cycles++;
      end
      if (cycles > RUN_LIMIT) begin
        $error("mbist_tb: no done after %0d cycles", cycles);
        errors++;
        return;
      end
    end
    $display("mbist_tb: run took %0d cycles, fail bits %h", cycles, fail);
    if (fail !== expected) begin
      $error("mbist_tb: fail bits %h, expected %h", fail, expected);
      errors++;
    end
    if (cycles < 10240) begin
      $error("mbist_tb: run of %0d cycles is shorter than the march", cycles);
      errors++;
    end
  endtask

  initial begin
    logic [NUM_MACROS-1:0] expected;

    void'($value$plusargs("fault=%d", fault_macro));
    expected = '0;
    if (fault_macro >= 0) begin
      expected[fault_macro] = 1'b1;
    end
    void'($value$plusargs("expect=%h", expected));
    $display("mbist_tb: expecting fail bits %h", expected);

    // Leave reset
    repeat (5) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge core_clk);
    if (busy || done || hold) begin
      $error("mbist_tb: controller not idle after reset");
      errors++;
    end

    // Run twice, the second time with a start while busy
    $display("mbist_tb: first run");
    run_and_check(expected, 1'b0);
    $display("mbist_tb: second run");
    run_and_check(expected, 1'b1);

    repeat (10) @(posedge core_clk);
    if (errors == 0) begin
      $display("mbist_tb: PASS");
    end else begin
      $display("mbist_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
