# Settings that the released block and its ECO share: modes, port budgets, scan, SRAM models,
# crossings and power sources. Each configuration includes this file after its limits.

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

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch sits wherever a scan chain passes from one clock root to another, and holds the shift data for half a cycle; it is transparent only while its clock is low and feeds nothing but the next scan input"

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

# Crossings between clk, tck and the asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.meta"]
reason = "asynchronous core reset, both edges through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_control", "u_mbist.done", "u_mbist.running"]
reason = "BIST start level into clk, done and running levels back into tck, each on two flops"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_tap.dr_shift"]
reason = "the fail flags hold still from the end of a run and the TAP captures them only while the synchronized done is 1"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset: it clears the TAP flops asynchronously, and its release meets tck with tms high, which keeps the controller in Test-Logic-Reset at any edge; recovery is timed against tck"

# Power comes from bumps on a 50 um grid with 16 um pads, VDD and VSS alternating as a checkerboard.
# Each source is a point on an M9 strap of the bump's own net under its pad, written by
# flow/bump_sources.tcl from the floorplan.
[power.sources]
VDD = [
  ["M9", 18.580, 20.815],
  ["M9", 18.580, 24.815],
  ["M9", 18.580, 28.815],
  ["M9", 18.580, 32.815],
  ["M9", 18.580, 36.815],
  ["M9", 118.580, 20.815],
  ["M9", 118.580, 24.815],
  ["M9", 118.580, 28.815],
  ["M9", 118.580, 32.815],
  ["M9", 118.580, 36.815],
  ["M9", 218.580, 20.815],
  ["M9", 218.580, 24.815],
  ["M9", 218.580, 28.815],
  ["M9", 218.580, 32.815],
  ["M9", 218.580, 36.815],
  ["M9", 68.580, 70.815],
  ["M9", 68.580, 74.815],
  ["M9", 68.580, 78.815],
  ["M9", 68.580, 82.815],
  ["M9", 68.580, 86.815],
  ["M9", 168.580, 70.815],
  ["M9", 168.580, 74.815],
  ["M9", 168.580, 78.815],
  ["M9", 168.580, 82.815],
  ["M9", 168.580, 86.815],
  ["M9", 268.580, 70.815],
  ["M9", 268.580, 74.815],
  ["M9", 268.580, 78.815],
  ["M9", 268.580, 82.815],
  ["M9", 268.580, 86.815],
  ["M9", 18.580, 120.815],
  ["M9", 18.580, 124.815],
  ["M9", 18.580, 128.815],
  ["M9", 18.580, 132.815],
  ["M9", 18.580, 136.815],
  ["M9", 118.580, 120.815],
  ["M9", 118.580, 124.815],
  ["M9", 118.580, 128.815],
  ["M9", 118.580, 132.815],
  ["M9", 118.580, 136.815],
  ["M9", 218.580, 120.815],
  ["M9", 218.580, 124.815],
  ["M9", 218.580, 128.815],
  ["M9", 218.580, 132.815],
  ["M9", 218.580, 136.815],
  ["M9", 68.580, 170.815],
  ["M9", 68.580, 174.815],
  ["M9", 68.580, 178.815],
  ["M9", 68.580, 182.815],
  ["M9", 68.580, 186.815],
  ["M9", 168.580, 170.815],
  ["M9", 168.580, 174.815],
  ["M9", 168.580, 178.815],
  ["M9", 168.580, 182.815],
  ["M9", 168.580, 186.815],
  ["M9", 268.580, 170.815],
  ["M9", 268.580, 174.815],
  ["M9", 268.580, 178.815],
  ["M9", 268.580, 182.815],
  ["M9", 268.580, 186.815],
]
VSS = [
  ["M9", 73.580, 20.815],
  ["M9", 73.580, 24.815],
  ["M9", 73.580, 28.815],
  ["M9", 73.580, 32.815],
  ["M9", 73.580, 36.815],
  ["M9", 63.580, 20.815],
  ["M9", 63.580, 24.815],
  ["M9", 63.580, 28.815],
  ["M9", 63.580, 32.815],
  ["M9", 63.580, 36.815],
  ["M9", 173.580, 20.815],
  ["M9", 173.580, 24.815],
  ["M9", 173.580, 28.815],
  ["M9", 173.580, 32.815],
  ["M9", 173.580, 36.815],
  ["M9", 163.580, 20.815],
  ["M9", 163.580, 24.815],
  ["M9", 163.580, 28.815],
  ["M9", 163.580, 32.815],
  ["M9", 163.580, 36.815],
  ["M9", 273.580, 20.815],
  ["M9", 273.580, 24.815],
  ["M9", 273.580, 28.815],
  ["M9", 273.580, 32.815],
  ["M9", 273.580, 36.815],
  ["M9", 263.580, 20.815],
  ["M9", 263.580, 24.815],
  ["M9", 263.580, 28.815],
  ["M9", 263.580, 32.815],
  ["M9", 263.580, 36.815],
  ["M9", 23.580, 70.815],
  ["M9", 23.580, 74.815],
  ["M9", 23.580, 78.815],
  ["M9", 23.580, 82.815],
  ["M9", 23.580, 86.815],
  ["M9", 13.580, 70.815],
  ["M9", 13.580, 74.815],
  ["M9", 13.580, 78.815],
  ["M9", 13.580, 82.815],
  ["M9", 13.580, 86.815],
  ["M9", 123.580, 70.815],
  ["M9", 123.580, 74.815],
  ["M9", 123.580, 78.815],
  ["M9", 123.580, 82.815],
  ["M9", 123.580, 86.815],
  ["M9", 113.580, 70.815],
  ["M9", 113.580, 74.815],
  ["M9", 113.580, 78.815],
  ["M9", 113.580, 82.815],
  ["M9", 113.580, 86.815],
  ["M9", 223.580, 70.815],
  ["M9", 223.580, 74.815],
  ["M9", 223.580, 78.815],
  ["M9", 223.580, 82.815],
  ["M9", 223.580, 86.815],
  ["M9", 213.580, 70.815],
  ["M9", 213.580, 74.815],
  ["M9", 213.580, 78.815],
  ["M9", 213.580, 82.815],
  ["M9", 213.580, 86.815],
  ["M9", 73.580, 120.815],
  ["M9", 73.580, 124.815],
  ["M9", 73.580, 128.815],
  ["M9", 73.580, 132.815],
  ["M9", 73.580, 136.815],
  ["M9", 63.580, 120.815],
  ["M9", 63.580, 124.815],
  ["M9", 63.580, 128.815],
  ["M9", 63.580, 132.815],
  ["M9", 63.580, 136.815],
  ["M9", 173.580, 120.815],
  ["M9", 173.580, 124.815],
  ["M9", 173.580, 128.815],
  ["M9", 173.580, 132.815],
  ["M9", 173.580, 136.815],
  ["M9", 163.580, 120.815],
  ["M9", 163.580, 124.815],
  ["M9", 163.580, 128.815],
  ["M9", 163.580, 132.815],
  ["M9", 163.580, 136.815],
  ["M9", 273.580, 120.815],
  ["M9", 273.580, 124.815],
  ["M9", 273.580, 128.815],
  ["M9", 273.580, 132.815],
  ["M9", 273.580, 136.815],
  ["M9", 263.580, 120.815],
  ["M9", 263.580, 124.815],
  ["M9", 263.580, 128.815],
  ["M9", 263.580, 132.815],
  ["M9", 263.580, 136.815],
  ["M9", 23.580, 170.815],
  ["M9", 23.580, 174.815],
  ["M9", 23.580, 178.815],
  ["M9", 23.580, 182.815],
  ["M9", 23.580, 186.815],
  ["M9", 13.580, 170.815],
  ["M9", 13.580, 174.815],
  ["M9", 13.580, 178.815],
  ["M9", 13.580, 182.815],
  ["M9", 13.580, 186.815],
  ["M9", 123.580, 170.815],
  ["M9", 123.580, 174.815],
  ["M9", 123.580, 178.815],
  ["M9", 123.580, 182.815],
  ["M9", 123.580, 186.815],
  ["M9", 113.580, 170.815],
  ["M9", 113.580, 174.815],
  ["M9", 113.580, 178.815],
  ["M9", 113.580, 182.815],
  ["M9", 113.580, 186.815],
  ["M9", 223.580, 170.815],
  ["M9", 223.580, 174.815],
  ["M9", 223.580, 178.815],
  ["M9", 223.580, 182.815],
  ["M9", 223.580, 186.815],
  ["M9", 213.580, 170.815],
  ["M9", 213.580, 174.815],
  ["M9", 213.580, 178.815],
  ["M9", 213.580, 182.815],
  ["M9", 213.580, 186.815],
]
