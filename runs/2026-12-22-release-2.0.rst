Release 2.0
===========

Release 2.0 is commit ``0c81385``. It lays the block out afresh from the tree's own source, which
is release 1.0.1's RTL, model, bench and design description with the PEAK_MIN change applied, and
keeps release 1.2's function, outline, pins and pin order. The boundary cells are now inserted by the
flow. The release run (sign-off run 12, 12-22) was one ``make signoff THREADS=8`` on a fresh clone of
that commit with an empty build folder and an empty home folder, and, once that call had ended,
``signoff run signoff/mikkeli_me_rev2.toml --release --out build/signoff-release`` alone on the same
layout.

``make signoff`` exited 0 after 3,916 s with no failed row. The sign-off command took 1,674 s and
gave ``SIGNOFF PASS mikkeli_me_rev2: 29 passed; not applicable: lock, antenna, rebuilt, levels,
faults``. The lock check had nothing to compare in that clone, whose folder had no copy of the lock
beside it; the release bars ran with one and judged it (Verdict lines). Nothing else ran make in the
clone; seeded DRC draws ran beside it on a copy of the development build's final views. The own
checks' table::

    check                  result             time  summary
    signoff                SIGNOFF PASS      1674s  exit status 0, report build/signoff-full
    cell-count             PASS                 1s  cell_count: 67498 logic cells, ceiling 104000
    slvt-share             PASS                 0s  slvt_share: 0.00% SLVT, at most 25%
    routed-area            PASS                 5s  routed_utilization: 52.86% routed against 53% (52.5 to under 53.5)
    clock-tree-skew        PASS                56s  clock_skew: 32.5 ps across the registers, at most 60 ps
    clock-tree-insertion   PASS                  -  clock_insertion: 354.4 ps at the latest register, at most 560 ps
    floorplan-final        PASS                24s  floorplan_final: 10 rows passed, utilization left to check-routed-area
    mbist-sim              PASS                21s  16 of 16 runs passed
    reset-sim              PASS                 1s  RESET RESULT reset_cycles=6 checked_cycles=1877 scan_out=unchecked peak_min=checked errors=0 result=PASS
    scan-sim               PASS                 0s  SCAN RESULT chains=16 shifts=20261 errors=0 result=PASS
    boundary               PASS                32s  boundary: 209 inputs and 116 outputs meet their boundary cells
    boundary-selftest      PASS                68s  boundary selftest: every fault reported at its port, no other port's verdict changed (far reg_addr[0], second_load reg_addr[1], netlist_only reg_addr[2], extra_load reg_ack, slow reg_rdata[0], inout vec_ready)
    reduced-start          PASS                 3s  reduced start: build/reduced/release_1.2_reduced.def equals signoff/release_1.2_reduced.def
    source                 PASS                 1s  source: 39 files of . equal to /var/cache/mikkeli_me/rel20/build/releases/1.2/build/eco1/tree
    handoff                PASS              1799s  handoff: views in build/handoff, their checks passed
    release-1.2-views      PASS                19s  release_views abstract pins: 329 PIN sections of build/handoff/mikkeli_me.lef equal those of /var/cache/mikkeli_me/rel20/build/releases/1.2/build/handoff/mikkeli_me.lef (53425 bytes)
    release-views-selftest PASS                 2s  release views selftest: a moved abstract pin, a moved pin-table row and a missing abstract each failed on their view alone

The scan row shows 0 s because the hand-off, started beside the own checks, had just run the scan
simulation on the same final netlist for its scan-chain view, and the row found that result. The
reset simulation ran in the row and takes about a second. The sign-off's figures in this run equal those of the development sign-off of the same
DEF in every one of its 138 figures but the RTL simulation's run time.

The layout
----------

The flow is release 1.0.1's: the same macro placement, pin placement, power grid, clock tree
settings and scan partitioning. Two hook scripts are new. ``flow/boundary_cells.tcl`` runs after pin
placement and before global placement, finds each signal port by query, and puts one cell at its
pin: BUFx4f (LVT) on the 193 inputs that have loads and BUFx6f (LVT) on the 100 outputs that are
driven, at the nearest free site among the cells already fixed, fixed there, with the cell and its
port net set dont-touch and ``DONT_BUFFER_PORTS = 1``. The stitching step (``flow/scan_stitch.tcl``)
adds the 16 ``scan_in`` and 16 ``scan_out`` pin cells in the same way and stitches each chain from
its ``scan_in`` cell to its ``scan_out`` cell. ``clk`` and ``tck`` keep their tree roots.

