include = "signoff/mikkeli_me.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mikkeli_me.v"
def = "build/final/mikkeli_me.def"
gds = "build/final/mikkeli_me.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mikkeli_me_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mikkeli_me_mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mikkeli_me_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mikkeli_me_shift.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/mikkeli_me_tap.sdc"]

# Port drivers and loads, from the abutting units' output and input stages
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The stream and register ports keep their budgets in scan shift too
[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# SRAM models of our own: the kit's 64x256 has none, and the others OR writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement, so the RTL has the ports only"

# Scan pins outside shift, where scan_en holds them off the functional paths
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist", "capture", "tap"]
input_pct = [0, 40]
output_pct = [0, 40]
