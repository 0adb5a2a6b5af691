# Chain file: the lockup latch of chain 1 left out, with the header's count lowered to match
# target: chains
# expect: lockup scan_lockup_1_0 of the netlist is missing from the file
/^chain 1 /s/lockups 1/lockups 0/
/^lockup scan_lockup_1_0 /d
