# Mikkeli-ME

Mikkeli-ME is the phase-correlation motion estimator of a broadcast standards converter. It takes
pairs of 64x64 luma tiles on a 128-bit valid/ready stream, transforms both with one pipelined
64-point radix-4 FFT engine, forms the normalized cross-power spectrum, transforms it back, keeps the
four best peaks fitted to sub-pixel as candidates, and assigns one of them (or one of four causal
neighbours' best) to each of the 32x32 center pixels by 3x3 absolute error. Vectors leave on a 64-bit
stream. The block is one flat ASAP7 design, `mikkeli_me`, at 1.0625 GHz (941 ps), with 14 SRAMs,
full scan, memory BIST and a TAP.

![Routed mikkeli_me](doc/images/routed.png)

The picture is the routed design of releases 1.0 and 1.0.1, which share one layout: the transpose,
spectrum, best-error and candidate macros in the north band, the four tile macros in a row in the
south, the stream pins beside them on the south edge and the other pins on the west edge. The
release 1.0.1 run rebuilt it from a clean checkout of its release commit, with the same final DEF
as release 1.0, which is bit for bit the layout of sign-off run 5 (see `runs/`).

## Targets and results

Figures are from the release 1.0.1 run (sign-off run 7, commit 735e671) unless the row names another
run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Whole sign-off, five modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, none open, the record of run 5 matched | release run | 735e671 |
| Release bars of the sign-off | nothing open | SIGNOFF PASS with `--release`: 29 checks passed | release run, `--release` | 735e671 |
| Setup, every mode, slow corner | 0 ps or more | +27.5 ps (func, mbist, capture, tap), +713.8 ps (shift) | release run | 735e671 |
| Hold, every mode, fast corner | 0 ps or more | +7.4 ps | release run | 735e671 |
| Static IR drop at the workload's power | at most 2.4% a rail | VDD 2.07%, VSS 1.91% | release run | 735e671 |
| Block interval, workload | at most 26,000 cycles | 24,913 cycles | release run, bench `workload` | 735e671 |
| Die area (goal of the locked limits) | at most 60,355 um2 | 60,354 um2, 290.68 x 207.63 um | release run | 735e671 |
| Bench runs | all pass, under 40 s | 10 of 10 | release run | 735e671 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (one more proved equivalent), 19 of 20 in control; the two survivors are argued in `tb/pending` and the test plan | release run, default draw | 735e671 |
| RTL coverage | 90% of lines and branches | 97.6% lines, 95.2% branches | release run | 735e671 |
| Logic cells, synthesized | planned 52,000, ceiling 104,000 | 66,894 (LANES=4; the plan is corrected to about 67,000) | own cell count | 735e671 |
| Routed utilization and outline | 53% at 1.4:1 | 52.72% in a 290.68 x 207.63 um die | own routed-area check | 735e671 |
| Clock at the registers, slow corner | port skew at most 47 ps | mean 315 ps, skew 19.5 ps, port skew 7.6 ps | release run | 735e671 |
| Hold buffers | about 5,000 budgeted | 812 | clock tree and global route | bf2c15d |
| Scan chains | 16, lengths within 2%, lockups between clock roots | 16 chains of 1,062 or 1,063 cells, 39 lockups, 20,223 shifts without an error on the final netlist | own scan simulation | 735e671 |
| MBIST through the TAP | under 50,000 cycles, each macro's fault named | 11,125 cycles; 16 of 16 runs on the final netlist, a clean one, one naming each of the 14 faulted macros, and one with a fault that only the last March reads find | own MBIST simulation | 735e671 |
| Four-state reset, vec_ready low | no control output unknown | pass on the final netlist, 1,877 cycles checked | own reset simulation | 735e671 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | own SLVT check | 735e671 |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | release run | 735e671 |
| DRC over further windows | no judged marker | 0 judged markers in the default draw and seeds 1 to 6, 336 of 630 windows | seven draws, `runs/2026-12-21-drc-draws.rst` | 735e671 |
| Power at the workload | reported | 121.0 mW, of it 82.0 mW the SRAM estimates and 7.8 mW the clock | release run | 735e671 |
| Hand-off views | every view built and checked | every view built and its check passed; timing models of all five modes at SS and FF within 2 ps of flat timing at 4, 12 and 35 fF (worst 0.86, 0.95 and 1.26 ps); abstract against the final DEF, 0 problems | `make handoff` in the release run | 735e671 |

Records of the runs and the table of runs are in `runs/`. The statement of work asks for one flat
block, so timing across levels of a hierarchy does not apply: there is one level.

## Release 1.0.1

The release commit is 735e671. Release 1.0.1 hands over the layout of release 1.0 with timing models
built from flat timing and an abstract checked against the layout; the RTL, constraints and layout
did not change. The release run was one `make signoff` on a fresh clone of it with an empty build
folder and eight threads, followed by `signoff run signoff/mikkeli_me.toml --release` on that layout
(`runs/2026-12-21-release-1.0.1.rst`). A fresh clone of release 1.0 (bf2c15d) rebuilt its layout
beside it, and the two final DEF files have the same SHA-256 checksum. `make handoff`, which `make
signoff` runs after the layout, builds every view for chip integration into `build/handoff/`:

| View | File | Check in the release run |
|---|---|---|
| GDS, SRAMs as black boxes, with a note of their placements | `mikkeli_me.gds`, `README` | the sign-off's drc, lvs and routing on the same file: pass |
| Netlist without tap, fill and decap cells | `mikkeli_me.v` | `check-handoff-netlist`, cell by cell against the final netlist: pass |
| Abstract | `mikkeli_me.lef` | `check-abstract`, against the final DEF (outline, 327 signal pins, supply straps on M8 and M9, obstructions over 2,406,694 shapes on M1 to M9): pass, 0 problems; its bad inputs, a moved pin and a missing obstruction, fail |
| Timing models, late and early, for func, mbist, capture, shift and tap at SS and FF | `mikkeli_me_MODE_CORNER.lib`, `..._early.lib` | `check-timing-model`, every arc against flat timing at 4, 12 and 35 fF and at 10 and 75 ps, 2 ps either way: 10 of 10 pass, worst 0.86, 0.95 and 1.26 ps at the three loads; its five bad inputs fail |
| SPEF at SS and FF | `mikkeli_me_ss.spef`, `mikkeli_me_ff.spef` | read by the SDC and model checks |
| Standalone SDC of each mode | `mikkeli_me_MODE.sdc` | `check-handoff-sdc`, against the original SDC and the sign-off: pass |
| Pin order | `mikkeli_me_pins.csv` | `check-pin-order`, against `flow/pin_order.tcl`: pass |
| Scan-chain definition | `mikkeli_me_scan_chains.txt` | the scan shift simulation runs on this file: pass |
| TAP instruction map | `mikkeli_me_tap.csv` | `tap-map-sim` reads every register back through the TAP: pass |

The integration notes (`doc/integration.rst`) take a chip integrator through the views, with the
tables of the models and how the chip reads the late and early model of each mode.

Signed off: the whole sign-off (SIGNOFF PASS in every mode at SS, TT and FF, with the
release bars), every hand-off view and its check, and every own check of the layout and the final
netlist: cell count, SLVT share, routed utilization, clock tree, floorplan, pin and scan targets, the
scan shift through all 16 chains, MBIST on all 14 macros and the four-state reset run. `make
signoff` ended with no failed row.

Open:

- The SRAM views are typical only, so paths through the macros, in the sign-off and in the models,
  their power and their share of the drop are estimates.
- Both SPEF files carry the same wires, because the kit's extraction rules have one corner.
- The abstract check compares with the DEF, which holds no metal inside the standard cells and SRAMs.
- A model entry off the two swept lines of its table is the sum of two measured changes; the check
  tests that sum at six points a case, not at every entry.
- The models carry no derates, and flat timing under the sign-off's derates reads up to 32.2 ps (SS)
  and 18.4 ps (FF) worse than they do: the chip applies its own.
- Outputs driven over a long wire by a small buffer, such as `scan_out[15]`, have large transitions
  at high load (642 ps at 50 fF at SS); the integration notes ask the chip to buffer such an output
  next to the pin if it loads it well beyond 4 fF.
- Survivors of the mutant draws that change no port are listed with their probes and reasons in
  `tb/pending` (eight rows); none fails the sign-off's mutant bars.
- Not run: DRC on the windows that no draw took (294 of 630), and a lower hold-repair margin than
  10 ps.

## Release 1.0

Release 1.0 (bf2c15d, `runs/2026-12-21-release-1.0.rst`) has the same layout and sign-off. Its
timing models were the generator's tables shifted onto flat timing at 4 fF, which the new check
finds up to 72 ps early at 35 fF, and its abstract had no check; release 1.0.1 replaces both.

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
