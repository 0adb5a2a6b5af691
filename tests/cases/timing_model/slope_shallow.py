#!/usr/bin/env python3
# Copy of a timing model whose clock-to-output tables rise over load a quarter less than they should,
# on every output
# expect: ^problem: outside .* ps at 35 fF, .*: reg_ack output_max
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
table = re.compile(r'(cell_(?:rise|fall) \(\w+\) \{\s*values \()(.*?)(\);)', re.S)


def shallow(match):
    rows = []
    for row in re.findall(r'"([^"]+)"', match.group(2)):
        values = [float(value) for value in row.split(",")]
        rows.append(", ".join(f"{values[0] + 0.75 * (value - values[0]):.4f}" for value in values))
    return match.group(1) + ", ".join(f'"{row}"' for row in rows) + match.group(3)


changed, count = table.subn(shallow, text)
if count == 0:
    sys.exit("no clock-to-output table to change")
open(target, "w").write(changed)
