// Single-port macro wrapper
module sram_1p
  import chepstow_pkg::*;
#(
  parameter int WORDS = 512,
  parameter int BITS = 64,
  localparam int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            mem_clk,
  input  logic            bist_clk,
  input  logic            rst_n,
  input  logic            en,
  input  logic            we,
  input  logic [AW-1:0]   addr,
  input  logic [BITS-1:0] wdata,
  output logic [BITS-1:0] rdata,
  input  mbist_bus_t      bist,
  output logic            bist_fail
);

  logic [BITS-1:0] dout;
  logic            bist_in_range;
  logic            bist_men;

  // BIST addresses above the macro's depth are skipped
  assign bist_in_range = (WORDS == 512) || !bist.addr[8];
  assign bist_men = bist.men && bist_in_range;

  if (WORDS == 512) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (mem_clk),
      .A_MEN       (en),
      .A_WEN       (en && we),
      .A_REN       (en && !we),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (bist.en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist.wen),
      .A_BIST_REN  (bist.ren),
      .A_BIST_ADDR (bist.addr[AW-1:0]),
      .A_BIST_DIN  ({BITS{bist.data}}),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (mem_clk),
      .A_MEN       (en),
      .A_WEN       (en && we),
      .A_REN       (en && !we),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (bist.en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist.wen),
      .A_BIST_REN  (bist.ren),
      .A_BIST_ADDR (bist.addr[AW-1:0]),
      .A_BIST_DIN  ({BITS{bist.data}}),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // Read register at the macro pins
  logic read_q;
  logic check_q;
  logic check_qq;
  logic expect_q;
  logic expect_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q    <= 1'b0;
      check_q   <= 1'b0;
      check_qq  <= 1'b0;
      expect_q  <= 1'b0;
      expect_qq <= 1'b0;
    end else begin
      read_q    <= (en && !we) || (bist_men && bist.ren);
      check_q   <= bist.check && bist_in_range;
      check_qq  <= check_q;
      expect_q  <= bist.expect_bit;
      expect_qq <= expect_q;
    end
  end

  logic read_clk;

  // Every gate of a reset register also opens while rst_n is low, so that
  // the reset reaches the register in simulation from any start state.
  scan_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!rst_n || read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // Compare BIST reads against the solid background
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= check_qq && (rdata != {BITS{expect_qq}});
    end
  end

  // No access within a cycle of a BIST_EN change
  logic bist_en_q;
  logic bist_en_qq;
  logic access_q;
  logic access_qq;
  logic access_now;

  assign access_now = en || bist.men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q  <= 1'b0;
      bist_en_qq <= 1'b0;
      access_q   <= 1'b0;
      access_qq  <= 1'b0;
    end else begin
      bist_en_q  <= bist.en;
      bist_en_qq <= bist_en_q;
      access_q   <= access_now;
      access_qq  <= access_q;
    end
  end

  // Checked one cycle after the change, over the cycles before, at and after it
  a_bist_en_quiet : assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en_q != bist_en_qq) |-> !(access_now || access_q || access_qq));

endmodule
