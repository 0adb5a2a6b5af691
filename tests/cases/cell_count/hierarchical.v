// A hierarchical netlist, which the count does not read and must refuse
module inverter_pair (a, y);
 input a;
 output y;

 wire n1;

 INVx1_ASAP7_75t_R u_inv_0 (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_R u_inv_1 (.A(n1),
    .Y(y));
endmodule

module mikkeli_me (d, q);
 input d;
 output q;

 inverter_pair u_pair (.a(d),
    .y(q));
endmodule
