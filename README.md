# Mikkeli-ME

Mikkeli-ME is the phase-correlation motion estimator of a broadcast standards converter. It takes
pairs of 64x64 luma tiles on a 128-bit valid/ready stream, transforms both with one pipelined
64-point radix-4 FFT engine, forms the normalized cross-power spectrum, transforms it back, keeps the
four best peaks fitted to sub-pixel as candidates, and assigns one of them (or one of four causal
neighbours' best) to each of the 32x32 center pixels by 3x3 absolute error. Vectors leave on a 64-bit
stream. The block is one flat ASAP7 design, `mikkeli_me`, at 1.0625 GHz (941 ps), with 14 SRAMs,
full scan, memory BIST and a TAP.

![Routed mikkeli_me](doc/images/routed.png)

The picture is the routed design of release 1.0: the transpose, spectrum, best-error and candidate
macros in the north band, the four tile macros in a row in the south, the stream pins beside them on
the south edge and the other pins on the west edge. The release run rebuilt it from a clean checkout
of the release commit, and it is bit for bit the layout of sign-off run 5 (see `runs/`).

## Targets and results

Figures are from the release run (sign-off run 6, commit bf2c15d) unless the row names another run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Whole sign-off, five modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, none open, the record of run 5 matched | release run | bf2c15d |
| Release bars of the sign-off | nothing open | SIGNOFF PASS with `--release`: 29 checks passed | release run, `--release` | bf2c15d |
| Setup, every mode, slow corner | 0 ps or more | +27.5 ps (func, mbist, capture, tap), +713.8 ps (shift) | release run | bf2c15d |
| Hold, every mode, fast corner | 0 ps or more | +7.4 ps | release run | bf2c15d |
| Static IR drop at the workload's power | at most 2.4% a rail | VDD 2.07%, VSS 1.91% | release run | bf2c15d |
| Block interval, workload | at most 26,000 cycles | 24,913 cycles | release run, bench `workload` | bf2c15d |
| Die area (goal of the locked limits) | at most 60,355 um2 | 60,354 um2, 290.68 x 207.63 um | release run | bf2c15d |
| Bench runs | all pass, under 40 s | 10 of 10 | release run | bf2c15d |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (one more in each proved equivalent) | release run, default draw | bf2c15d |
| RTL coverage | 90% of lines and branches | 97.6% lines, 95.2% branches | release run | bf2c15d |
| Logic cells, synthesized | planned 52,000, ceiling 104,000 | 66,894 (LANES=4; the plan is corrected to about 67,000) | own cell count | bf2c15d |
| Routed utilization and outline | 53% at 1.4:1 | 52.72% in a 290.68 x 207.63 um die | own routed-area check | bf2c15d |
| Clock at the registers, slow corner | port skew at most 47 ps | mean 315 ps, skew 19.5 ps, port skew 7.6 ps | release run | bf2c15d |
| Hold buffers | about 5,000 budgeted | 812 | clock tree and global route | bf2c15d |
| Scan chains | 16, lengths within 2%, lockups between clock roots | 16 chains of 1,062 or 1,063 cells, 39 lockups, 20,223 shifts without an error on the final netlist | own scan simulation | bf2c15d |
| MBIST through the TAP | under 50,000 cycles, each macro's fault named | 11,125 cycles; 16 of 16 runs on the final netlist, a clean one, one naming each of the 14 faulted macros, and one with a fault that only the last March reads find | own MBIST simulation | bf2c15d |
| Four-state reset, vec_ready low | no control output unknown | pass on the final netlist, 1,877 cycles checked | own reset simulation | bf2c15d |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | own SLVT check | bf2c15d |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | release run | bf2c15d |
| DRC over further windows | no judged marker | 0 judged markers in the default draw and seeds 1 to 3, about 266 of 630 windows | four draws, `runs/2026-12-21-drc-draws.rst` | bf2c15d |
| Power at the workload | reported | 121.0 mW, of it 82.0 mW the SRAM estimates and 7.8 mW the clock | release run | bf2c15d |
| Hand-off views | every view built and checked | every view built; netlist, SDC, pin-order, scan-chain and TAP-map checks pass; the timing models pass at the 4 fF port load and miss by up to 16.6 ps at 12 fF (open) | `make handoff` in the release run | bf2c15d |

Records of the runs and the table of runs are in `runs/`. The statement of work asks for one flat
block, so timing across levels of a hierarchy does not apply: there is one level.

## Release 1.0

The release commit is bf2c15d. The release run was one `make signoff` on a fresh clone of it with
an empty build folder, followed by `signoff run signoff/mikkeli_me.toml --release` on that layout
(`runs/2026-12-21-release-1.0.rst`). `make handoff`, which `make signoff` runs after the layout,
builds every view for chip integration into `build/handoff/`:

| View | File | Check |
|---|---|---|
| GDS, SRAMs as black boxes, with a note of their placements | `mikkeli_me.gds`, `README` | the sign-off's drc, lvs and routing on the same file |
| Netlist without tap, fill and decap cells | `mikkeli_me.v` | `check-handoff-netlist`, cell by cell against the final netlist |
| Abstract | `mikkeli_me.lef` | read back by OpenROAD; no check against the GDS |
| Timing models, late and early, func and shift, SS and FF | `mikkeli_me_MODE_CORNER.lib`, `..._early.lib` | `check-timing-model` against flat timing |
| SPEF at SS and FF | `mikkeli_me_ss.spef`, `mikkeli_me_ff.spef` | read by the SDC and model checks |
| Standalone SDC of each mode | `mikkeli_me_MODE.sdc` | `check-handoff-sdc`, against the original SDC and the sign-off |
| Pin order | `mikkeli_me_pins.csv` | `check-pin-order`, against `flow/pin_order.tcl` |
| Scan-chain definition | `mikkeli_me_scan_chains.txt` | the scan shift simulation runs on this file |
| TAP instruction map | `mikkeli_me_tap.csv` | `tap-map-sim` reads every register back through the TAP |

The integration notes (`doc/integration.rst`) take a chip integrator through the views.

Signed off: the whole sign-off (SIGNOFF PASS in every mode at SS, TT and FF, with the
release bars) and every own check of the layout and the final netlist: cell count, SLVT share,
routed utilization, clock tree, floorplan, pin and scan targets, the scan shift through all 16
chains, MBIST on all 14 macros and the four-state reset run.

Open:

- The hand-off timing models: their clock-to-output tables rise too little with load, and at
  12 fF they read up to 14.1 ps (SS) and 16.6 ps (FF) early against flat timing. They are exact at
  the 4 fF port load. The row `handoff/timing_model` in `tb/pending` has the figures, and `make
  signoff` ends with this one failed row.
- Survivors of the mutant draws that change no port are listed with their probes and reasons in
  `tb/pending` (eight rows); none fails the sign-off's mutant bars.
- The SRAM views are typical only, so paths through the macros, their power and their share of the
  drop are estimates.
- The abstract has no check against the GDS, and both SPEF files carry the same wires, because the
  kit's extraction rules have one corner.
- Not run: DRC on the windows that no draw took (about 364 of 630), and a lower hold-repair
  margin than 10 ps.

## Using it

The test command, which continuous integration runs on a clean checkout:

    make ci

It runs the sign-off's function checks, the simulation checks and their fault cases, the hand-off
checks that need no layout, and the flow from synthesis through placement with the floorplan,
constraint and equivalence checks and the sign-off's early checks on the placed design, in 11 to 20
minutes. `make signoff` builds the GDS, runs the whole sign-off and the own checks on it, and builds
and checks the hand-off views (`make handoff`), in about an hour and a half. `SIGNOFF_RECORD=1` writes the
run's figures to `runs/signoff.csv`. Nothing else may run make in the same folder meanwhile: the
thread count is part of the stage stamps, so a call with another `THREADS` starts the layout again. `make place`,
`make cts`, `make route` and `make final` run the layout stages one by one. Each stage is redone
only when the content of its inputs changes.

Tools needed: the `signoff` command, which is the project's sign-off; the team's synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`; OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`FLOW_HOME`), KLayout, Verilator, Python 3 and GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, list in `rtl/files.f` |
| `tb/` | top-level testbench, SRAM simulation models, pending bench items |
| `model/` | bit-accurate reference model and the generator of the bench cases |
| `tests/` | bench cases, unit benches, MBIST, reset and scan simulations, fault cases of own checks |
| `constraints/` | SDC for the modes func, mbist, capture, shift and tap |
| `flow/` | layout settings and hook scripts for OpenROAD-flow-scripts, hand-off views |
| `scripts/` | own checks of the layout and of the hand-off views |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review, test plan |
| `runs/` | table of the runs, records of those that decided something, sign-off figures |
| `tools/` | everything that names the team's tools, with their versions |
