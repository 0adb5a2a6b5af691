#!/usr/bin/env python3
# Copy of a timing model whose rising setup of tile_data[0] is 10 ps longer at every point
# expect: ^problem: outside .* ps at .*: tile_data.0. setup clk rise rise
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
arc = text.index("timing_type : setup_rising;", text.index('pin ("tile_data[0]")'))
match = re.compile(r'\s*rise_constraint \(\w+\) \{\s*values \((.*?)\);', re.S).match(text, arc + len("timing_type : setup_rising;"))
if not match:
    sys.exit("no rising setup of tile_data[0] to change")
values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + 10.0:.4f}", match.group(1))
open(target, "w").write(text[:match.start(1)] + values + text[match.end(1):])
