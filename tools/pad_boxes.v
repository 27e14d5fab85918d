// Pad cells for the equivalence check

// Signal pads as buffers

module sg13g2_IOPadOut4mA (pad, c2p);
  output pad;
  input c2p;

  sg13g2_buf_1 u_buffer (
    .A (c2p),
    .X (pad)
  );

endmodule

module sg13g2_IOPadOut16mA (pad, c2p);
  output pad;
  input c2p;

  sg13g2_buf_1 u_buffer (
    .A (c2p),
    .X (pad)
  );

endmodule

module sg13g2_IOPadOut30mA (pad, c2p);
  output pad;
  input c2p;

  sg13g2_buf_1 u_buffer (
    .A (c2p),
    .X (pad)
  );

endmodule

module sg13g2_IOPadIn (pad, p2c);
  input pad;
  output p2c;

  sg13g2_buf_1 u_buffer (
    .A (pad),
    .X (p2c)
  );

endmodule

// Bidirectional pads as boxes

(* blackbox *)
module sg13g2_IOPadInOut4mA (pad, c2p, c2p_en, p2c);
  output pad;
  input c2p;
  input c2p_en;
  output p2c;
endmodule

(* blackbox *)
module sg13g2_IOPadInOut16mA (pad, c2p, c2p_en, p2c);
  output pad;
  input c2p;
  input c2p_en;
  output p2c;
endmodule

(* blackbox *)
module sg13g2_IOPadInOut30mA (pad, c2p, c2p_en, p2c);
  output pad;
  input c2p;
  input c2p_en;
  output p2c;
endmodule

// Supply pads, left out

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
