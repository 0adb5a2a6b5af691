#!/usr/bin/env python3
# Copy of a timing model whose rising setup of tile_valid ignores the data transition, each row
# holding its value at the first index point
# expect: ^problem: outside .* ps at .*, 75 ps: tile_valid setup clk rise rise
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
arc = text.index("timing_type : setup_rising;", text.index('pin ("tile_valid")'))
match = re.compile(r'\s*rise_constraint \(\w+\) \{\s*values \((.*?)\);', re.S).match(text, arc + len("timing_type : setup_rising;"))
if not match:
    sys.exit("no rising setup of tile_valid to change")
rows = []
for row in re.findall(r'"([^"]+)"', match.group(1)):
    values = row.split(",")
    rows.append(", ".join([values[0].strip()] * len(values)))
values = ", ".join(f'"{row}"' for row in rows)
open(target, "w").write(text[:match.start(1)] + values + text[match.end(1):])
