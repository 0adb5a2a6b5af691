#!/usr/bin/env python3
# Copy of the abstract without its largest M4 obstruction, which lies over the block's M4 wiring
# expect: ^problem: obstruction M4: [0-9]+ shapes not covered, [1-9][0-9]* of them away from the pins
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
start = lines.index("  OBS")
layer = None
largest = None
for number in range(start + 1, len(lines)):
    words = lines[number].split()
    if words == ["END"]:
        break
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer == "M4":
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        area = (x1 - x0) * (y1 - y0)
        if largest is None or area > largest[0]:
            largest = (area, number)
if largest is None:
    sys.exit("no M4 obstruction to remove")
del lines[largest[1]]
open(target, "w").write("\n".join(lines))
