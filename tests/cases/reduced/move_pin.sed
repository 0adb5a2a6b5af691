# clk moved one M4 track (48 nm) up the left edge
/^    - clk + NET clk /,/FIXED/s/FIXED ( 42 38748 )/FIXED ( 42 38796 )/
