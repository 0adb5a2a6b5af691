Release 1.0
===========

Release 1.0 is commit ``bf2c15d``. The release run was one ``make signoff`` on a fresh clone of it
with an empty build folder, eight threads and an empty home folder (sign-off run 6), followed by
``signoff run signoff/mikkeli_me.toml --release --out build/signoff-release`` on that layout. Nothing
else ran make in the clone. The make call took 1 hour 33 minutes: the layout about 7, the sign-off
command 58, the own checks and simulations 5, and the hand-off 26. The release bars ran beside the
hand-off.

The layout is bit for bit that of sign-off run 5, whose figures it repeats: the final DEF has the
same checksum, and the GDS differs only in the dates of its headers.

Sign-off
--------

The whole sign-off passed, with the record of run 5 judged and matched::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 86 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  grid         7 of 7 items passed, 226 s
    PASS  bench        14 of 14 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  lvs          7 of 7 items passed, 1100 s
    PASS  crossings    12 of 12 items passed, 1441 s
    PASS  equiv        6 of 6 items passed, 1775 s
    PASS  power        4 of 4 items passed, 2086 s
    PASS  macros       15 of 15 items passed, 2098 s
    PASS  parasitics   3 of 3 items passed, 2227 s
    PASS  electrical   31 of 31 items passed, 2227 s
    PASS  corners      20 of 20 items passed, 2254 s
    PASS  slack        105 of 105 items passed, 2255 s
    PASS  gatesim      20 of 20 items passed, 2361 s
    PASS  rtl          7 of 7 items passed, 2366 s
    PASS  ir           2 of 2 items passed, 2740 s
    PASS  routing      6 of 6 items passed, 3156 s
    PASS  drc          3 of 3 items passed, 3212 s
    PASS  mutants      2 of 2 items passed, 3219 s
    PASS  exceptions   3 of 3 items passed, 3449 s
    PASS  constrained  40 of 40 items passed, 3452 s
    PASS  clocks       40 of 40 items passed, 3453 s
    PASS  sdc          48 of 48 items passed, 3454 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mikkeli_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 78 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  bench        14 of 14 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 388 s
    PASS  crossings    12 of 12 items passed, 873 s
    PASS  lvs          7 of 7 items passed, 1025 s
    PASS  equiv        6 of 6 items passed, 1197 s
    PASS  parasitics   3 of 3 items passed, 1504 s
    PASS  electrical   31 of 31 items passed, 1504 s
    PASS  corners      20 of 20 items passed, 1525 s
    PASS  slack        105 of 105 items passed, 1528 s
    PASS  macros       15 of 15 items passed, 1630 s
    PASS  gatesim      20 of 20 items passed, 1649 s
    PASS  power        4 of 4 items passed, 1895 s
    PASS  rtl          7 of 7 items passed, 2364 s
    PASS  ir           2 of 2 items passed, 2438 s
    PASS  routing      6 of 6 items passed, 2737 s
    PASS  drc          3 of 3 items passed, 2837 s
    PASS  mutants      2 of 2 items passed, 2865 s
    PASS  exceptions   3 of 3 items passed, 2865 s
    PASS  constrained  40 of 40 items passed, 2868 s
    PASS  clocks       40 of 40 items passed, 2868 s
    PASS  sdc          48 of 48 items passed, 2870 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mikkeli_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

The table of ``make signoff``::

    check                  result             time  summary
    signoff                SIGNOFF PASS      3473s  exit status 0, report build/signoff-full
    cell-count             PASS                 2s  cell_count: 66894 logic cells, ceiling 104000
    slvt-share             PASS                 1s  slvt_share: 0.00% SLVT, at most 25%
    routed-area            PASS                12s  routed_utilization: 52.72% routed against 53% (52.5 to under 53.5)
    clock-tree-skew        PASS               115s  clock_skew: 27.9 ps across the registers, at most 60 ps
    clock-tree-insertion   PASS                  -  clock_insertion: 347.3 ps at the latest register, at most 560 ps
    floorplan-final        PASS                42s  floorplan_final: 10 rows passed, utilization left to check-routed-area
    mbist-sim              PASS                22s  16 of 16 runs passed
    reset-sim              PASS                 1s  RESET RESULT reset_cycles=6 checked_cycles=1877 scan_out=unchecked errors=0 result=PASS
    scan-sim               PASS                12s  SCAN RESULT chains=16 shifts=20223 errors=0 result=PASS
    handoff                FAIL              1530s  timing_model shift_ff: at the port load 1232 arcs, tolerance 2.0 ps, worst setup 0.004 (400), hold 0.0

