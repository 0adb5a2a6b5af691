# Chain file: the inverter at the end of chain 2 left out of its inversions
# target: chains
# expect: SCAN     2 .* FAIL
/^chain 2 /s/inversions 3/inversions 2/
