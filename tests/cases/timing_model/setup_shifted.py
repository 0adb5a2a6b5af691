#!/usr/bin/env python3
# Copy of a timing model whose rising setup of tile_data[0] is 10 ps longer
# expect: ^problem: outside .* ps at the port load: tile_data.0. setup clk rise rise
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
setup = text.index("timing_type : setup_rising;", text.index('pin("tile_data[0]")'))
match = re.compile(r'\s*rise_constraint\(scalar\) \{\s*values\("(-?[\d.]+)"\)').match(text, setup + len("timing_type : setup_rising;"))
if not match:
    sys.exit("no rising setup of tile_data[0] to change")
value = float(match.group(1)) + 10.0
open(target, "w").write(text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):])
