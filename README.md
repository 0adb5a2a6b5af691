# Mikkeli-ME

Mikkeli-ME is the phase-correlation motion estimator of a broadcast standards converter. It takes
pairs of 64x64 luma tiles on a 128-bit valid/ready stream, transforms both with one pipelined
64-point radix-4 FFT engine, forms the normalized cross-power spectrum, transforms it back, keeps the
four best peaks fitted to sub-pixel as candidates, and assigns one of them (or one of four causal
neighbours' best) to each of the 32x32 center pixels by 3x3 absolute error. Vectors leave on a 64-bit
stream. The block is one flat ASAP7 design, `mikkeli_me`, at 1.0625 GHz (941 ps), with 14 SRAMs,
full scan, memory BIST and a TAP.

![Placed mikkeli_me](doc/images/placed.png)

The picture is the placed design of placement run D (LANES=8, commit 1fed38b): the transpose and
spectrum macros in the north band, the four tile macros in a row in the south, the stream pins beside
them on the south edge and the other pins on the west edge.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Block interval, workload | at most 26,000 cycles | 24,913 cycles | sign-off bench, run `workload` | f91995b |
| Bench runs | all pass, under 40 s | 10 of 10, 13.5 s | sign-off lock, design, bench | f91995b |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, default draw | f91995b |
| RTL coverage | 90% of lines and branches | 97.6% lines, 95.1% branches | sign-off coverage | f91995b |
| Logic cells | planned 52,000, ceiling 104,000 | 67,096 (LANES=4) | first synthesis record | ae34a04 |
| Setup at the slow corner, placed | WNS no worse than -47 ps | +22.5 ps (LANES=8) | placement run D | 1fed38b |
| Placed utilization | 53% routed | 50.1% placed (LANES=8) | placement run D | 1fed38b |
| Scan chains | 16, lengths within 2% | 16 of 1,085 to 1,086 cells, 40 lockups | placement run D | 1fed38b |
| MBIST through the TAP | under 50,000 cycles, each macro's fault named | 11,125 cycles, 14 of 14 faults named | MBIST simulation on the RTL | ae34a04 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | synthesis settings | ae34a04 |

Records of the runs are in `runs/`. The statement of work asks for a flat block, so timing across
levels of hierarchy does not apply: there is one level.

## Closed and open

Closed: the specification, interface and review table (`doc/`); the reference model and its cases;
the RTL of every unit; the testbench with its sign-off function checks (lock, design, bench,
mutants, coverage); constraints for the five modes; the flow through placement with timing met at
the slow corner; the floorplan, constraint and equivalence checks on the placed design; the MBIST,
four-state reset and scan shift simulations on the RTL and on a hand-made netlist.

Open: the clock tree, routing, GDS and the whole sign-off run in every mode; the simulation checks on
the final netlist; the sign-off's early checks on the placed design (`make early`) until the scan
port budgets of the last commit are confirmed; RTL freeze. Survivors of the mutant draws that change
no port are listed with their reasons in `tb/pending`.

## Using it

The test command, which continuous integration runs on a clean checkout:

    make ci

It runs the sign-off's function checks, the simulation checks and their fault cases, and the flow
from synthesis through placement with the floorplan, constraint and equivalence checks and the
sign-off's early checks on the placed design. `make place`, `make cts`, `make route` and
`make final` run the layout stages one by one. Each stage is redone only when the content of its
inputs changes.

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
