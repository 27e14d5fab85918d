// LDPC read-side rotator
module ldpc_rotator #(
  parameter int POST_WIDTH = 7
) (
  input  logic [16*POST_WIDTH-1:0] current,
  input  logic [16*POST_WIDTH-1:0] previous,
  input  logic [3:0]               offset,
  input  logic [15:0]              wrap,
  output logic [16*POST_WIDTH-1:0] lanes
);

  localparam int W = POST_WIDTH;

  logic [W-1:0] slots [32];
  logic [W-1:0] by8 [24];
  logic [W-1:0] by4 [20];
  logic [W-1:0] by2 [18];
  logic [W-1:0] by1 [17];

  always_comb begin
    // Join the previous and current words
    for (int slot = 0; slot < 16; slot++) begin
      slots[slot] = previous[slot*W +: W];
      slots[slot + 16] = current[slot*W +: W];
    end

    // Shift down by the offset
    for (int m = 0; m < 24; m++) begin
      by8[m] = offset[3] ? slots[m + 8] : slots[m];
    end
    for (int m = 0; m < 20; m++) begin
      by4[m] = offset[2] ? by8[m + 4] : by8[m];
    end
    for (int m = 0; m < 18; m++) begin
      by2[m] = offset[1] ? by4[m + 2] : by4[m];
    end
    for (int m = 0; m < 17; m++) begin
      by1[m] = offset[0] ? by2[m + 1] : by2[m];
    end

    // Step over slot 127
    for (int lane = 0; lane < 16; lane++) begin
      lanes[lane*W +: W] = wrap[lane] ? by1[lane + 1] : by1[lane];
    end
  end

endmodule
