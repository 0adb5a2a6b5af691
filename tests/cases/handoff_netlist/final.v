// Small final netlist with tap, fill and decap cells, the reference of the hand-off netlist cases
module tiny (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;

 DFFHQNx1_ASAP7_75t_R \u_reg.q$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN(n1));
 INVx1_ASAP7_75t_R _1_ (.A(n1),
    .Y(q));
 INVx1_ASAP7_75t_R _2_ (.A(d),
    .Y(n2));
 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 DECAPx2_ASAP7_75t_R FILLER_0_1 ();
endmodule
