# Chain file: the last cell of chain 1 put on the port clock instead of its clock gate
# target: chains
# expect: u_vector/slot_reg_1_ hangs on u_gate in the netlist, not clk
/^cell u_vector\/slot_reg_1_ /s/ root u_gate$/ root clk/
