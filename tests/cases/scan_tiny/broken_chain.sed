# Netlist: the second cell of chain 5 takes its shift input from the port, so the chain is one cell short
# target: netlist
# expect: SCAN     5 .* FAIL
s/\.SI(chain5_q0)/.SI(scan_in[5])/
