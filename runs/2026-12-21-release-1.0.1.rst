Release 1.0.1
=============

Release 1.0.1 is commit ``735e671``. It hands the chip the layout of release 1.0 with new timing
models and a checked abstract. The release run was one ``make signoff`` on a fresh clone of it with
an empty build folder, eight threads and an empty home folder (sign-off run 7), followed by
``signoff run signoff/mikkeli_me.toml --release --out build/signoff-release`` on that layout.
Nothing else ran make in the clone. The make call took 1 hour 25 minutes (5,124 s): the layout 5,
the sign-off command 37, the own checks and simulations 4, and the hand-off 40. The release bars ran
after it, with the test command of continuous integration beside them in another clone.

The layout is that of release 1.0. Beside the release run, a fresh clone of the release 1.0 commit
``bf2c15d`` with an empty build folder ran ``make final THREADS=8``, which builds its layout from
synthesis on. The two final DEF files have the same SHA-256 checksum::

    fb969ff826a7fdefbf1361a3248fd0ac9b2008fd38c3964f8a79acc607d2fb82  release 1.0, mikkeli_me.def
    fb969ff826a7fdefbf1361a3248fd0ac9b2008fd38c3964f8a79acc607d2fb82  release 1.0.1, mikkeli_me.def

It is also the checksum that the release 1.0 run's own final DEF had. The final netlists
(``57b9ce2b...``) and the scan-chain reports are the same files byte for byte, and the two GDS files
have the same 11,590,540 records, which differ only in the dates of the library and structure
headers.

Timing models
-------------

Release 1.0 shifted the tables of OpenROAD's ``write_timing_model`` onto the flat arrivals at the
4 fF port load. The generator folds each output's net inside the block into a pin capacitance of up
to 34 fF, so the tables' slope over load was that of a driver without its wire, and their setup and
hold were single values at an ideal transition. Flat timing shows how far off that is. The output
``scan_out[15]`` runs about 240 um from a BUFx3 to its pin, and its arrival grows by 3.2 ps per fF
of load where the old table grew by 1.7. The clock pin's transition moves setup, hold and
clock-to-output by about 0.15 ps per ps (23 ps at 150 ps), and the data pin's transition moves setup
by 22 ps over 5 to 150 ps.

The models are now made from flat timing alone. ``flow/model_timing.tcl`` times the routed block
with its extracted wires in one session for each mode, corner and output load (five loads, 50
sessions), reads the slack at every port under zero port delays and turns it into the arc. The
session at 3 fF also sweeps the clock transition with the data transition at 20 ps, and the data
transition with the clock at 20 ps. ``flow/model_liberty.py`` writes the tables, adding the change
along each axis to the value at the base point, and stops if an input arc differs between the
sessions of two loads. The views are written without a driving cell, and the output pins carry no
capacitance, so the table's load is the chip's. Every mode has its own pair of models.

``check-timing-model`` now compares every arc of every model with flat timing at 4, 12 and 35 fF on
all outputs and at 10 and 75 ps on all inputs, clocks included, in separate flat sessions. None of
these points is an index point of the tables, and the check fails if one is. The tolerance stays
at 2 ps, either way. Two bad inputs were added, both seen to fail: every clock-to-output table made
a quarter too shallow over load (up to 32.3 ps off at 35 fF) and one setup table made flat over the
data transition (13.6 ps off at 75 ps). The three older ones fail as before.

Worst difference between model and flat timing over all arcs and both transitions, in ps. The
release 1.0.1 columns are the check's report lines in the release run's hand-off, where every worst
difference lies on the optimistic side and within the tolerance. The release 1.0 columns come from
a development run of this check, on the same layout, with the release 1.0 models from that
release's run put in place of the new ones. Release 1.0 had no models for capture and tap, and its
func model served mbist.

========== ====== ======= ======= ====== ======= =======
           release 1.0             release 1.0.1
