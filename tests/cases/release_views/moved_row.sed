# clk's row with the pin one M4 track (48 nm) up the left edge
s/^clk,input,signal,west,M4,38\.748,0\.042,38\.748$/clk,input,signal,west,M4,38.796,0.042,38.796/