From the start of ``make signoff`` to the final DEF took 2 min 25 s in the release run, and the
release 1.2 rebuild for the frozen start about 4 min 30 s. The release run's final DEF is the development build's byte for
byte (SHA-256 ``49ac3ad1...``), and a rebuild of the development build at two threads instead of
eight also gave the same DEF.

Placement density and congestion. Global route of the new layout ends with 364 tracks of overflow
on 360 edges (320 of them on M6), against 138 on release 1.0.1's layout. The overflowed edges lie
almost all along the south edge between x = 160 and 200 um and below y = 40 um: the strip of
output pin cells under the ``vec_data`` pins, where the wires from the vector output registers
fan into 64 pins 0.29 um apart. Global route calls the tightest gcell (188.1, 1.1) to (190.4, 3.4)
um 106% full, with 0.1% of the die over 100%. The tile macros' pin access and the tile stream
channel show no overflow. Detailed routing ends with 0 violations, so no change was made.

Cause and fix
-------------

The first placement of the new source (commit ``eec1287``) met setup at placement (+28.1 ps at SS)
with 209 input and 116 output pin cells, the farthest 2.0 um from its pin, and 16 chains of 17,033
cells with 39 lockups. It was routed without a change, and its development sign-off (on the build
of ``3a5d4e5``, final DEF ``49ac3ad1...``) passed every check except ``record``, since
``runs/signoff.csv`` had no row for the new level yet. A second development run with
``--record`` on the checks that give figures wrote them, and commit ``0c81385`` holds them.

The sign-off's ``frozen`` check cannot read the reduced DEF of release 1.2 (``start.v holds no cell
in mikkeli_me``), so ``signoff/mikkeli_me_rev2.toml`` takes release 1.2's final DEF, rebuilt from
its release commit, as the start. ``make signoff`` builds it first and checks its SHA-256, and
``make check-reduced-start`` regenerates the reduced DEF from it and compares it with the committed
one. The rebuild costs about four and a half minutes of each run.

Timing against release 1.2
--------------------------

Worst slack of each mode from the sign-off (release 1.2: ``signoff run
signoff/mikkeli_me_eco2.toml --only slack`` on release 1.2 rebuilt from its commit; release 2.0: the
release run). The sign-off reports the worst path of the whole design in each mode, so func,
mbist, capture and tap share their rows:

===================================  ===========  ===========  ========
Mode, check                          Release 1.2  Release 2.0  Change
===================================  ===========  ===========  ========
func, mbist, capture, tap: setup SS  +27.4 ps     +34.8 ps     +7.4 ps
func, mbist, capture, tap: hold FF   +7.6 ps      +7.2 ps      -0.4 ps
func, mbist, capture, tap: setup FF  +230.5 ps    +233.6 ps    +3.1 ps
func, mbist, capture, tap: hold SS   +27.4 ps     +23.0 ps     -4.4 ps
shift: setup SS                      +713.8 ps    +706.4 ps    -7.3 ps
shift: hold FF                       +7.6 ps      +7.2 ps      -0.4 ps
every mode: output setup SS          +117.4 ps    +150.3 ps    +32.9 ps
every mode: output hold FF           +58.5 ps     +59.9 ps     +1.4 ps
===================================  ===========  ===========  ========

The one loss over 5 ps is shift setup at SS. Its path is the same kind in both releases, an MBIST
fail bit (clocked by clk) into the TAP's data register (clocked by tck): ``u_mbist.fail[7]`` to
``u_tap.dr_shift[8]`` arrives at 204.2 ps against 196.1 ps for ``u_mbist.fail[3]`` to
``u_tap.dr_shift[4]`` in release 1.2. The new placement puts the MBIST controller a little farther
from the TAP. The path has a whole tck half-period of margin in shift and keeps 706 ps.

Port paths per interface, worst slack in ps, setup at SS and hold at FF, under each interface's
own mode constraints with the flow's derates (``make rev2-timing``, which runs the second ECO's
timing script on release 2.0's final database and, in release 1.2's worktree, on release 1.2's).
Placement is the placement estimate on each final database, routed the extracted wires:

