// Pad cells as boxes for the equivalence check

(* blackbox *)
module sg13g2_IOPadIn (pad, p2c);
  input pad;
  output p2c;
endmodule

(* blackbox *)
module sg13g2_IOPadOut4mA (pad, c2p);
  output pad;
  input c2p;
endmodule

(* blackbox *)
module sg13g2_IOPadOut16mA (pad, c2p);
  output pad;
  input c2p;
endmodule

(* blackbox *)
module sg13g2_IOPadOut30mA (pad, c2p);
  output pad;
  input c2p;
endmodule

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

(* blackbox *)
module sg13g2_IOPadVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadVss ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVss ();
endmodule
