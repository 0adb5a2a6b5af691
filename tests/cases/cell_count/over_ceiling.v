// Five logic cells and one macro, over the ceiling of 4 in limits.toml
module mikkeli_me (clk, d, q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire n3;
 wire [127:0] rd;

 INVx1_ASAP7_75t_R u_inv_0 (.A(d),
    .Y(n1));
 INVx1_ASAP7_75t_L u_inv_1 (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R \u_core.state_reg  (.CLK(clk),
    .D(n2),
    .QN(n3));
 INVx1_ASAP7_75t_R u_inv_2 (.A(n3),
    .Y(q));
 TIELOx1_ASAP7_75t_L tie_0 ();
 fakeram_256x128 \u_tile0a.u_macro  (.rd_out(rd),
    .addr_in(8'd0),
    .we_in(1'b0),
    .wd_in(128'd0),
    .clk(clk),
    .ce_in(1'b0));
endmodule