==================================  =====  ===========  ===========  ===========  ===========
Paths                               Check  1.2 placed   2.0 placed   1.2 routed   2.0 routed
==================================  =====  ===========  ===========  ===========  ===========
streams, input to register          setup  +2.5         +20.2        +44.6        +38.0
streams, input to register          hold   +12.6        +3.4         +10.5        +7.1
streams, register to output         setup  -7.9         +50.1        +71.9        +116.6
streams, register to output         hold   +45.4        +44.0        +44.7        +45.1
register port, input to register    setup  -4.6         +49.9        +23.0        +48.8
register port, input to register    hold   +7.6         +4.9         +12.9        +8.0
register port, register to output   setup  +141.2       +178.8       +162.3       +205.5
register port, register to output   hold   +47.6        +59.6        +40.1        +52.8
scan, input to register             setup  +5,544.7     +5,556.8     +5,615.0     +5,644.2
scan, input to register             hold   +40.5        +19.6        +23.7        +7.1
scan, register to output            setup  +5,483.2     +5,455.7     +5,581.8     +5,564.0
scan, register to output            hold   +76.1        +94.1        +59.4        +78.9
TAP, input to register              setup  +23,611.5    +23,759.5    +23,639.0    +23,759.1
TAP, input to register              hold   +84.1        +33.0        +63.0        +30.8
TAP, register to output             setup  +3,824.6     +3,828.8     +3,825.6     +3,828.8
==================================  =====  ===========  ===========  ===========  ===========

Losses over 5 ps on the extracted wires, from their paths:

- Streams input setup, -6.6 ps: the same path, ``vec_ready`` into ``u_assign.u_vector_out.filled[4]``.
  Release 1.2's ECO took over the flow's BUFx12f port buffer with a BUFx12f pin cell at the pin;
  release 2.0 has the plan's BUFx4f at the pin, which drives the wire to the vector output's
  registers alone. The path keeps 38.0 ps.
- Scan input hold, -16.6 ps: release 1.2's ECO put each ``scan_in`` pin cell in series ahead of a
  path whose hold buffers release 1.0.1's flow had already set, so the cell's delay came on top of
  the margin. In release 2.0 the flow's hold repair sees the pin cell from the start and stops at
  its margin of 10 ps (``HOLD_SLACK_MARGIN``). The worst path, ``scan_in[5]`` into
  ``u_xform.u_normalizer.mag_im[17]`` about 80 um from the pin, keeps 7.1 ps extracted, as much as
  the block's worst hold.
- TAP input hold, -32.2 ps: ``tdi`` into ``u_tap.dr_shift[31]``. That register stood 135 um from
  the pin in release 1.0.1's layout, which release 1.2 kept, and stands 44 um from it now, so the
  wire delay that held the path is shorter. It keeps 30.8 ps.

The register-port cone (``reg_addr`` into ``reg_rdata``) is +49.9 ps at placement and +48.8 ps on
the extracted wires (release 1.2: -4.6 ps at placement before the ECO's repair, +23.0 ps
extracted). PEAK_MIN's decode is now placed by global placement beside the register port, where
release 1.1's ECO had put it one stage behind the pin cells. ``reg_addr`` into FLOOR reads +93.9 and
+89.0 ps (release 1.2: +56.6 and +55.1 ps). With every output at 50 fF at placement, the register
port's outputs keep +134.5 ps setup and +77.3 ps hold (release 1.2: +106.3 and +66.4 ps).

Power
-----

The workload's power by group and by unit (``make power-by-unit`` on the sign-off's own activity,
parasitics and SRAM views from the development sign-off's power check, TT corner; the units add up
to the sign-off's 120.82 mW)::

    group             internal  switching  leakage    total
    clock tree           2.371      5.064    0.003    7.437
    registers           19.266      1.685    0.008   20.958
    combinational        3.957      6.421    0.021   10.399
    macros (Liberty)    40.037      0.186    1.805   42.027
    SRAM estimates       0.000      0.000    0.000   40.000
    total               65.630     13.356    1.836  120.821

Each of the 14 SRAM units (four transpose, four spectrum, four tile macros, best error, candidate)
takes 4.8 to 6.6 mW, of which 3.0 mW (2.5 for best error) is the sign-off's estimate in
``[power.macro_mw]``. Outside the SRAM estimates the three largest consumers are:

1. ``u_xform``, 27.24 mW (registers 13.61, clock tree 3.81, combinational 9.82). Its 8,072 flops
   are clocked almost every cycle: the FFT engine's 4,422 flops sit behind a clock gate whose
   enable is high 97.5% of the workload (8.48 mW), the first stage's line buffers alone are 2,496
   flops and 4.37 mW, the normalizer takes 2.23 mW and the peak picker's 512 write-data flops
   1.68 mW with hardly a data toggle. The combinational part is the FFT's arithmetic.