---------- ---------------------- ----------------------
case       4 fF   12 fF   35 fF   4 fF   12 fF   35 fF
========== ====== ======= ======= ====== ======= =======
func SS    18.85  29.41   69.34   0.86   0.95    1.26
func FF    18.75  24.98   72.06   0.52   0.51    1.05
mbist SS   18.85  29.41   69.34   0.86   0.95    1.26
mbist FF   18.75  24.98   72.06   0.52   0.51    1.05
capture SS no model               0.86   0.95    1.26
capture FF no model               0.52   0.51    1.05
shift SS   18.85  29.30   68.77   0.86   0.95    1.26
shift FF   18.70  24.73   71.25   0.43   0.51    1.05
tap SS     no model               0.86   0.95    1.26
tap FF     no model               0.52   0.51    1.05
========== ====== ======= ======= ====== ======= =======

Every release 1.0 difference of more than 2 ps was optimistic. At 4 fF its clock-to-output tables
were exact at an ideal transition, so its 4 fF column comes from the 75 ps transition, where its
single setup and hold values and its clock-to-output tables without a clock transition read up to
19 ps better than flat timing.

Abstract
--------

``check-abstract`` compares the abstract with the final DEF: the outline, each signal pin's
direction, use, layer and rectangle, the VDD and VSS ports on M8 and M9 against the DEF's straps and
the integration notes, and every wire, via and pin shape of the DEF on M1 to M9 against the
obstructions. On the release 1.0 abstract it failed on 264 shapes on M4 and M5 (72 and 192): the
wire that leaves each edge pin towards the core ran through the cut-out of one spacing around the
pin, where nothing obstructed it. ``flow/abstract.tcl`` now keeps the obstruction up to the pin on
the side facing the core. Its two bad inputs, a pin moved by 0.144 um and the largest M4 obstruction
removed, both fail.

Release run
-----------

The sign-off command of ``make signoff`` (``--out build/signoff-full``) passed every check, with the
record of sign-off run 5 judged and matched::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 69 s
    PASS  placement    4 of 4 items passed, 92 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  bench        14 of 14 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  crossings    12 of 12 items passed, 389 s
    PASS  electrical   31 of 31 items passed, 897 s
    PASS  parasitics   3 of 3 items passed, 898 s
    PASS  corners      20 of 20 items passed, 929 s
    PASS  slack        105 of 105 items passed, 931 s
    PASS  lvs          7 of 7 items passed, 933 s
    PASS  macros       15 of 15 items passed, 984 s
    PASS  equiv        6 of 6 items passed, 1426 s
    PASS  power        4 of 4 items passed, 1546 s
    PASS  gatesim      20 of 20 items passed, 1605 s
    PASS  exceptions   3 of 3 items passed, 1972 s
    PASS  clocks       40 of 40 items passed, 1977 s
    PASS  constrained  40 of 40 items passed, 1977 s
    PASS  sdc          48 of 48 items passed, 1980 s
    PASS  routing      6 of 6 items passed, 2052 s
    PASS  rtl          7 of 7 items passed, 2113 s
    PASS  mutants      2 of 2 items passed, 2148 s
    PASS  drc          3 of 3 items passed, 2163 s
    PASS  ir           2 of 2 items passed, 2190 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mikkeli_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Then ``signoff run signoff/mikkeli_me.toml --release --out build/signoff-release`` judged the same
