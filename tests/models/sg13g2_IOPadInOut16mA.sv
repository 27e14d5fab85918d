// Bidirectional pad model
module sg13g2_IOPadInOut16mA (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  inout  wire pad,
  input  wire c2p,
  input  wire c2p_en,
  output wire p2c
);

  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;

endmodule
