Sign-off run 5, from a clean checkout
=====================================

This was the first ``make signoff`` from a clean checkout: a fresh clone of ``4b16081`` with an
empty build folder, eight threads, ``SIGNOFF_RECORD=1`` and an empty home folder. It rebuilt the
design from synthesis to GDS with the flow of the hold repair and clock latency record, ran the whole
sign-off on it and wrote ``runs/signoff.csv``. The make call took 59 minutes, 50 of them in the sign-off command.

The sign-off command passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  bench        14 of 14 items passed, 156 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  crossings    12 of 12 items passed, 856 s
    PASS  equiv        6 of 6 items passed, 978 s
    PASS  lvs          7 of 7 items passed, 1015 s
    PASS  parasitics   3 of 3 items passed, 1097 s
    PASS  electrical   31 of 31 items passed, 1097 s
    PASS  slack        105 of 105 items passed, 1115 s
    PASS  corners      20 of 20 items passed, 1115 s
    PASS  macros       15 of 15 items passed, 1946 s
    PASS  power        4 of 4 items passed, 1949 s
    PASS  gatesim      20 of 20 items passed, 2110 s
    PASS  rtl          7 of 7 items passed, 2551 s
    PASS  exceptions   3 of 3 items passed, 2684 s
    PASS  constrained  40 of 40 items passed, 2687 s
    PASS  clocks       40 of 40 items passed, 2688 s
    PASS  sdc          48 of 48 items passed, 2693 s
    PASS  routing      6 of 6 items passed, 2754 s
    PASS  ir           2 of 2 items passed, 2887 s
    PASS  mutants      2 of 2 items passed, 2911 s
    PASS  drc          3 of 3 items passed, 2957 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mikkeli_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both goals were judged: ``bench_block_cycles`` 24,913 (at most 26,000) and ``die_area_um2`` 60,354
(at most 60,355). With ``--record`` the record check writes the figures and compares nothing, so it
is judged in the next run against the file this run wrote.

The own checks that ran passed::

    cell-count             PASS       1s  cell_count: 66894 logic cells, ceiling 104000
    slvt-share             PASS       1s  slvt_share: 0.00% SLVT, at most 25%
    routed-area            PASS      13s  routed_utilization: 52.72% routed against 53% (52.5 to under 53.5)
    clock-tree-skew        PASS     112s  clock_skew: 27.9 ps across the registers, at most 60 ps
    clock-tree-insertion   PASS        -  clock_insertion: 347.3 ps at the latest register, at most 560 ps
    floorplan-final        PASS      47s  floorplan_final: 10 rows passed, utilization left to check-routed-area

The run then failed at the MBIST simulation step, and the reset and scan simulations did not run. The
cause was ours and outside the design: while the sign-off command ran, a second make call in the same
clone drew the routed picture with ``THREADS=4``. The thread count is part of the synthesis and layout
stamps, so that call rewrote them, and the simulation step, which runs make again with ``THREADS=8``,
found them changed and started the clock tree stage again over the finished layout, where it failed::

    mv: cannot stat '.../logs/asap7/mikkeli_me/base/4_1_cts.tmp.log': No such file or directory
    make[1]: *** [Makefile:97: .../results/asap7/mikkeli_me/base/4_cts.odb] Error 1

The final GDS, DEF and netlist were left as the layout wrote them. The release run is the next whole
run from a clean checkout, with nothing else run in its folder.

Figures
-------

The layout is bit for bit that of trial c3 in the hold repair and clock latency record (the same DEF
checksum), which ran at four threads.

======================================= ==================================================
figure                                  run 5
======================================= ==================================================
setup at SS, func mbist capture tap     +27.5 ps
setup at SS, shift                      +713.8 ps
hold at FF, every mode                  +7.4 ps (+24.2 ps at SS, +16.1 ps at TT)
static IR drop                          VDD 2.07%, VSS 1.91% (at most 2.4%)
power at the workload, TT               121.0 mW, of it 82.0 mW SRAM estimates and 7.8 mW clock
clock at the registers, SS              mean 315 ps, skew 19.5 ps, port skew 7.6 ps
clock slew, TT                          33.2 ps (at most 60)
standard cells, taps, macros (um2)      11,884.7, 258.3, 19,112.1
routed utilization                      52.72%
hold buffers                            812
DRC                                     0 router violations, 0 judged markers on 126 of 630 windows
======================================= ==================================================

Not run in this run: the MBIST, reset and scan simulations of the final netlist, and the hand-off
views, whose target came in later commits.
