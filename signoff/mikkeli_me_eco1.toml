include = ["signoff/mikkeli_me_eco1.limits.toml", "signoff/mikkeli_me.common.toml"]
# Release 1.1: the ECO layout of eco/eco.mk. The RTL and the bench are the patched copy that the build
# makes; the specification and the bench cases are the project's.
design = "$build/eco1/tree/design.json"
patience = 3

[vars]
build = "build"

# The synthesized netlist is the logical patch of the released routed netlist, which the equivalence
# checker proves equal to the patched RTL before any layout work. A fresh synthesis of the patched RTL
# maps the FFT engine's rotation products anew, and the sign-off's proof left 89 of their registers
# undecided against it; that synthesis still gives the proof its hints and the cell count its netlist.
[files]
synth = "$build/eco1/patch/patched.v"
def = "$build/eco1/final/mikkeli_me.def"
gds = "$build/eco1/final/mikkeli_me.gds"

# The ECO starts from the final DEF of release 1.0.1, which make final builds and eco/eco.mk checks
# by its checksum
[frozen]
start = "$build/final/mikkeli_me.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds PEAK_MIN to the placed and routed block of release 1.0.1, which the chip has placed"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