layout with the release bars (2,519 s), and passed with nothing open or not run::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 95 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  structure    7 of 7 items passed, 123 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  bench        14 of 14 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 354 s
    PASS  crossings    12 of 12 items passed, 432 s
    PASS  lvs          7 of 7 items passed, 956 s
    PASS  macros       15 of 15 items passed, 1033 s
    PASS  parasitics   3 of 3 items passed, 1061 s
    PASS  electrical   31 of 31 items passed, 1062 s
    PASS  corners      20 of 20 items passed, 1086 s
    PASS  slack        105 of 105 items passed, 1087 s
    PASS  gatesim      20 of 20 items passed, 1485 s
    PASS  equiv        6 of 6 items passed, 1541 s
    PASS  power        4 of 4 items passed, 1775 s
    PASS  routing      6 of 6 items passed, 1986 s
    PASS  exceptions   3 of 3 items passed, 2085 s
    PASS  constrained  40 of 40 items passed, 2090 s
    PASS  clocks       40 of 40 items passed, 2092 s
    PASS  sdc          48 of 48 items passed, 2094 s
    PASS  ir           2 of 2 items passed, 2142 s
    PASS  mutants      2 of 2 items passed, 2252 s
    PASS  drc          3 of 3 items passed, 2299 s
    PASS  rtl          7 of 7 items passed, 2500 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mikkeli_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs used the sign-off command at version 1.6d. The mutant check caught 29 of 30 in the default
draw, with one more proved equivalent, and 19 of 20 in the control draw; the two survivors are the
FFT engine's busy term, which the engine's unit bench catches (test plan), and the lane pipeline
enable row of ``tb/pending``. The README and the release 1.0 record had given the control draw as
20 of 20, and both now give 19 of 20: the commit that last changed the bench recorded 19 of 20, and
no RTL, bench or sign-off setting has changed since.

The own checks and the hand-off, from the table that ``make signoff`` printed::

    check                  result             time  summary
    signoff                SIGNOFF PASS      2208s  exit status 0, report build/signoff-full
    cell-count             PASS                 1s  cell_count: 66894 logic cells, ceiling 104000
    slvt-share             PASS                 1s  slvt_share: 0.00% SLVT, at most 25%
    routed-area            PASS                13s  routed_utilization: 52.72% routed against 53% (52.5 to under 53.5)
    clock-tree-skew        PASS               121s  clock_skew: 27.9 ps across the registers, at most 60 ps
    clock-tree-insertion   PASS                  -  clock_insertion: 347.3 ps at the latest register, at most 560 ps
    floorplan-final        PASS                33s  floorplan_final: 10 rows passed, utilization left to check-routed-area
    mbist-sim              PASS                23s  16 of 16 runs passed
    reset-sim              PASS                 2s  RESET RESULT reset_cycles=6 checked_cycles=1877 scan_out=unchecked errors=0 result=PASS
    scan-sim               PASS                10s  SCAN RESULT chains=16 shifts=20223 errors=0 result=PASS
    handoff                PASS              2411s  handoff: views in build/handoff, their checks passed

The model check's verdict lines in the hand-off, one for each model pair::

    PASS timing_model capture_ff: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 0.521 (optimistic up to 0.521), 12 fF 0.512 (optimistic up to 0.512), 35 fF 1.048 (optimistic up to 1.048); 0 problems
    PASS timing_model capture_ss: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 0.857 (optimistic up to 0.857), 12 fF 0.952 (optimistic up to 0.952), 35 fF 1.257 (optimistic up to 1.257); 0 problems
    PASS timing_model func_ff: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 0.521 (optimistic up to 0.521), 12 fF 0.512 (optimistic up to 0.512), 35 fF 1.048 (optimistic up to 1.048); 0 problems
    PASS timing_model func_ss: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 0.857 (optimistic up to 0.857), 12 fF 0.952 (optimistic up to 0.952), 35 fF 1.257 (optimistic up to 1.257); 0 problems
    PASS timing_model mbist_ff: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 0.521 (optimistic up to 0.521), 12 fF 0.512 (optimistic up to 0.512), 35 fF 1.048 (optimistic up to 1.048); 0 problems
    PASS timing_model mbist_ss: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 0.857 (optimistic up to 0.857), 12 fF 0.952 (optimistic up to 0.952), 35 fF 1.257 (optimistic up to 1.257); 0 problems
    PASS timing_model shift_ff: 7392 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 0.426 (optimistic up to 0.426), 12 fF 0.511 (optimistic up to 0.511), 35 fF 1.049 (optimistic up to 1.049); 0 problems
    PASS timing_model shift_ss: 7392 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 0.858 (optimistic up to 0.858), 12 fF 0.953 (optimistic up to 0.953), 35 fF 1.255 (optimistic up to 1.255); 0 problems
    PASS timing_model tap_ff: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 0.521 (optimistic up to 0.521), 12 fF 0.512 (optimistic up to 0.512), 35 fF 1.048 (optimistic up to 1.048); 0 problems
    PASS timing_model tap_ss: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 0.857 (optimistic up to 0.857), 12 fF 0.952 (optimistic up to 0.952), 35 fF 1.257 (optimistic up to 1.257); 0 problems

