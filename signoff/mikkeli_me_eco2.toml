include = ["signoff/mikkeli_me_eco2.limits.toml", "signoff/mikkeli_me.common.toml"]
# Release 1.2: the boundary-cell ECO of eco/eco2.mk on the layout of release 1.1. The RTL and the
# bench are those of release 1.1, the patched copy that the build makes.
design = "$build/eco1/tree/design.json"
patience = 3

[vars]
build = "build"

# The ECO adds buffers only, so the synthesized netlist is its logical patch of release 1.1's final
# netlist, which the equivalence checker proves equal to that netlist, scan included, before any
# layout work
[files]
synth = "$build/eco2/patch/patched.v"
def = "$build/eco2/final/mikkeli_me.def"
gds = "$build/eco2/final/mikkeli_me.gds"

# The ECO starts from the final DEF of release 1.1, which eco/eco.mk builds and eco/eco2.mk checks
# by its checksum. The 21 removed port buffers are named, so that any other removal fails.
[frozen]
start = "$build/eco1/final/mikkeli_me.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["input757", "input758", "input759", "input760", "input761", "input762", "input763", "input764", "output950", "output961", "output972", "output975", "output976", "output977", "output978", "input765", "input798", "output982", "output983", "input945", "input948"]
reason = "release 1.2 adds a boundary cell at the signal ports of the placed and routed block of release 1.1, which the chip has placed; the excepted cells are the flow's port buffers whose wire and loads, or place in an output path, a pin cell took over, each listed with its port in the ECO's patch report"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