2. ``u_assign``, 2.57 mW. 1,132 of its 4,603 flops are clocked every cycle with almost no data
   toggles (the row stages, token and store), the other 3,471 sit behind 29 clock gates that are
   open about 7% of the cycles. Its clock buffers take 0.82 mW.
3. ``u_besterr``, 1.02 mW without its SRAM: 527 flops clocked every cycle, 512 of them the macro's
   write and read data with about 0.001 toggles a cycle, so clock-pin power (0.68 mW) and its clock
   buffers (0.34 mW).

The layout tool leaves about 49,000 synthesized gates, and every buffer, clock and hold cell that it
adds, without hierarchy. The script shares each of them among the units whose named pins its fan-out
reaches (55,293 cells by their loads, 207 port buffers by their drivers). That split is an
approximation that no hierarchical netlist has checked: half of ``u_xform``'s figure (13.6 mW) is
such cells. The SRAM figures are estimates, since the SRAM views are abstracts with typical timing
only. Release 1.2's split on its own layout, by the same method, was 27.4, 2.7 and 1.0 mW.

Figures
-------

Before and after, from the sign-off of each release run (release 1.2: run 11, commit 6a25144;
release 2.0: run 12):

=========================================  ========================  ========================
Figure                                     Release 1.2               Release 2.0
=========================================  ========================  ========================
Setup, SS, func, mbist, capture, tap       +27.4 ps                  +34.8 ps
Setup, SS, shift                           +713.8 ps                 +706.4 ps
Setup, FF, func, mbist, capture, tap       +230.5 ps                 +233.6 ps
Hold, FF, every mode                       +7.6 ps                   +7.2 ps
Hold, SS, every mode                       +27.4 ps                  +23.0 ps
Register port's cone, extracted            +23.0 ps                  +48.8 ps
IR drop, VDD and VSS                       2.07%, 1.91%              2.05%, 1.96%
Power at the workload                      121.05 mW                 120.82 mW
Clock mean, skew, port skew (SS)           315.7, 19.6, 7.2 ps       316.3, 26.4, 12.8 ps
Own clock check: skew, insertion           27.9, 347.5 ps            32.5, 354.4 ps
Placed cells, taps and fill aside          73,077                    73,112
Cell area                                  11,937.7 um2              11,969.0 um2
Routed utilization                         52.81%                    52.86%
Wire length                                672,048 um                693,014 um
Hold buffers                               822 (812 of the flow,     798
                                           10 of the first ECO)
Timed endpoints                            179,405                   179,405
Boundary rule                              325 of 325 ports          325 of 325 ports
Scan chains                                1,062 to 1,079 cells      1,064 to 1,065 cells
Layout time, RTL to final DEF              about 8 minutes (three    2 min 25 s
                                           layouts)
make signoff, whole run                    6,657 s                   3,916 s
Release bars alone                         2,619 s                   1,341 s
=========================================  ========================  ========================

The wire is 3% longer: the new layout routes the boundary cells' wires from the start and the
vector outputs' strip under its pins, where release 1.2's ECO had reused the flow's buffers.

The bench's twelve vector checksums in the release run equal release 1.2's, every one: workload
``0bc30ea1``, frame ``99445c44``, pans ``018923f8``, shift ``88e02d7d``, reset_core ``597ebc10``,
reset_tap ``140c8f6d``, bist ``6c2401a7``, both stalls ``c141cb1c``, regs ``c0b29506``, peak_min
``ada46388`` over 24,576 words, peak_min_resets ``c88345b1``. Mutants 29 of 30 caught (one more
proved equivalent), 20 of 20 in control; coverage 97.7% of lines and 95.2% of branches.

Hand-off
--------

In the release run ``make handoff`` built every view from the new layout and passed every check
(1,799 s beside the own checks): the netlist (73,126 instances, the final netlist's 216,136 less
143,010 tap, fill and decap cells), the abstract (329 pins, 2,445,145 shapes on M1 to M9, 0
problems; its two bad inputs fail), the timing models of func, mbist, capture, shift and tap at SS
and FF (324 of 324 ports timed flat and in the model in every mode and corner; worst differences
from flat timing 0.645, 0.787 and 0.757 ps at SS and 0.373, 0.431 and 0.663 ps at FF, at 4, 12 and
35 fF; the six bad models fail), the standalone SDCs of the five modes (327 of 327 ports within
0.5 ps of the original constraints, setup and hold equal to the sign-off's), the pin order (212
south and 115 west ports), the scan-chain definition that the scan simulation ran on, and the TAP
map.

