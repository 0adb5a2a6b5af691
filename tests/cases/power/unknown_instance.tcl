# Activity in the sign-off's form, with a register that the layout does not have
set "::so::activity(clk)" {2.1254e+09 0.499468}
set "::so::activity(u_xform.no_such_register\$_DFF_P_.CLK)" {2.1254e+09 0.499468}
