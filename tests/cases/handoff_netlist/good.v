// The final netlist of this folder without its tap, fill and decap cells, pins in another order
module tiny (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n2;
 wire n1;

 INVx1_ASAP7_75t_R _2_ (.Y(n2),
    .A(d));
 DFFHQNx1_ASAP7_75t_R \u_reg.q$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN(n1));
 INVx1_ASAP7_75t_R _1_ (.A(n1),
    .Y(q));
endmodule
