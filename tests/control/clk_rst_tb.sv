// Clock and reset unit testbench
module clk_rst_tb;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic sym_valid = 1'b0;
  logic sym_clk_pin = 1'b0;
  logic dp_reset = 1'b0;
  logic bist_clock_on = 1'b0;
  real  half_period = 4.348;
  int   errors = 0;

  always #(half_period) core_clk = !core_clk;
  always #16.5345 sym_clk_pin = !sym_clk_pin;

  logic [3:0] group_clk;
  logic       mem_clk;
  logic       bist_clk;
  logic       sym_clk;
  logic       spi_clk;
  logic       scan_en;
  logic       core_rst_n;
  logic       dp_rst_n;
  logic       sym_rst_n;
  logic       sram_clk;
  logic       sram_phase;
  logic       ts_clk;
  logic       ts_phase;

  clk_rst dut (
    .core_clk       (core_clk),
    .sym_clk_pin    (sym_clk_pin),
    .spi_sclk_pin   (1'b0),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .sym_valid_pin  (sym_valid),
    .spi_cs_n       (1'b1),
    .dp_reset       (dp_reset),
    .sym_reset      (1'b0),
    .mbist_hold     (1'b0),
    .bist_clock_on  (bist_clock_on),
    .group_clk      (group_clk),
    .mem_clk        (mem_clk),
    .bist_clk       (bist_clk),
    .sym_clk        (sym_clk),
    .spi_clk        (spi_clk),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .dp_rst_n       (dp_rst_n),
    .sym_core_rst_n (),
    .sym_rst_n      (sym_rst_n),
    .spi_clear_n    (),
    .sram_clk       (sram_clk),
    .sram_phase     (sram_phase),
    .ts_clk         (ts_clk),
    .ts_phase       (ts_phase)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("clk_rst_tb: %s", message);
      errors++;
    end
  endtask

  // Count rising edges of every output clock
  int group_edges[4];
  int mem_edges;
  int bist_edges;
  int spi_edges;
  time group_rise[4];

  for (genvar group = 0; group < 4; group++) begin : g_count
    always @(posedge group_clk[group]) begin
      group_edges[group]++;
      group_rise[group] = $time;
    end
  end

  always @(posedge mem_clk) mem_edges++;
  always @(posedge bist_clk) bist_edges++;
  always @(posedge spi_clk) spi_edges++;

  function automatic bit all_groups(input int edges);
    return (group_edges[0] == edges) && (group_edges[1] == edges) &&
           (group_edges[2] == edges) && (group_edges[3] == edges);
  endfunction

  task automatic clear_counts();
    group_edges = '{0, 0, 0, 0};
    mem_edges = 0;
    bist_edges = 0;
    spi_edges = 0;
  endtask

  // Forwarded clocks follow their phase enables
  logic sram_phase_seen;
  logic ts_phase_seen;

  always @(posedge core_clk) begin
    sram_phase_seen <= sram_phase;
    ts_phase_seen <= ts_phase;
  end

  always @(posedge sram_clk) begin
    #0.1;
    check(sram_phase_seen, "sram_clk rose after a cycle without sram_phase");
  end

  always @(posedge ts_clk) begin
    #0.1;
    check(ts_phase_seen, "ts_clk rose after a cycle without ts_phase");
  end

  initial begin
    // Clocks stopped in reset
    $display("clk_rst_tb: chip reset");
    repeat (20) @(posedge core_clk);
    check(!sram_clk && !ts_clk && !core_rst_n && !dp_rst_n && !sym_rst_n, "outputs during reset");

    // Release after two edges
    @(negedge core_clk);
    rst_n = 1'b1;
    @(posedge group_clk[3]);
    #0.1;
    check(!core_rst_n, "core reset released after one edge");
    @(posedge group_clk[3]);
    #0.1;
    check(core_rst_n && dp_rst_n, "core and datapath resets not released after two edges");

    // Functional mode, every gate open but the BIST gate
    $display("clk_rst_tb: functional clocks");
    clear_counts();
    repeat (16) @(posedge core_clk);
    #0.1;
    check(all_groups(16) && mem_edges == 16 && bist_edges == 0,
          $sformatf("gated edges %p mem %0d bist %0d", group_edges, mem_edges, bist_edges));
    bist_clock_on = 1'b1;
    clear_counts();
    repeat (16) @(posedge core_clk);
    #0.1;
    check(bist_edges >= 15, $sformatf("BIST gate passed %0d of 16 edges", bist_edges));
    bist_clock_on = 1'b0;

    // Dividers
    begin
      realtime sram_start;
      realtime ts_start;

      @(posedge sram_clk);
      sram_start = $realtime;
      repeat (4) @(posedge sram_clk);
      @(posedge ts_clk);
      ts_start = $realtime;
      repeat (2) @(posedge ts_clk);
      check(($realtime - ts_start - 16 * 2 * half_period) ** 2 < 0.0001, $sformatf("ts_clk period %0.3f ns", ($realtime - ts_start) / 2));
      check(ts_start > sram_start, "no sram_clk edges");
    end
    begin
      realtime sram_start;

      @(posedge sram_clk);
      sram_start = $realtime;
      repeat (4) @(posedge sram_clk);
      check(($realtime - sram_start - 4 * 2 * 2 * half_period) ** 2 < 0.0001, $sformatf("sram_clk period %0.3f ns", ($realtime - sram_start) / 4));
    end

    // Datapath reset request
    $display("clk_rst_tb: datapath reset");
    @(negedge core_clk);
    dp_reset = 1'b1;
    repeat (2) @(posedge core_clk);
    #0.1;
    check(!dp_rst_n && core_rst_n, "datapath reset not asserted");
    dp_reset = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.1;
    check(dp_rst_n, "datapath reset not released");

    // Capture mode, group 3 on the test muxes
    $display("clk_rst_tb: capture");
    half_period = 20.0;
    test_mode = 1'b1;
    @(negedge core_clk);
    clear_counts();
    repeat (8) @(posedge core_clk);
    #0.1;
    check(all_groups(8) && mem_edges == 8 && spi_edges == 8,
          $sformatf("capture edges %p mem %0d spi %0d", group_edges, mem_edges, spi_edges));
    check(sym_clk === group_clk[3], "sym_clk does not follow group 3");
    rst_n = 1'b0;
    #1;
    check(!dp_rst_n && !core_rst_n && !sym_rst_n, "test mode does not pass rst_n through");
    rst_n = 1'b1;
    #1;
    check(dp_rst_n && core_rst_n && sym_rst_n, "test mode does not release with rst_n");

    // Shift, groups in turn 10 ns apart
    $display("clk_rst_tb: shift");
    half_period = 5.0;
    @(negedge core_clk);
    sym_valid = 1'b1;
    clear_counts();
    repeat (16) @(posedge core_clk);
    #0.1;
    check(scan_en, "scan enable low in shift");
    check(all_groups(4) && mem_edges == 0 && bist_edges == 0,
          $sformatf("shift edges %p mem %0d bist %0d", group_edges, mem_edges, bist_edges));
    for (int group = 1; group < 4; group++) begin
      int rise_gap;

      rise_gap = int'(group_rise[group]) - int'(group_rise[group - 1]);
      check(rise_gap == 10, $sformatf("group %0d rose %0d ns after group %0d", group, rise_gap, group - 1));
    end

    if (errors == 0) begin
      $display("clk_rst_tb: PASS");
    end else begin
      $display("clk_rst_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
