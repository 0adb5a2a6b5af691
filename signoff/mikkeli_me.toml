include = ["signoff/mikkeli_me.limits.toml", "signoff/mikkeli_me.common.toml"]
design = "design.json"
patience = 3

# Build folder, which a trial layout elsewhere replaces with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/mikkeli_me.v"
def = "$build/final/mikkeli_me.def"
gds = "$build/final/mikkeli_me.gds"
