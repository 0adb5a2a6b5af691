# Mikkeli-ME

Mikkeli-ME is the phase-correlation motion estimator of a broadcast standards converter. It takes
pairs of 64x64 luma tiles on a 128-bit valid/ready stream, transforms both with one pipelined
64-point radix-4 FFT engine, forms the normalized cross-power spectrum, transforms it back, keeps the
four best peaks fitted to sub-pixel as candidates, and assigns one of them (or one of four causal
neighbours' best) to each of the 32x32 center pixels by 3x3 absolute error. Vectors leave on a 64-bit
stream. The block is one flat ASAP7 design, `mikkeli_me`, at 1.0625 GHz (941 ps), with 14 SRAMs,
full scan, memory BIST and a TAP.

![Routed mikkeli_me](doc/images/routed.png)

The picture is the routed design of releases 2.0 and 2.0.1 (`make doc-routed-picture`,
development build whose final DEF both release runs reproduced, `49ac3ad1...`): the transpose, spectrum, best-error and
candidate macros in the north band, the four tile macros in a row in the south, the stream pins
beside them on the south edge with their pin cells in strips under the pins, and the other pins on
the west edge. Releases 1.0 to 1.2 share one earlier layout, which releases 1.1 and 1.2 changed by
ECO.

## Release 2.0.1

The release commit is 1a57adc. Release 2.0.1 is release 2.0's layout, signed off again with
`scan_en` timed (`runs/2026-12-23-release-2.0.1.rst`). Every mode SDC used to hold `scan_en` by
case analysis, so no sign-off mode timed a path from it and the timing models had no arc on it,
although the statement of work gives it 40% of its period. Shift mode now leaves it free
(`constraints/cases.tcl`), so the sign-off times its 4,000 ps budget of the 10 ns period to the SE
pin of all 17,033 scan flops and 39 clock gates, at SS and FF, and the shift models give it setup
and hold arcs. The other modes hold it at 0 as before. The flow's SDC did not read the case
analysis, and the final DEF is release 2.0's byte for byte, so no ECO or new layout was needed.

| Paths from `scan_en` (sign-off's slack tables) | Before (release 2.0's constraints) | After (release 2.0.1) |
|---|---|---|
| func, mbist, capture, tap, SS and FF | 0 | 0 (held at 0) |
| shift, SS: setup, hold | 0 | 17,072 endpoints, +5,509.1 ps; 17,072, +79.3 ps |
| shift, FF: setup, hold | 0 | 17,072 endpoints, +5,702.2 ps; 17,072, +39.6 ps |
| worst clock-gate test enable (own check): setup SS, hold FF | none timed | +5,509.0 ps, +121.6 ps |

The before column is `signoff run --only timing` on the development build with the constraints of
30c0dff, the after column the release run. `make check-scan-en-timing`, in `make signoff`, fails
unless shift times every SE pin from `scan_en` with no negative slack at both corners; it failed on
the old constraints (0 of 17,033 scan flop SE pins timed) and its selftest fails on a copy of them.

What changed for the chip: the shift-mode SDC and timing models. In the shift models at SS,
`scan_en` must settle 107 ps before a rising `clk` edge at the pin and hold for 174 ps after it (FF
56 and 113 ps), at 20 ps transitions. The netlist, GDS, SPEF, pins, scan chains, TAP map and the
other modes' views come from the same final DEF as release 2.0's. The integration notes say what the
chip must redo.

The release run (sign-off run 13) was one `make signoff THREADS=8` on a fresh clone of 1a57adc with
an empty build folder and an empty home folder. It synthesized and laid out the block (final DEF
`49ac3ad1...`, 4 min 6 s from the start), rebuilt release 1.2 for the frozen start (`04ca4828...`),
ran the whole sign-off of `signoff/mikkeli_me_rev2.toml` with `frozen` judged, every own check
including the new one and `make handoff`, and exited 0 after 5,838 s with no failed row: `SIGNOFF PASS mikkeli_me_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults`. Then, alone on that layout,
`signoff run signoff/mikkeli_me_rev2.toml --release` gave `SIGNOFF PASS mikkeli_me_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults` in 2,355 s (report release=true).

Signed off: the whole sign-off with the new constraints and the release bars, the paths from
`scan_en` in shift at both corners, every own check and every hand-off view with its check, in the
one release run.

Open: the items of release 2.0 below stand. Besides them:

- `make check-scan-en-timing` needs the sign-off's parasitics, so it runs in `make signoff` and
  not in CI (its ten timer sessions take about seven minutes with five jobs).
- The sign-off's port-budget check still judges the declared delay, not a timed path. The own
  check is what shows that the budget of `scan_en` is timed.
- `make compare-models` against release 1.2 was not run again. It compares input capacitance and
  clock-to-output, which the new arcs on `scan_en` do not change.

## Release 2.0

The release commit is 0c81385. Release 2.0 lays the block out afresh from the tree's own source,
for the chip's next tapeout, with release 1.2's function, outline, pins and pin order
(`runs/2026-12-22-release-2.0.rst`). `rtl/`, `model/`, `tb/` and `design.json` are release
1.0.1's with the PEAK_MIN change applied, the same bytes as the patched copy that release 1.2's
build makes (`make check-source`). The boundary cells are inserted by the flow: one fixed cell at
each signal port's pin after pin placement (`flow/boundary_cells.tcl`), and the scan ports' cells
at stitching. Cell places, clock tree, scan order and wires are new.

What changed for the chip: new views of the same block. The top module is still `mikkeli_me`
(`mikkeli_me_rev2` names the sign-off configuration only), the pin table and the abstract's PIN
sections are release 1.2's byte for byte, the TAP map is unchanged, and the boundary rule holds at
all 325 signal ports. The scan-chain definition is new (16 chains of 1,064 to 1,065 cells, 39
lockups), so the chip's scan patterns must be generated again. The integration notes say what the
chip must redo.

![Placement of release 2.0](doc/images/placed.png)

The placement (`make doc-picture`, same build) shows the pin cells in the west edge's column and in
the two strips under the tile and vector pins on the south edge. Global route found its only
crowding under the vector pins (364 tracks of overflow, 0.1% of the die over capacity), which
detailed routing cleared.

The release run (sign-off run 12) was one `make signoff THREADS=8` on a fresh clone of 0c81385 with
an empty build folder and an empty home folder. It synthesized and laid out the block (final DEF
`49ac3ad1...`, the development build's, 2 min 25 s from the start), rebuilt release 1.2 from its
commit for the frozen start (`04ca4828...`), ran the whole sign-off of
`signoff/mikkeli_me_rev2.toml` with `frozen` judged, every own check and `make handoff`, and
exited 0 after 3,916 s with no failed row: `SIGNOFF PASS mikkeli_me_rev2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults`. Then, alone on that layout,
`signoff run signoff/mikkeli_me_rev2.toml --release` gave `SIGNOFF PASS mikkeli_me_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults` in 1,341 s.

| Figure | Release 1.2 | Release 2.0 |
|---|---|---|
| Setup at SS, every mode but shift / shift | +27.4 / +713.8 ps | +34.8 / +706.4 ps |
| Hold at FF, every mode | +7.6 ps | +7.2 ps |
| Register-port cone, setup at SS, placement / extracted | -4.6 / +23.0 ps | +49.9 / +48.8 ps |
| Power at the workload, TT | 121.05 mW | 120.82 mW |
| IR drop, VDD / VSS | 2.07% / 1.91% | 2.05% / 1.96% |
| Clock skew, port skew at SS | 19.6, 7.2 ps | 26.4, 12.8 ps |
| Routed utilization, wire length | 52.81%, 672,048 um | 52.86%, 693,014 um |
| Hold buffers | 822 | 798 |
| Layout from RTL | three layouts, about 8 minutes | one layout, 2 min 25 s |

The record explains each loss of more than 5 ps on a port path (streams input setup -6.6 ps, scan
and TAP input hold -16.6 and -32.2 ps, all still above the block's worst hold) and in shift setup
(-7.3 ps). The workload's power by unit and by group is in the record too: outside the SRAM
estimates the largest consumers are `u_xform` (27.2 mW, its FFT engine's flops clocked almost
every cycle), `u_assign` (2.6 mW) and `u_besterr` (1.0 mW).

Signed off: the whole sign-off of `signoff/mikkeli_me_rev2.toml` with `frozen` judged against
release 1.2 (SIGNOFF PASS in every mode at SS, TT and FF) and with the release bars, every own
check of the new layout and final netlist, the boundary rule on the stitched placement (CI) and the
final layout with its faults, and every hand-off view with its check, in the one release run.

Open:

- DRC: eight draws on the new layout (the default and seeds 13 to 19) drew and passed 348 of
  630 windows; 282 stay unchecked, 13 of the 30 in the south row among them.
- The pin cells are set dont-touch as cells as well as nets, so no repair resizes them, where the
  plan allows resizing in place. None needed it: every output's transition at 50 fF is 111 to
  117 ps against 150 ps.
- The sign-off's frozen check refuses the reduced DEF of release 1.2 (it wants a cell in the start),
  so every `make signoff` rebuilds release 1.2 from its commit (about four and a half minutes);
  the reduced DEF is still regenerated and compared in each run.
- The power split by unit shares the cells without hierarchy (about 55,000) among units by their
  loads, which no hierarchical netlist has checked, and the SRAMs' power is an estimate.
- `make compare-models-selftest` is written for release 1.1's hand-off folder and fails with
  release 1.2's (it expects `tile_ready` as the streams' worst output at 50 fF, where release 1.2's
  is `vec_valid`); the comparison itself ran against release 1.2's models built from its commit
  outside the release run. `make check-boundary-placed-selftest` is not in CI (about 45 s).
- The open items of release 1.2 that concern the bench stand: the PEAK_MIN sampling edge is
  bracketed to 28 edges, the negative-threshold case is one block of made-up pictures, and the
  FFT engine's busy term survives the top-level bench and is caught only by the engine's unit bench.

## Targets and results

Figures are from the release 2.0.1 run (sign-off run 13, commit 1a57adc) unless the row names
another run. Rows from release 2.0 (run 12, 0c81385) stand for release 2.0.1 too, since the final
DEF is the same. The commits after 1a57adc add the records and these documents.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Whole sign-off of `mikkeli_me_rev2`, five modes, SS, TT and FF | SIGNOFF PASS | `SIGNOFF PASS mikkeli_me_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults` | release run | 1a57adc |
| Release bars of the sign-off | nothing open | `SIGNOFF PASS mikkeli_me_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults` (2,355 s, report release=true), run alone after `make signoff` | release run, `--release` | 1a57adc |
| Paths from `scan_en` in shift, 40% of the 10 ns period | every scan flop and clock gate SE timed, 0 ps or more at SS and FF | 17,072 of 17,072 at each corner; setup +5,509.1 / +5,702.2 ps, hold +79.3 / +39.6 ps (SS / FF); none in the other modes, which hold it | sign-off's slack tables and own scan_en check, release run | 1a57adc |
| Frozen against release 1.2: ports, pins, pin order, outline | unchanged | 4 of 4 unchanged (start: release 1.2's final DEF rebuilt from its commit, `04ca4828...`) | release run | 1a57adc |
| Source equal to release 1.2's patched copy | byte for byte | 39 of 39 files | own source check, release run | 1a57adc |
| Boundary rule at the 325 signal ports | every port | 325 of 325 on the final layout and on the stitched placement; worst output transition at 50 fF 112.3 ps at placement; six faults each failing at its port | own boundary checks | 1a57adc |
| Register port's cone, setup at SS (`reg_addr` into `reg_rdata`) | 0 ps or more | +48.8 ps on the extracted wires, +49.9 ps at placement (release 1.2: +23.0, -4.6 ps) | `make rev2-timing`, development build | 0c81385 |
| Setup, every mode, slow corner | 0 ps or more | +34.8 ps (func, mbist, capture, tap), +706.4 ps (shift) | release run | 1a57adc |
| Hold, every mode, fast corner | 0 ps or more | +7.2 ps | release run | 1a57adc |
| Static IR drop at the workload's power | at most 2.4% a rail | VDD 2.05%, VSS 1.96% | release run | 1a57adc |
| Block interval, workload | at most 26,000 cycles | 24,913 cycles | release run, bench `workload` | 1a57adc |
| Vector stream | equal to release 1.2's | all 12 runs' vector checksums equal release 1.2's | release 2.0 run, bench | 0c81385 |
| Die area (goal of the locked limits) | at most 60,355 um2 | 60,354 um2, 290.68 x 207.63 um, unchanged | release run | 1a57adc |
| Bench runs | all pass, under 40 s | 12 of 12 | release run | 1a57adc |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (one more proved equivalent), 20 of 20 in control | release run, default draw | 1a57adc |
| RTL coverage | 90% of lines and branches | 97.7% lines, 95.2% branches | release run | 1a57adc |
| Logic cells, synthesized | planned 52,000, ceiling 104,000 | 67,498 | own cell count | 1a57adc |
| Routed utilization and outline | 53% at 1.4:1 | 52.86% in the unchanged 290.68 x 207.63 um die | own routed-area check | 1a57adc |
| Clock at the registers, slow corner | port skew at most 47 ps | mean 316.3 ps, skew 26.4 ps, port skew 12.8 ps; own check 32.5 ps skew, 354.4 ps insertion | release run | 1a57adc |
| Scan chains | 16, lengths within 2%, lockups between clock roots | 16 chains of 1,064 to 1,065 cells (spread 0.09%), 39 lockups, 20,261 shifts without an error on the final netlist | own scan simulation | 1a57adc |
| MBIST through the TAP | under 50,000 cycles, each macro's fault named | 16 of 16 runs on the final netlist | own MBIST simulation | 1a57adc |
| Four-state reset, vec_ready low | no control output unknown | pass on the final netlist with the PEAK_MIN read, 1,877 cycles checked | own reset simulation | 1a57adc |
| SLVT share | at most 25% of cells | 0% | own SLVT check | 1a57adc |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | release run | 1a57adc |
| DRC over further windows | no judged marker | release 2.0's layout: 0 judged markers in eight draws (the default and seeds 13 to 19); 348 of 630 windows drawn and passed on it, 282 unchecked | `runs/2026-12-21-drc-draws.rst`, `runs/2026-12-22-release-2.0.rst` | 0c81385 |
| Power at the workload | reported | 120.8 mW, of it 82.0 mW the SRAMs (40.0 mW estimates) and 7.4 mW the clock tree; by unit in the release 2.0 record | release run; `make power-by-unit` on release 2.0's run | 1a57adc |
| Hand-off views | every view built and checked | every view built and every check passed in the run: the shift models time 325 of 325 ports, `scan_en` included, and the other modes' 324 of 324 (`scan_en` held); all lie within 1 ps of flat timing (worst 0.65, 0.79 and 0.76 ps at 4, 12 and 35 fF); abstract 0 problems; pin table and abstract PIN sections equal release 1.2's byte for byte, TAP map equal to the one release 1.2's commit builds, scan-chain definition as release 2.0's | `make handoff` in the release run | 1a57adc |

Records of the runs and the table of runs are in `runs/`. The statement of work asks for one flat
block, so timing across levels of a hierarchy does not apply: there is one level.

## Release 1.2

The release commit is 6a25144. Release 1.2 puts a boundary cell at every signal port of the
placed and routed block of release 1.1 by a second ECO (`eco/eco2.mk`,
`runs/2026-12-21-release-1.2.rst`). The function does not change: the ECO's netlist is proven equal
to release 1.1's final netlist, scan included, before any layout work.

![ECO of release 1.2](doc/images/eco2.png)

The picture (`make eco2-picture` in release 1.2's tree) draws what the second ECO added and
rerouted: the pin cells along the west edge and under the tile and vector pins on the south edge,
and the wires from them to the first and last cells that they now drive or take over.

What changed for the chip: every input net inside the block reaches one cell within 10 um of its
pin, and every output is driven by a cell of its own within 10 um of its pin (a BUFx6f in the fast
flavour) whose transition stays under 150 ps at SS into 50 fF. In release 1.1 the outputs reached
382 to 682 ps at 50 fF and 48 inputs did not meet the rule. The outline, the pins and their order,
the supply straps and the place of every cell of release 1.1 are unchanged; 21 of the flow's port
buffers were removed where a pin cell took over their wire and loads or their place in an output
path. The integration notes no longer ask the chip to buffer the block's outputs, and give the load
up to which each output interface keeps its budget.

The release run was one `make signoff` on a fresh clone of 6a25144 with an empty build folder,
eight threads and an empty home folder (sign-off run 11). It built release 1.0.1's layout and
release 1.1's, each checked against its release's SHA-256, ran the second ECO on release 1.1's
final database, the whole sign-off of `signoff/mikkeli_me_eco2.toml` with `frozen` judged, the own
checks on the new final netlist and layout, the boundary check with its faults, the ECOs' bad
patches, and `make handoff` for the new layout. It exited 0 after 6,657 s with no failed row. Then,
alone on that layout, `signoff run signoff/mikkeli_me_eco2.toml --release` gave `SIGNOFF PASS mikkeli_me_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults` in 2,619 s.

The first release run (sign-off run 10, 485d80a) ended its `make signoff` with the hand-off row
failed, for a clash of make function names (fixed in f2c4e03), and its release bars were killed by
the out-of-memory killer when started beside the hand-off (they passed when run again alone).
Between the runs, 6a25144 also gave the shift-mode timing models the arcs that every earlier
release lacked on 16 scan ports: OpenSTA passes no clock edge through a clock gate held open by
`scan_en`, so the registers behind the gates went untimed in the models' flat timing
(`flow/clock_gate_cases.tcl`; the model check now fails any port left without arcs). The record
is `runs/2026-12-21-release-1.2.rst`.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Boundary rule, 325 signal ports | 161 pass, 164 fail | 325 pass |
| Worst output transition at 50 fF, SS | 681.7 ps (`scan_out[14]`) | 117.6 ps (`scan_out[14]`) |
| Register-port cone, setup at SS, placement / extracted | +15.5 / +18.8 ps | -4.6 (before the route stage's repair) / +23.0 ps |
| Setup at SS, sign-off | +26.4 ps | +27.4 ps |
| Hold at FF, sign-off | +7.1 ps | +7.6 ps |
| Cells added, removed, resized, moved; nets rerouted | | 164, 21, 1, 0; 330 nets |
| Output load up to which the budget holds, streams / register port | 38 / 67 fF (transition limits at 19 / 33 fF) | 112 / 212 fF (transition limits at 135 / 136 fF) |

The cone's figures are the flow's own timing under the func constraints with derates
(`make eco2-timing`); release 1.1's record gives +16.9 and +17.6 ps for the same cone under the
flow's layout constraints. The table of port paths per interface, before and after, is in the
record.

The hand-off views of release 1.2 come from the new layout, each with its check passing in the
release run: the netlist, the abstract (329 pins, 0 problems, its two bad inputs failing), the
timing models of all five modes at SS and FF (324 of 324 ports timed in each; worst 0.72, 0.82 and
1.11 ps from flat timing at 4, 12 and 35 fF), the standalone SDCs, the pin order, the scan-chain
definition and the TAP map. The pin table and the abstract's PIN sections are release 1.1's byte
for byte, and so are the scan-chain definition and the TAP map. In the models the outputs'
transition at 50 fF at SS fell from up to 584 ps (streams), 463 ps (register port), 677 ps (scan)
and 382 ps (TAP) to 114.8 to 117.5 ps, the clock-to-output delay at 50 fF by 57 to 114 ps, while at
4 fF it grew by 15 to 33 ps; the largest input capacitance fell on every interface (`make
compare-models`, table in the record). Release 1.1's scan figures cover the eight outputs that its
shift models time.

Signed off: the whole sign-off of the boundary-cell configuration with its frozen start (SIGNOFF
PASS in every mode at SS, TT and FF) and with the release bars, every own check of the new layout
and final netlist (cell count, SLVT share, routed utilization, clock tree, floorplan, pin and scan
targets, the boundary rule with its faults, the scan shift through all 16 chains, MBIST on all 14
macros, the four-state reset run with the PEAK_MIN read), the ECOs' bad patches, and every hand-off
view with its check, all in the one release run.

Open:

- DRC: seven draws on the new layout (the default and seeds 7 to 12); 367 of 630 windows count as
  checked (325 drawn on it, 42 unchanged from a window drawn on an earlier layout), and 263 stay
  unchecked, 17 of the 30 in the south row among them (`runs/2026-12-21-drc-draws.rst`).
- The bench brackets the PEAK_MIN sampling edge to 28 edges, since the specification leaves the
  hand-over latency between passes open; the negative-threshold case is one block of made-up
  pictures with shallow negative maxima.
- The first ECO's compare-sense bad patch still ends undecided; the read-term bad patch is refuted.
- The register-port cone reads -4.6 ps at placement, before the route stage's repair, and +23.0 ps
  extracted.
- The shift models of releases 1.0 to 1.1 keep their gap on 16 scan ports, and release 1.1's
  hand-off README wrongly says its GDS is not the signed-off file; those releases were not rebuilt.
- After the release commit, 9d54e7b made the standalone-SDC check release the same clock gates
  (it had timed 311 of 327 ports in shift mode) and fixed the hand-off README's GDS sentence, which
  said the GDS was not the signed-off file. Both were run on the release run's views; `make
  handoff` as a whole was not rerun at 9d54e7b, so the release's own README keeps the false
  sentence.
- `make signoff RELEASE=1.1` and `RELEASE=1.0.1` were not run; every release 1.2 run builds both
  layouts and checks their checksums. The open items of release 1.1 stand.

## Release 1.1

The release commit is b2d5364. Release 1.1 adds PEAK_MIN at offset 0x18 to the placed and
routed block of release 1.0.1 by a functional ECO (`eco/`, `runs/2026-12-21-release-1.1.rst`).

![ECO of release 1.1](doc/images/eco1.png)

The picture (`make eco-picture` in release 1.1's tree) draws only what the ECO added and rerouted:
PEAK_MIN and the decode beside the register port on the west edge, the copy beside FLOOR's copy,
and its sixteen buffer chains to the peak picker in the north band.

What changed for the chip: a local maximum of the correlation surface is a peak only if its
sample is at least PEAK_MIN, a signed 16-bit threshold (bits 31:16 read 0), so low-contrast blocks
can fall back to zero vectors and their neighbours' candidates. Its reset value 0x8000 passes every
sample: at reset the vector stream and every older register are those of release 1.0.1, and only
the read of 0x18 differs (0x00008000, where release 1.0.1 read 0; the unmapped addresses now start
at 0x1C). A block samples it with FLOOR. The outline, the pins and their order, the supply straps
and every placed cell of release 1.0.1 are unchanged, so the chip's placement of the block stands;
the interface document and the integration notes give the register and how to set it.

The release run was one `make signoff` on a fresh clone of b2d5364 with an empty build
folder, eight threads and an empty home folder (sign-off run 9). It built the released layout
and checked its DEF against release 1.0.1's SHA-256, ran the ECO on it, the whole sign-off of
`signoff/mikkeli_me_eco1.toml` with `frozen` judged, the own checks on the ECO's final netlist and
layout, the bad-patch proof, and `make handoff` for the ECO layout; then
`signoff run signoff/mikkeli_me_eco1.toml --release` on that layout. `make signoff` exited 0 after 8,248 s with no failed row: the sign-off command 2,547 s, every own check and the bad-patch proof passed, and the hand-off passed in 3,853 s. The release bars, beside the own checks and the hand-off, gave `SIGNOFF PASS mikkeli_me_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults` in 4,569 s.

The hand-off views of release 1.1 come from the ECO layout, each with the check of release 1.0.1's
table below, and each check passed in the release run: the netlist, the abstract (329 pins, 0
problems, its two bad inputs failing), the timing models of all five modes at SS and FF (worst
0.86, 0.95 and 1.26 ps from flat timing at 4, 12 and 35 fF), the standalone SDCs, the pin order, the
scan-chain definition and the TAP map. The pin table (`mikkeli_me_pins.csv`) and the PIN sections of
the abstract are release 1.0.1's, byte for byte.

Signed off: the whole sign-off of the ECO configuration with its frozen start (SIGNOFF PASS in every
mode at SS, TT and FF, and with the release bars), every own check of the ECO's layout and final
netlist (cell count, SLVT share, routed utilization, clock tree, floorplan, pin and scan targets,
the scan shift through all 16 chains, MBIST on all 14 macros, the four-state reset run with the
PEAK_MIN read), and the bad-patch proof. Signed off with the release bars too, and every hand-off view with its check.

Open:

- `files.synth` of the ECO configuration is the logical patch's netlist, not a fresh synthesis of
  the patched RTL as the plan said: against the fresh synthesis the sign-off's equiv left 89
  registers of the FFT engine's rotation products undecided. The patched netlist is proven equal to
  the patched RTL by the equivalence checker, and the sign-off's rtl check compares the final
  netlist with the patched RTL.
- The bad patch (the height test inverted) fails the equivalence proof as undecided (exit 2) after
  about 14 minutes, not with a counter-example.
- No bench case removes a peak with a negative threshold, and the writes of PEAK_MIN during traffic
  land thousands of cycles from the sampling edge (test plan, release 1.1).
- The ECO layout has had the sign-off's default DRC draw only; the six further draws ran on release
  1.0.1's layout.
- The open items of release 1.0.1 below stand for release 1.1 too.


## Release 1.0.1

The release commit is 735e671. In this tree `make final` still builds its layout, which the ECO's
first step checks by its checksum in every release 1.1 run; `make signoff RELEASE=1.0.1` selects its
configuration and views, and has not been run since release 1.1 came in. Release 1.0.1 hands over the layout of release 1.0 with timing models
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

It runs, in three groups side by side: the sign-off's function checks on the new source with
`signoff/mikkeli_me_rev2.toml`, the source check against release 1.2's patched copy (built in a
worktree of its release commit, so CI needs a clone with history) and the fault cases of the source
and reduced-start checks; the simulation checks and their fault cases, with the hand-off checks that
need no layout; and the flow from synthesis to the stitched placement with its floorplan, constraint,
boundary and equivalence checks and the sign-off's early checks.
On a clean clone of 8a0c4ec with an empty home folder, `.ci/run` passed in 10 min 28 s on the
machine of the release 2.0.1 run, which also took longer than release 2.0's over the same steps.

`make signoff` builds release 2.0.1 from a clean checkout (`RELEASE=2.0`, the default, names its
layout, which release 2.0.1 shares): synthesis
and the layout to GDS (`make final`), release 1.2 from its release commit in a worktree under
`build/releases/1.2` with its DEF's SHA-256 checked (the start of the frozen check), the whole
sign-off of `signoff/mikkeli_me_rev2.toml`, the own checks on the final netlist and layout (cell
count, SLVT share, routed utilization, clock tree, floorplan, MBIST, reset and scan simulations,
the boundary rule and its faults, the reduced start against a fresh rebuild, the source check,
the paths from `scan_en` and that check's faults),
`make handoff`, and the pin table and abstract PIN sections against release 1.2's with their
faults. Then, alone, `signoff run signoff/mikkeli_me_rev2.toml --release` applies the release bars.

Earlier releases are built from their release commits, each in a worktree under `build/releases/`
with its final DEF's SHA-256 checked: `make release-1.0.1` (735e671), `make release-1.1` (b2d5364)
and `make release-1.2` (6a25144). In such a worktree `make signoff` runs as it did for that
release. The ECO stages stay in `eco/`; `RELEASE=1.2` and `RELEASE=1.1` select them, but they patch
a copy of the source and so serve a tree whose source is release 1.0.1's, as at those commits.

`SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv`. Nothing else may run make in the
same folder meanwhile: the thread count is part of the stage stamps, so a call with another
`THREADS` starts the layout again. `make place`, `make cts`, `make route` and `make final` run the
layout stages one by one. Each stage is redone only when the content of its inputs changes.
`make rev2-timing` writes the port paths of every interface and the register port's cone of
release 2.0 beside release 1.2's, at placement and on the extracted wires, and `make power-by-unit`
splits a sign-off power run by unit and group. In the worktrees of releases 1.1 and 1.2, `make
eco-picture` and `make eco2-picture` draw each ECO's cells and wires. `make check-boundary` judges
the boundary rule on the final layout and `make check-boundary-placed` on the stitched placement,
and `scripts/drc_windows.py` counts the DRC windows that the sign-off's draws have checked on the
newest layout and on earlier ones.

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
| `eco/` | release 1.1: the RTL, model and bench change as a patch; release 1.2: the boundary cells; the ECOs' scripts and make rules |
| `scripts/` | own checks of the layout and of the hand-off views |
| `signoff/` | sign-off configurations of the block and of its ECOs, their shared settings, locked limits |
| `doc/` | specification, interface, integration notes, design review, test plan |
| `runs/` | table of the runs, records of those that decided something, sign-off figures |
| `tools/` | everything that names the team's tools, with their versions |
