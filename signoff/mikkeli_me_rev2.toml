include = ["signoff/mikkeli_me_rev2.limits.toml", "signoff/mikkeli_me.common.toml"]
# Release 2.0: the block laid out afresh from the tree's source, with release 1.2's function, pins
# and outline
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/mikkeli_me.v"
def = "$build/final/mikkeli_me.def"
gds = "$build/final/mikkeli_me.gds"

# The chip keeps its placement of the block. The sign-off cannot read the reduced DEF of release 1.2
# (it wants at least one cell in the start), so the start is release 1.2's final DEF, rebuilt from
# its release commit by make release-1.2 and checked against its SHA-256.
[frozen]
start = "$build/releases/1.2/build/eco2/final/mikkeli_me.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is laid out afresh for the chip's next tapeout, and the chip keeps its placement of the block: outline, pins and their order stay those of release 1.2"
