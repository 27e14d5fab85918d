// LDPC write-side inverse rotator
module ldpc_unrotator #(
  parameter int POST_WIDTH = 7
) (
  input  logic [16*POST_WIDTH-1:0] lanes,
  input  logic [3:0]               offset,
  input  logic [15:0]              wrap,
  output logic [32*POST_WIDTH-1:0] slots
);

  localparam int W = POST_WIDTH;

  logic [W-1:0] spread [17];
  logic [W-1:0] by1 [18];
  logic [W-1:0] by2 [20];
  logic [W-1:0] by4 [24];
  logic [W-1:0] by8 [32];

  always_comb begin
    // Leave a gap at slot 127
    spread[0] = lanes[0 +: W];
    for (int m = 1; m < 16; m++) begin
      spread[m] = wrap[m] ? lanes[(m - 1)*W +: W] : lanes[m*W +: W];
    end
    spread[16] = lanes[15*W +: W];

    // Shift up by the offset
    for (int m = 0; m < 18; m++) begin
      if (offset[0]) begin
        by1[m] = (m >= 1) ? spread[m - 1] : '0;
      end else begin
        by1[m] = (m < 17) ? spread[m] : '0;
      end
    end
    for (int m = 0; m < 20; m++) begin
      if (offset[1]) begin
        by2[m] = (m >= 2) ? by1[m - 2] : '0;
      end else begin
        by2[m] = (m < 18) ? by1[m] : '0;
      end
    end
    for (int m = 0; m < 24; m++) begin
      if (offset[2]) begin
        by4[m] = (m >= 4) ? by2[m - 4] : '0;
      end else begin
        by4[m] = (m < 20) ? by2[m] : '0;
      end
    end
    for (int m = 0; m < 32; m++) begin
      if (offset[3]) begin
        by8[m] = (m >= 8) ? by4[m - 8] : '0;
      end else begin
        by8[m] = (m < 24) ? by4[m] : '0;
      end
    end

    for (int slot = 0; slot < 32; slot++) begin
      slots[slot*W +: W] = by8[slot];
    end
  end

endmodule
