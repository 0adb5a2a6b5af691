# Chain file: a cell of chain 15 missing from its list
# target: chains
# expect: u_assign/lane_reg_2_ .* is on no chain
/^chain 15 /s/length 4/length 3/
/^cell u_assign\/lane_reg_2_ /d