The abstract check and the bad inputs of both checks, each seen to fail in the same hand-off::

    timing_model/selftest/early_output_shifted.rpt:FAIL timing_model early_output_shifted: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 15.526 (optimistic up to 0.857), 12 fF 15.557 (optimistic up to 0.952), 35 fF 15.507 (optimistic up to 1.257); 6 problems
    timing_model/selftest/hold_removed.rpt:FAIL timing_model hold_removed: 7764 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 0.857 (optimistic up to 0.857), 12 fF 0.952 (optimistic up to 0.952), 35 fF 1.257 (optimistic up to 1.257); 12 problems
    timing_model/selftest/setup_shifted.rpt:FAIL timing_model setup_shifted: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 10.485 (optimistic up to 0.857), 12 fF 10.485 (optimistic up to 0.952), 35 fF 10.485 (optimistic up to 1.257); 6 problems
    timing_model/selftest/slope_shallow.rpt:FAIL timing_model slope_shallow: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 3.493 (optimistic up to 3.493), 12 fF 10.906 (optimistic up to 10.906), 35 fF 32.302 (optimistic up to 32.302); 1359 problems
    timing_model/selftest/transition_flat.rpt:FAIL timing_model transition_flat: 7776 arcs at 6 points, tolerance 2.0 ps, worst difference by load 4 fF 13.621 (optimistic up to 13.621), 12 fF 13.621 (optimistic up to 13.621), 35 fF 13.621 (optimistic up to 13.621); 3 problems
    abstract/selftest/obstruction_missing.rpt:FAIL abstract: 329 pins, 2406694 shapes on M1 to M9 in 23 s, 11 problems
    abstract/selftest/pin_moved.rpt:FAIL abstract: 329 pins, 2406694 shapes on M1 to M9 in 19 s, 5 problems
    abstract/abstract.rpt:PASS abstract: 329 pins, 2406694 shapes on M1 to M9 in 20 s, 0 problems

Open
----

- The SRAM views are typical only, so the SRAM paths in the models, like those of the sign-off, are
  estimates.
- Both SPEF files carry the same wires, because the kit's extraction rules hold one corner.
- The metal inside the standard cells and the SRAMs is not in the DEF, so the abstract check does
  not see it.
- A table entry off the two swept lines is the sum of two measured changes. The check at 10 and
  75 ps with 4, 12 and 35 fF tests that sum at six points a case, but not at every point of the
  tables.
- The models carry no derates. Under the sign-off's derates, flat timing at 4 fF and 10 ps reads up
  to 32.2 ps (SS) and 18.4 ps (FF) worse than the models, as each check report lists; the chip's own
  derates stand for them (integration notes, Timing the block).
- An output driven over a long wire by a small buffer, such as ``scan_out[15]``, has a large
  transition at the chip's load (642 ps at 50 fF at SS). The models give it, and the layout is that
  of release 1.0, unchanged.
- Not run: DRC on the windows that no draw took, 294 of 630 after the default draw and seeds 1 to 6
  on this layout (DRC draws record), and a hold-repair margin lower than 10 ps.
