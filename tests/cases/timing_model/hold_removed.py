#!/usr/bin/env python3
# Copy of a timing model without the hold arc of reg_write
# expect: ^problem: missing in the model at .*: reg_write hold clk rise
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = text.index('pin ("reg_write")')
arc = text.index("timing_type : hold_rising;", pin)
if arc > text.index("pin (", pin + 1):
    sys.exit("no hold arc of reg_write to remove")
start = text.rindex("timing () {", pin, arc)
depth = 0
for end in range(start, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if text[end] == "}" and depth == 0:
        break
start = text.rindex("\n", 0, start)
open(target, "w").write(text[:start] + text[end + 1:])
