# Netlist: the second cell of chain 5 takes its shift input from the port, so the chain is one cell short
# target: netlist
# expect: chain 5: stage 0 is cell u_xform/stage5_reg_0_ in the file but cell u_xform/stage5_reg_1_ in the netlist
s/\.SI(chain5_q0)/.SI(scan_in[5])/
