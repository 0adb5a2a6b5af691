// The final netlist of this folder without its physical cells, one inverter dropped and the flop fed from d
module tiny (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;

 DFFHQNx1_ASAP7_75t_R \u_reg.q$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(n1));
 INVx1_ASAP7_75t_R _1_ (.A(n1),
    .Y(q));
endmodule
