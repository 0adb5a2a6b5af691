# clk's abstract rectangle moved one M4 track (48 nm) up the left edge
/^  PIN clk$/,/^  END clk$/s/RECT  0 38\.736 0\.084 38\.76 ;/RECT  0 38.784 0.084 38.808 ;/
