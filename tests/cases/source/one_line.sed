# PEAK_MIN's reset value changed from 0x8000 to 0x8001
s/^\(  localparam logic \[15:0\] PEAK_MIN_RESET = 16'h\)8000;/\18001;/
