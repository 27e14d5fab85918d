// Two-port macro wrapper
module sram_2p
  import chepstow_pkg::*;
#(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  localparam int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            mem_clk,
  input  logic            bist_clk,
  input  logic            rst_n,
  input  logic            wr_en,
  input  logic [AW-1:0]   wr_addr,
  input  logic [BITS-1:0] wr_data,
  input  logic            rd_en,
  input  logic [AW-1:0]   rd_addr,
  output logic [BITS-1:0] rd_data,
  input  mbist_bus_t      bist,
  output logic            bist_fail
);

  logic [BITS-1:0] a_dout;
  logic [BITS-1:0] b_dout;
  logic            bist_in_range;
  logic            bist_a_men;
  logic            bist_b_men;

  // BIST addresses above the macro's depth are skipped
  assign bist_in_range = (WORDS == 512) || !bist.addr[8];
  assign bist_a_men = bist.men && bist_in_range && !bist.port_b;
  assign bist_b_men = bist.men && bist_in_range && bist.port_b;

  if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (mem_clk),
      .A_MEN       (wr_en),
      .A_WEN       (wr_en),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (bist.en),
      .A_BIST_MEN  (bist_a_men),
      .A_BIST_WEN  (bist.wen),
      .A_BIST_REN  (bist.ren),
      .A_BIST_ADDR (bist.addr[AW-1:0]),
      .A_BIST_DIN  ({BITS{bist.data}}),
      .A_BIST_BM   ({BITS{1'b1}}),
      .B_CLK       (mem_clk),
      .B_MEN       (rd_en),
      .B_WEN       (1'b0),
      .B_REN       (rd_en),
      .B_ADDR      (rd_addr),
      .B_DIN       ({BITS{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BM        ({BITS{1'b0}}),
      .B_BIST_CLK  (bist_clk),
      .B_BIST_EN   (bist.en),
      .B_BIST_MEN  (bist_b_men),
      .B_BIST_WEN  (bist.wen),
      .B_BIST_REN  (bist.ren),
      .B_BIST_ADDR (bist.addr[AW-1:0]),
      .B_BIST_DIN  ({BITS{bist.data}}),
      .B_BIST_BM   ({BITS{1'b1}})
    );
  end else begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (mem_clk),
      .A_MEN       (wr_en),
      .A_WEN       (wr_en),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (bist.en),
      .A_BIST_MEN  (bist_a_men),
      .A_BIST_WEN  (bist.wen),
      .A_BIST_REN  (bist.ren),
      .A_BIST_ADDR (bist.addr[AW-1:0]),
      .A_BIST_DIN  ({BITS{bist.data}}),
      .A_BIST_BM   ({BITS{1'b1}}),
      .B_CLK       (mem_clk),
      .B_MEN       (rd_en),
      .B_WEN       (1'b0),
      .B_REN       (rd_en),
      .B_ADDR      (rd_addr),
      .B_DIN       ({BITS{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BM        ({BITS{1'b0}}),
      .B_BIST_CLK  (bist_clk),
      .B_BIST_EN   (bist.en),
      .B_BIST_MEN  (bist_b_men),
      .B_BIST_WEN  (bist.wen),
      .B_BIST_REN  (bist.ren),
      .B_BIST_ADDR (bist.addr[AW-1:0]),
      .B_BIST_DIN  ({BITS{bist.data}}),
      .B_BIST_BM   ({BITS{1'b1}})
    );
  end

  // Read register at the macro pins
  logic read_a_q;
  logic read_any_q;
  logic check_q;
  logic check_qq;
  logic expect_q;
  logic expect_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_q   <= 1'b0;
      read_any_q <= 1'b0;
      check_q    <= 1'b0;
      check_qq   <= 1'b0;
      expect_q   <= 1'b0;
      expect_qq  <= 1'b0;
    end else begin
      read_a_q   <= bist_a_men && bist.ren;
      read_any_q <= rd_en || ((bist_a_men || bist_b_men) && bist.ren);
      check_q    <= bist.check && bist_in_range;
      check_qq   <= check_q;
      expect_q   <= bist.expect_bit;
      expect_qq  <= expect_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (read_any_q) begin
      rd_data <= read_a_q ? a_dout : b_dout;
    end
  end

  // Compare BIST reads against the solid background
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= check_qq && (rd_data != {BITS{expect_qq}});
    end
  end

  // No access within a cycle of a BIST_EN change
  logic bist_en_q;
  logic bist_en_qq;
  logic access_q;
  logic access_qq;
  logic access_now;

  assign access_now = wr_en || rd_en || bist.men;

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
