# The 64-word macro enabled over all 256 addresses, so its address aliases
# and a good macro is named failing
# file: rtl/me_mbist.sv
# expect: failing macros u_besterr, expected none
s/group_ce\[12\] = \(address\[7:6\] == 2'd0\);/group_ce[12] = 1'b1;/;