Against release 1.2, in the same run: the pin table (331 lines) and the abstract's 329 PIN sections
are release 1.2's byte for byte (``make compare-release-1.2-views``, release 1.2's two views built in
its worktree from its commit), and a moved abstract rectangle, a moved pin-table row and a missing
abstract each fail. The TAP map equals the one that release 1.2's commit builds. The scan-chain
definition is new: 16 chains of 1,064 to 1,065 cells with 39 lockups, in a new order, so the chip's
scan patterns must be generated again.

The late models of release 1.2 and release 2.0 at SS, each interface's worst pin (``make
compare-models`` with release 1.2's models built from its commit in a worktree, whose SS figures
equal release 1.2's record in all twelve rows, and the release run's hand-off folder; the FF rows
are in the same report):

=========  ====================================  =====================  =====================
Interface  Quantity                              Release 1.2            Release 2.0
=========  ====================================  =====================  =====================
streams    input capacitance                     2.39 fF (vec_ready)    1.15 fF (vec_ready)
streams    clock to output at 4 / 50 fF          659.9 / 704.5 ps       631.2 / 664.9 ps
streams    output transition at 4 / 50 fF        20.2 / 117.3 ps        18.7 / 116.7 ps
register   input capacitance                     1.51 fF (reg_req)      1.09 fF (reg_wdata[31])
register   clock to output at 4 / 50 fF          537.4 / 572.6 ps       508.2 / 550.9 ps
register   output transition at 4 / 50 fF        16.2 / 116.0 ps        17.0 / 111.7 ps
scan       input capacitance                     0.79 fF (scan_in[9])   1.09 fF (scan_in[7])
scan       clock to output at 4 / 50 fF          641.4 / 676.4 ps       670.1 / 712.8 ps
scan       output transition at 4 / 50 fF        21.8 / 117.5 ps        16.8 / 111.6 ps
TAP        input capacitance                     0.98 fF (tdi)          1.08 fF (tms)
TAP        clock to output at 4 / 50 fF          233.7 / 277.1 ps       225.7 / 268.1 ps
TAP        output transition at 4 / 50 fF        15.3 / 114.8 ps        14.2 / 111.1 ps
=========  ====================================  =====================  =====================

Every input now sees one BUFx4f, 1.09 to 1.15 fF, where release 1.2's ECO had kept or taken over
larger cells on some ports. The streams and register outputs leave 21 to 40 ps earlier, because
their last registers stand nearer their pin cells. Scan outputs leave 29 to 36 ps later
(``scan_out[8]``). The stitching orders a chain by where its cells stand and does not end it near
its ``scan_out`` pin: chain 8 ends at ``u_besterr.rdata[151]``, at (255.4, 153.9) um, and its pin
cell stands on the west edge at y = 23.4 um, so the flop drives a buffered wire across most of the
die. Release 1.2's chains ended in the same way (``scan_out[10]``, 641.4 ps), and the shift budget
(40% of the 10 ns scan period) leaves far more than that. With the new wires, an output interface keeps its budget at SS up to 171 fF
(streams), 239 fF (register port) and beyond 400 fF (scan, TAP), and the pin cells reach their
320 ps transition at 140 to 142 fF (``make output-load-reach`` on the development build, the same
DEF; release 1.2: 112, 212 fF and 135 to 143 fF).

DRC windows
-----------

On the layout of release 2.0 the drc check ran with the new seeds 13 to 19, each with its own
output folder, on a copy of the development build's final views (final DEF ``49ac3ad1...``, which
the release run reproduced), three or two threads each beside other work::

    signoff run signoff/mikkeli_me_rev2.toml -D build=COPY --only drc --seed N -j 3 --out DIR

============ ========== ================================================= ======
draw         windows    markers                                           judged
============ ========== ================================================= ======
default      126        95,888 in 16 rules that stock blocks break too    0
seed 13      126        96,812 in 16 such rules                           0
seed 14      126        96,438 in 15 such rules                           0
seed 15      126        94,847 in 16 such rules                           0
seed 16      126        96,142 in 16 such rules                           0
seed 17      126        96,354 in 15 such rules                           0
seed 18      126        95,586 in 16 such rules                           0
seed 19      126        96,618 in 15 such rules                           0
============ ========== ================================================= ======

