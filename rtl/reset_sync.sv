// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Hand the raw reset to the flops in test mode so the tester controls it
  // The bypass is a kit cell so that synthesis keeps it apart from the
  // flops it resets, and the crossing check sees the synchronizer's output.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
