Release 2.0.1: scan_en timed in shift mode
==========================================

Release 2.0.1 is commit ``1a57adc``. It is release 2.0's layout, signed off again with constraints
that time ``scan_en`` in shift mode, and with shift-mode hand-off views that give it arcs. The RTL,
the flow and the layout are release 2.0's. The release run (sign-off run 13, 12-23) was one ``make
signoff THREADS=8`` on a fresh clone of that commit with an empty build folder and an empty home
folder, and, once that call had ended, ``signoff run signoff/mikkeli_me_rev2.toml --release --out
build/signoff-release`` alone on the same layout.

``make signoff`` exited 0 after 5,838 s with no failed row, and the sign-off command gave
``SIGNOFF PASS mikkeli_me_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults``
(2,544 s). The lock check judged the project's copies this time and passed. Nothing else ran make
in the clone. The own checks' table::

    check                  result             time  summary
    signoff                SIGNOFF PASS      2544s  exit status 0, report build/signoff-full
    cell-count             PASS                 2s  cell_count: 67498 logic cells, ceiling 104000
    slvt-share             PASS                 1s  slvt_share: 0.00% SLVT, at most 25%
    routed-area            PASS                11s  routed_utilization: 52.86% routed against 53% (52.5 to under 53.5)
    clock-tree-skew        PASS               128s  clock_skew: 32.5 ps across the registers, at most 60 ps
    clock-tree-insertion   PASS                  -  clock_insertion: 354.4 ps at the latest register, at most 560 ps
    floorplan-final        PASS                51s  floorplan_final: 10 rows passed, utilization left to check-routed-area
    mbist-sim              PASS                35s  16 of 16 runs passed
    reset-sim              PASS                 2s  RESET RESULT reset_cycles=6 checked_cycles=1877 scan_out=unchecked peak_min=checked errors=0 result=PASS
    scan-sim               PASS                 0s  SCAN RESULT chains=16 shifts=20261 errors=0 result=PASS
    boundary               PASS                60s  boundary: 209 inputs and 116 outputs meet their boundary cells
    boundary-selftest      PASS               144s  boundary selftest: every fault reported at its port, no other port's verdict changed (far reg_addr[0], second_load reg_addr[1], netlist_only reg_addr[2], extra_load reg_ack, slow reg_rdata[0], inout vec_ready)
    reduced-start          PASS                 5s  reduced start: build/reduced/release_1.2_reduced.def equals signoff/release_1.2_reduced.def
    source                 PASS                 1s  source: 39 files of . equal to /var/cache/mikkeli_me/rel201/build/releases/1.2/build/eco1/tree
    scan-en-timing         PASS               430s  scan_en_timing: shift mode, paths from scan_en, SS setup +5509.0 ps on 17072, SS hold +79.1 ps on 17072, FF setup +5701.7 ps on 17072, FF hold +39.0 ps on 17072
    scan-en-selftest       PASS               166s  scan_en timing selftest: the held shift mode, a missing corner and a hold miss fail
    handoff                PASS              2555s  handoff: views in build/handoff, their checks passed
    release-1.2-views      PASS                40s  release_views abstract pins: 329 PIN sections of build/handoff/mikkeli_me.lef equal those of /var/cache/mikkeli_me/rel201/build/releases/1.2/build/handoff/mikkeli_me.lef (53425 bytes)
    release-views-selftest PASS                 3s  release views selftest: a moved abstract pin, a moved pin-table row and a missing abstract each failed on their view alone

The final DEF of the run is release 2.0's (SHA-256 ``49ac3ad1...``), 4 min 6 s from the start, and
release 1.2's rebuild for the frozen start was checked against ``04ca4828...``. The sign-off's
figures that the README gives for run 12 (setup and hold per mode, power, IR drop, wire length,
utilization, clock latency, skew and port skew) came out the same; ``timed_endpoints`` is 196,477,
the figure that the record run wrote, and the record check passed on all 18 recorded figures. The run took 1,922 s longer than run 12: the sign-off
command 870 s, the hand-off 756 s and the two new rows 596 s. It ran on a different machine of the
same kind, and the sign-off's and hand-off's extra time was not traced further.

The gap
-------

The statement of work gives the scan pins 40% of their period as input and output delay, and the
limits hold ``scan_*`` to 40% in shift mode. Every mode SDC sourced ``constraints/cases.tcl``, which
set ``set_case_analysis $scan_en_value [get_ports scan_en]`` unconditionally, with 1 in shift and 0
elsewhere. A port held constant starts no timed path, so the 4,000 ps input delay that
``constraints/ports.tcl`` declares on ``scan_en`` in shift timed nothing, at either corner, in any
mode. The sign-off's port-budget check read the declared delay and passed. The timing models had
no arc on ``scan_en`` in any mode, and the model check exempted it. The net drives the SE pin of all
17,033 scan flops and the test enable of all 39 clock gates. Only the layout flow's own SDC timed
it, at speed with the case analysis removed, which is not sign-off and writes no hand-off view.

Fix
---

Shift mode now leaves ``scan_en`` free (``set scan_en_value ""``; ``cases.tcl`` sets the case
analysis only where the mode gives a value). Shift therefore times the scan shift paths, every path
from ``scan_en`` against its 40% budget of the 10 ns period, and the functional paths at the shift
period. The other four modes hold ``scan_en`` at 0 as before. No other port is held by case
analysis in any mode. The layout flow's SDC does not source ``cases.tcl``, and the final DEF built
with the new constraint files is release 2.0's byte for byte (``49ac3ad1...``, development build and
release run), so no ECO or new layout was needed.