The hand-off row fails on one check, the timing models at their second load. Every view was built,
and every other hand-off check passed::

    SCAN RESULT chains=16 shifts=20223 errors=0 result=PASS
    TAP_MAP RESULT rows=16 errors=0 result=PASS
    PASS table: 327 signal ports read from build/handoff/mikkeli_me_pins.csv
    PASS port_set: 327 ports against 327 in the pin order
    PASS south_order: 212 ports west to east on M5
    PASS west_order: 115 ports south to north on M4
    TAP_MAP RESULT rows=16 errors=0 result=PASS
    PASS netlist_ports: 23 port declarations, as in the final netlist
    PASS netlist_instances: 72679 instances, the final netlist's 216856 less 144177 tap, fill and decap cells
    FAIL timing_model func_ss: at the port load 1296 arcs, tolerance 2.0 ps, worst setup 0.008 (416), hold 0.002 (416), output_max 0.002 (232), output_min 0.001 (232); at the
    FAIL timing_model func_ff: at the port load 1296 arcs, tolerance 2.0 ps, worst setup 0.004 (416), hold 0.001 (416), output_max 0.002 (232), output_min 0.001 (232); at the
    FAIL timing_model shift_ss: at the port load 1232 arcs, tolerance 2.0 ps, worst setup 0.008 (400), hold 0.002 (400), output_max 0.002 (216), output_min 0.001 (216); at th
    FAIL timing_model shift_ff: at the port load 1232 arcs, tolerance 2.0 ps, worst setup 0.004 (400), hold 0.001 (400), output_max 0.002 (216), output_min 0.001 (216); at th
    PASS handoff_sdc: 5 modes match their original SDC and sign-off

The models' clock-to-output tables are calibrated at the 4 fF port load, where every arc is within
0.01 ps of flat timing, but they rise too little with load. At 12 fF the late models read up to
14.1 ps (SS) and 16.6 ps (FF) early, on about half the output arcs. The miss is listed in
``tb/pending``, and the integration notes tell the chip to time the outputs at the budgets' load or
flat until the models are mended.

Figures
-------

========================================= ==================================================
figure                                    release run
========================================= ==================================================
setup at SS, func mbist capture tap       +27.5 ps
setup at SS, shift                        +713.8 ps
hold at FF, every mode                    +7.4 ps
static IR drop                            VDD 2.07%, VSS 1.91% (at most 2.4%)
power at the workload, TT                 121.0 mW, of it 82.0 mW SRAM estimates, 7.8 mW clock
clock at the registers, SS                mean 315 ps, skew 19.5 ps, port skew 7.6 ps
block interval, workload                  24,913 cycles (at most 26,000)
die                                       290.68 x 207.63 um, 60,354 um2 (at most 60,355)
routed utilization                        52.72%
logic cells, synthesized                  66,894
coverage                                  97.6% of lines, 95.2% of branches
mutants, default draw                     29 of 30, 19 of 20 in control (corrected, see below)
DRC                                       0 router violations, 0 judged markers (four draws)
========================================= ==================================================

Not run or not met: the timing models' slope (above); a check of the abstract against the GDS; DRC
on the windows that no draw took (about 364 of 630, see the DRC record); SRAM timing, power and drop
beyond their typical-only views, which stay estimates.

Correction, made with the release 1.0.1 record: the table first gave the control draw as 20 of 20.
For this design the sign-off's mutant check gives 19 of 20 there: the commit that last changed the
bench recorded 19 of 20, no RTL, bench or sign-off setting changed from it to release 1.0, and the
release 1.0.1 run of the same design has 19 of 20. The survivor is the lane pipeline enable row of
``tb/pending``.
