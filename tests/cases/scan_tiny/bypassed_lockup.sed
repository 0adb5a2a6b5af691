# Netlist: the lockup latch of chain 1 removed and its next cell fed straight from the one before
# target: netlist
# expect: lockup scan_lockup_1_0 .* is not on the netlist chain
/ scan_lockup_1_0 /d
s/\.SI(lockup_1)/.SI(chain1_q0)/