The model check exempts ``scan_en`` only in the modes that hold it, and its selftest now also takes
``scan_en``'s arcs out of the shift model and expects the check to name it. A new own check, ``make
check-scan-en-timing`` (``tests/scan_en.mk``), times the paths from ``scan_en`` in all five modes
at SS and FF, one session each, on the final netlist and the sign-off's parasitics, and fails
unless shift times every scan flop's and clock gate's SE from ``scan_en`` for setup and hold at
both corners with no negative slack. Its selftest fails on a copy of the constraints whose shift SDC
holds ``scan_en`` at 1, on a missing corner, and on a table with a hold miss. Both run in ``make
signoff`` after the sign-off command.

Paths from scan_en, before and after
------------------------------------

Development build (final DEF ``49ac3ad1...``), ``signoff run signoff/mikkeli_me_rev2.toml --only
timing``, once with the constraints of ``30c0dff`` and once with those of ``1a57adc``. Endpoints
with ``scan_en`` as start point, counted in the sign-off's own slack tables of each mode and corner
(``timing/MODE/CORNER/sta.tsv`` of the run's folder), worst slack in ps:

=========================  =================  =========================================
Mode and corner            Before             After
=========================  =================  =========================================
func, mbist, capture, tap  0 paths, SS and    0 paths, SS and FF (held at 0)
                           FF
shift SS                   0 paths            17,072 setup, +5,509.1; 17,072 hold, +79.3
shift FF                   0 paths            17,072 setup, +5,702.2; 17,072 hold, +39.6
=========================  =================  =========================================

The 17,072 endpoints are the 17,033 scan flops' SE pins and the 39 clock gates' SE pins. The
own check on the same parasitics splits them (after; before, every row was 0 of its total and the
check failed with "shift SS setup scan flop SE: 0 of 17033 timed from scan_en"):

======  ======  ===============================  =========================================
Corner  Check   Scan flop SE (17,033)            Clock gate SE (39)
======  ======  ===============================  =========================================
SS      setup   +5,521.4 ``u_cand.rdata[4]``     +5,509.0 ``u_xform.u_cand_gate``
SS      hold    +79.1                            +212.5 ``u_xform.u_lane2_gate``
FF      setup   +5,706.0                         +5,701.7 ``u_xform.u_engine.u_clock_gate``
FF      hold    +39.0 ``u_reset.u_sync.meta``    +121.6 ``u_xform.u_lane2_gate``
======  ======  ===============================  =========================================

The clock gates' test enables are timed by the ICG cell's own setup and hold arcs to its clock,
which is the gating check of an integrated gate. The own check reads the netlist where the sign-off
reads its database, and lies within 0.6 ps of the sign-off's tables.

Sign-off ``--only timing``, before and after: 8 of 8 checks passed both times. Worst setup
+34.8 ps (func, mbist, capture, tap) and hold +7.2 ps (FF, every mode) did not move, nor did shift
setup (+706.4 ps at SS). Shift mode's slack tables grew from 71,722 to 105,866 rows at each
corner, and the sign-off's ``timed_endpoints`` from 179,405 to 196,477 (9.5%, over the record
check's 2%), so ``runs/signoff.csv`` was renewed by ``signoff run ... --only timing --record`` on
the development build and committed with the change.

Hand-off
--------

``make handoff`` passed every check in the run. The shift models now time 325 of 325 ports (the
other modes 324 of 324, ``scan_en`` held), within 0.79 ps of flat timing at SS and 0.66 ps at FF.
The shift SDC of the hand-off carries no case analysis on ``scan_en``, and its check passed against
the original SDC and the sign-off. Nothing else in the hand-off changed in kind: the pin table and
the abstract's 329 PIN sections are release 1.2's byte for byte (``make compare-release-1.2-views``
in the run), and the scan-chain definition and TAP map come from the same layout as release 2.0's.

``scan_en``'s arcs in the shift models, at 20 ps on ``clk`` and on ``scan_en`` (ps, the larger of
rise and fall):

======  =====  =====
Corner  Setup  Hold
======  =====  =====
SS      107.0  173.9
FF      56.0   112.6
======  =====  =====

Verdict lines
-------------

- ``make signoff``: ``SIGNOFF PASS mikkeli_me_rev2: 30 passed; not applicable: antenna, rebuilt,
  levels, faults``
- ``--release``: ``SIGNOFF PASS mikkeli_me_rev2: 30 passed; not applicable: antenna, rebuilt,
  levels, faults`` (2,355 s, report release=true)

What failed or went unchecked
-----------------------------

- The scan_en check needs the sign-off's parasitics, so it runs in ``make signoff`` and not in CI.
  During development a first version read the slack property as seconds and printed slacks 10^12
  too large, and passed on them, since only their sign is judged. It still judges only the sign
  and the endpoint counts, and would not flag a slack beyond the period. The selftest's hold-miss
  table shows that a negative slack fails, and the figures above are from the corrected check,
  which lies within 0.6 ps of the sign-off's own tables.
- The sign-off's port-budget check still reads the declared delay, not a timed path; the new check
  is what shows that the shift budget on ``scan_en`` is timed.
- ``make compare-models`` against release 1.2 was not run again. It compares input capacitance and
  clock-to-output only, which ``scan_en``'s new arcs do not change.
- No new DRC draw: the layout is release 2.0's, whose eight draws checked 348 of the 630 windows
  (release 2.0 record); 282 stay unchecked.
- The open items of release 2.0 stand (README).

