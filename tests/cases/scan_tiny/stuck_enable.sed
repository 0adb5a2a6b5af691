# Netlist: the last cell of chain 7 has its scan enable tied low, so it never shifts although the wiring is intact
# target: netlist
# expect: SCAN     7 .* FAIL
/stage7_reg_1_/s/\.SE(scan_en)/.SE(tie_low)/
