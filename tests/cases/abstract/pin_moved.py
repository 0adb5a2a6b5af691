#!/usr/bin/env python3
# Copy of the abstract with the pin tile_data[3] moved 0.144 um east, half way to its neighbour
# expect: ^problem: signal_pins: tile_data\[3\] is M5 \(56\.304 0\.000 56\.328 0\.084\) in the abstract
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.compile(r"^  PIN tile_data\[3\]\n.*?^  END tile_data\[3\]\n", re.M | re.S).search(text)
if not pin:
    sys.exit("no pin tile_data[3] to move")
rect = re.compile(r"RECT +(\S+) (\S+) (\S+) (\S+) ;").search(text, pin.start(), pin.end())
if not rect:
    sys.exit("tile_data[3] has no rectangle")
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = f"RECT  {x0 + 0.144:.3f} {y0:.3f} {x1 + 0.144:.3f} {y1:.3f} ;"
open(target, "w").write(text[:rect.start()] + moved + text[rect.end():])
