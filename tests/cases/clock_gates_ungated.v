// Four flops: one behind a working gate, one behind a gate tied open, two on the bare clock
module sundial_chip (clk, enable, d, q);
 input clk;
 input enable;
 input d;
 output [3:0] q;

 wire core_clk;
 wire tree_clk;
 wire gated_clk;
 wire open_clk;
 wire one;
 wire zero;

 sg13g2_IOPadIn pad_clk (.pad(clk), .p2c(core_clk));
 sg13g2_buf_4 \u_tree.root  (.A(core_clk), .X(tree_clk));
 sg13g2_tiehi \u_tie.high  (.L_HI(one));
 sg13g2_tielo \u_tie.low  (.L_LO(zero));
 sg13g2_slgcp_1 \u_core.u_clkrst.u_gate.u_cell  (.GATE(enable), .SCE(zero), .CLK(tree_clk), .GCLK(gated_clk));
 sg13g2_slgcp_1 \clockgate$_1  (.GATE(one), .SCE(zero), .CLK(tree_clk), .GCLK(open_clk));
 sg13g2_dfrbpq_1 \u_core.flop[0]  (.Q(q[0]), .CLK(gated_clk), .RESET_B(one), .D(d));
 sg13g2_dfrbpq_1 \u_core.flop[1]  (.Q(q[1]), .CLK(open_clk), .RESET_B(one), .D(d));
 sg13g2_sdfrbpq_1 \u_core.flop[2]  (.Q(q[2]), .CLK(tree_clk), .RESET_B(one), .D(d), .SCD(zero), .SCE(zero));
 sg13g2_dfrbpq_1 \u_core.flop[3]  (.Q(q[3]), .CLK(core_clk), .RESET_B(one), .D(d));
endmodule
