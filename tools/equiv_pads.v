// Pad models for the equivalence check only. The checker keeps pads of the
// kit's Liberty as opaque boxes, so held inputs such as test_mode would stop
// at the pad; these let the values through as the pad's function does.
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut16mA (input c2p, input c2p_en, output pad);
  wire disable_n = ~c2p_en;
  sg13g2_ebufn_2 drive (.A(c2p), .TE_B(disable_n), .Z(pad));
endmodule
