#!/usr/bin/env python3
# Copy of an early timing model whose rising clock-to-output of tile_ready is 15 ps shorter
# model: early
# expect: ^problem: outside .* ps at .*: tile_ready output_min clk rise rise
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
arc = text.index("timing_type : rising_edge;", text.index('pin ("tile_ready")'))
match = re.compile(r'\s*cell_rise \(\w+\) \{\s*values \((.*?)\);', re.S).match(text, arc + len("timing_type : rising_edge;"))
if not match:
    sys.exit("no rising clock-to-output of tile_ready to change")
values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) - 15.0:.4f}", match.group(1))
open(target, "w").write(text[:match.start(1)] + values + text[match.end(1):])
