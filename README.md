# Mikkeli-ME

Mikkeli-ME is the phase-correlation motion estimator of a broadcast standards converter. It takes
pairs of 64x64 luma tiles on a 128-bit valid/ready stream, transforms both with one pipelined
64-point radix-4 FFT engine, forms the normalized cross-power spectrum, transforms it back, keeps the
four best peaks fitted to sub-pixel as candidates, and assigns one of them (or one of four causal
neighbours' best) to each of the 32x32 center pixels by 3x3 absolute error. Vectors leave on a 64-bit
stream. The block is one flat ASAP7 design, `mikkeli_me`, at 1.0625 GHz (941 ps), with 14 SRAMs,
full scan, memory BIST and a TAP.

![Routed mikkeli_me](doc/images/routed.png)

The picture is the routed design that sign-off run 4 signed off (commit bbd7b47): the transpose, spectrum,
best-error and candidate macros in the north band, the four tile macros in a row in the south, the
stream pins beside them on the south edge and the other pins on the west edge.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Whole sign-off, five modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, none open | sign-off run 4 | bbd7b47 |
| Setup, every mode, slow corner | 0 ps or more | +32.1 ps (func, mbist, capture, tap), +706.6 ps (shift) | sign-off run 4 | bbd7b47 |
| Hold, every mode, fast corner | 0 ps or more | +8.7 ps | sign-off run 4 | bbd7b47 |
| Static IR drop at the workload's power | at most 2.4% a rail | VDD 1.94%, VSS 1.91% | sign-off run 4 | bbd7b47 |
| Block interval, workload | at most 26,000 cycles | 24,913 cycles | sign-off bench, run `workload` | bbd7b47 |
| Bench runs | all pass, under 40 s | 10 of 10, 14 s | sign-off bench | bbd7b47 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, default draw | bbd7b47 |
| RTL coverage | 90% of lines and branches | 97.6% lines, 95.1% branches | sign-off coverage | bbd7b47 |
| Logic cells, synthesized | planned 52,000, ceiling 104,000 | 66,894 (LANES=4; the plan is corrected to about 67,000) | sign-off size | bbd7b47 |
| Routed utilization and outline | 53% at 1.4:1 | 53.16% in a 290.68 x 207.63 um die | own routed-area check | bbd7b47 |
| Clock skew and insertion, slow corner | skew within the port budget | 28.9 ps skew, 397 ps mean insertion | sign-off clocks | bbd7b47 |
| Hold buffers | about 5,000 budgeted | 3,194 | clock tree and global route | bbd7b47 |
| Scan chains | 16, lengths within 2%, lockups between clock roots | 16 chains, 39 lockups, all shift on the final netlist | own scan simulation | bbd7b47 |
| MBIST through the TAP | under 50,000 cycles, each macro's fault named | 11,125 cycles, 14 of 14 faults named on the final netlist | own MBIST simulation | bbd7b47 |
| Four-state reset, vec_ready low | no control output unknown | pass on RTL, synthesized and final netlists | own reset simulation | bbd7b47 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | own SLVT check | bbd7b47 |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | sign-off run 4 | bbd7b47 |
| Power at the workload | reported | 121.4 mW, of it 82.0 mW the SRAM estimates | sign-off power | bbd7b47 |

Records of the runs are in `runs/`. The statement of work asks for one flat block, so timing across
levels of a hierarchy does not apply: there is one level.

## Closed and open

The RTL is frozen at commit 2ac90e2 (see `runs/2026-12-20-rtl-freeze.rst`). Closed: the
specification, interface, integration notes and review table (`doc/`); the reference model and its
cases; the RTL of every unit; the testbench with its sign-off function checks; constraints for the
five modes; the flow from synthesis to GDS, with scan, clock tree, routing and fill; the whole
sign-off in every mode at both corners; the own checks of what the sign-off does not measure (`make
signoff` runs both).

Open: nothing in the sign-off. `make signoff` has run in parts (the layout stages, the sign-off command and the own checks one by one) but not yet whole from a clean checkout. Survivors of the mutant draws that change no port are listed with their reasons in
`tb/pending`. The SRAM views are typical only, so paths through the macros, their power and their
share of the drop are estimates. The DRC deck ran on 126 of the die's 630 windows, which the sign-off draws.

## Using it

The test command, which continuous integration runs on a clean checkout:

    make ci

It runs the sign-off's function checks, the simulation checks and their fault cases, and the flow
from synthesis through placement with the floorplan, constraint and equivalence checks and the
sign-off's early checks on the placed design, in about 11 minutes. `make signoff` builds the GDS
and runs the whole sign-off and the own checks on it, in about 40 minutes. `make place`,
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
| `flow/` | layout settings and hook scripts for OpenROAD-flow-scripts |
| `scripts/` | own checks of the floorplan |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review, test plan |
| `runs/` | records of the runs that decided something |
| `tools/` | everything that names the team's tools, with their versions |
