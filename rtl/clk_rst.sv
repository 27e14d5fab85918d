// Clocks and resets
module clk_rst (
  // Pins
  input  logic       core_clk,
  input  logic       sym_clk_pin,
  input  logic       spi_sclk_pin,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       sym_valid_pin,
  input  logic       spi_cs_n,

  // Reset and clock requests
  input  logic       dp_reset,
  input  logic       sym_reset,
  input  logic       mbist_hold,
  input  logic       bist_clock_on,

  // Clocks
  output logic [3:0] group_clk,
  output logic       mem_clk,
  output logic       bist_clk,
  output logic       sym_clk,
  output logic       spi_clk,
  output logic       scan_en,

  // Resets
  output logic       core_rst_n,
  output logic       dp_rst_n,
  output logic       sym_core_rst_n,
  output logic       sym_rst_n,
  output logic       spi_clear_n,

  // Forwarded clocks
  output logic       sram_clk,
  output logic       sram_phase,
  output logic       ts_clk,
  output logic       ts_phase,
  output logic       ts_launch
);

  logic shift;

  assign scan_en = test_mode & sym_valid_pin;
  assign shift = scan_en;

  // Count shift phases
  // The counter is the only flop outside the scan chains, because it must keep
  // counting on the ungated clock while the groups shift in turn.
  logic [1:0] stagger_phase_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stagger_phase_q <= 2'd0;
    end else if (!shift) begin
      stagger_phase_q <= 2'd0;
    end else begin
      stagger_phase_q <= stagger_phase_q + 2'd1;
    end
  end

  // Group clock gates
  logic [3:0] group_enable;

  assign group_enable[0] = !shift || (stagger_phase_q == 2'd0);
  assign group_enable[1] = !shift || (stagger_phase_q == 2'd1);
  assign group_enable[2] = !shift || (stagger_phase_q == 2'd2);
  assign group_enable[3] = !shift || (stagger_phase_q == 2'd3);

  clock_gate u_group_gate0 (
    .clk       (core_clk),
    .enable    (group_enable[0]),
    .gated_clk (group_clk[0])
  );

  clock_gate u_group_gate1 (
    .clk       (core_clk),
    .enable    (group_enable[1]),
    .gated_clk (group_clk[1])
  );

  clock_gate u_group_gate2 (
    .clk       (core_clk),
    .enable    (group_enable[2]),
    .gated_clk (group_clk[2])
  );

  clock_gate u_group_gate3 (
    .clk       (core_clk),
    .enable    (group_enable[3]),
    .gated_clk (group_clk[3])
  );

  // Macro clock gates
  clock_gate u_mem_gate (
    .clk       (core_clk),
    .enable    (!shift),
    .gated_clk (mem_clk)
  );

  clock_gate u_bist_gate (
    .clk       (core_clk),
    .enable    (bist_clock_on && !shift),
    .gated_clk (bist_clk)
  );

  // Test clock muxes
  clock_mux u_sym_clk_mux (
    .clk0    (sym_clk_pin),
    .clk1    (group_clk[3]),
    .select  (test_mode),
    .clk_out (sym_clk)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sclk_pin),
    .clk1    (group_clk[3]),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  // Chip reset
  reset_sync u_core_rst_sync (
    .clk        (group_clk[3]),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // Register the reset requests
  logic dp_hold_q;
  logic sym_hold_q;

  always_ff @(posedge group_clk[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_hold_q  <= 1'b0;
      sym_hold_q <= 1'b0;
    end else begin
      dp_hold_q  <= dp_reset || mbist_hold;
      sym_hold_q <= sym_reset || mbist_hold;
    end
  end

  // Datapath and symbol FIFO resets
  // Only the pin may reset in test mode, so the request flops are masked there.
  logic dp_request_n;
  logic sym_request_n;

  assign dp_request_n = rst_n && (test_mode || !dp_hold_q);
  assign sym_request_n = rst_n && (test_mode || !sym_hold_q);

  reset_sync u_dp_rst_sync (
    .clk        (group_clk[3]),
    .rst_n      (dp_request_n),
    .test_mode  (test_mode),
    .sync_rst_n (dp_rst_n)
  );

  reset_sync u_sym_core_rst_sync (
    .clk        (group_clk[3]),
    .rst_n      (sym_request_n),
    .test_mode  (test_mode),
    .sync_rst_n (sym_core_rst_n)
  );

  reset_sync u_sym_rst_sync (
    .clk        (sym_clk),
    .rst_n      (sym_request_n),
    .test_mode  (test_mode),
    .sync_rst_n (sym_rst_n)
  );

  // SPI shift logic clear
  // The SPI clock runs only during transfers, so this clear is not synchronized.
  // It is released while spi_sclk is low, when spi_cs_n falls.
  assign spi_clear_n = rst_n && (test_mode || !spi_cs_n);

  // Divide for the forwarded clocks
  logic [2:0] divide_count_q;
  logic       sram_clk_q;
  logic       ts_clk_q;

  assign sram_phase = divide_count_q[0];
  assign ts_phase = (divide_count_q == 3'd7);

  // The stream pins load one edge after the edge that raises ts_clk, at an
  // edge where sram_clk falls and no SRAM pin changes
  assign ts_launch = (divide_count_q == 3'd0);

  always_ff @(posedge group_clk[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divide_count_q <= 3'd0;
      sram_clk_q     <= 1'b0;
      ts_clk_q       <= 1'b0;
    end else begin
      divide_count_q <= divide_count_q + 3'd1;
      sram_clk_q     <= sram_phase;
      if (ts_phase) begin
        ts_clk_q <= 1'b1;
      end else if (divide_count_q == 3'd3) begin
        ts_clk_q <= 1'b0;
      end
    end
  end

  assign sram_clk = sram_clk_q;
  assign ts_clk = ts_clk_q;

endmodule
