#!/usr/bin/env python3
# Copy of a timing model without the hold arc of reg_write
# expect: ^problem: missing in the model at the port load: reg_write hold clk rise
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = text.index('pin("reg_write")')
arc = re.compile(r'\s*timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;.*?\n      \}\n', re.S).search(text, pin)
if not arc or arc.start() > text.index("pin(", pin + 1):
    sys.exit("no hold arc of reg_write to remove")
open(target, "w").write(text[:arc.start()] + "\n" + text[arc.end():])