Every draw passed (``PASS drc 3 of 3 items passed``), in 1,437 to 2,233 s each. The default draw is
the development sign-off's; the release run's ``make signoff`` and release bars drew the same
windows and passed. ``scripts/drc_windows.py`` over the eight draws (160 s on four processes)
counts 348 different windows drawn and passed on the new layout, 55.2% of the 630, and 282
unchecked. The new layout shares no window with the earlier ones, and their draws' folders were
not kept, so nothing is carried. The draws added 74, 38, 36, 28, 15, 17 and 14 new windows in
turn. Map of release 2.0's windows, north row first (D drawn and passed, . unchecked)::

  20  DD.....D.DDD.D.......D.D....D.
  19  ......D..DDD.DD......D.D..D...
  18  ...D...D.DDD..D...D..DD...D...
  17  ...D...D.DDD.D...D.D.DDD....D.
  16  ..D....DD.DDD.D....DDDDD...DD.
  15  ..D...D..DDD.D....D..DDDDDDDD.
  14  ..D..D....DD.........DDDDDDDD.
  13  ..D...D......DD......DDDDDDD..
  12  ..DDDD.D..D..DDD.DDD..DDDDDDD.
  11  .DDDDDDDDD.DDDDDDDDDDDDDDDD...
  10  .DDDDDDD.DDDDD..DDDDDDDDDDD...
   9  DDDDDDDDDDD.DDDDDDDDDDDDDD....
   8  .DDDDDDDDDD.DDDD.DD.DDDDDDD...
   7  DDDDDDDDDD.D........DDDDDDD...
   6  DDDDDDDDDDD..D..D.DD.DDDDDDD.D
   5  D.DD.DDDDDD..D...DDDDDDDDDD...
   4  ..DDDDDDDDD.....DDDDDDDDDDD...
   3  ..DD.D..DD.....D.DDDDDDDD..DD.
   2  ......DDDD...D...D..DDDDD....D
   1  D.....D.DD...D.DDD.DDDDDD.....
   0  ....D.DDDD...D.DDD.DDDDDD..D.D

The draws favour the logic in the middle rows. The north band's macro columns and the east edge
stay thinly drawn, and 13 of the 30 windows of the south row, where the pin-cell strips lie, are
unchecked. Not run: the remaining 282 windows, and density rules, which the configuration does not
ask for.

Verdict lines
-------------

Both are from signoff 1.6d, in run 12:

- ``make signoff``: ``SIGNOFF PASS mikkeli_me_rev2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``
- ``--release``: ``SIGNOFF PASS mikkeli_me_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults`` (1,341 s, report release=true)

The release bars ran after ``make signoff`` had ended, with nothing else running, in a clone
whose folder had the lock beside it, so the lock check compared the project's copies and passed.
The frozen items in both: ports, pins, pin order and outline, 0 changes each.

What failed or went unchecked
-----------------------------

- The pin cells are dont-touch as cells as well as nets, so no repair resizes them, where the plan
  allows resizing in place. None needed it (transitions of 111 to 117 ps at 50 fF against 150 ps).
- The frozen check cannot read the reduced DEF, so each ``make signoff`` rebuilds release 1.2 from
  its commit for the start; ``make check-reduced-start`` still compares the reduced DEF.
- DRC: 282 of the 630 windows stay unchecked on the new layout.
- The power split by unit is an approximation for the cells without hierarchy, not checked against
  a hierarchical netlist, and the SRAM figures are estimates.
- Release 1.2's timing models for the comparison were built from its commit in a worktree outside
  the release run (40 minutes at four jobs); their SS figures equal release 1.2's record.
  ``make compare-models-selftest`` assumes release 1.1's worst pins and fails with release 1.2's
  folder as the old one; it was not changed.
- ``make rev2-timing`` and ``make output-load-reach`` ran on the development build, whose final DEF
  the release run reproduced, not inside the release run.
- The development build's final views were rebuilt once at two threads by a stray call while its
  sign-off ran; the final DEF came out byte for byte the same, and the sign-off of those views
  passed every check but ``record``. The seeded DRC draws read a copy taken after that rebuild.
- The FFT engine's busy term (``running || input_valid || first_busy || second_busy`` stuck at 0)
  survives the top-level bench in the default draw, as in earlier releases. The engine's unit bench
  catches it (test plan).
