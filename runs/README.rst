Runs
====

One row for each run that decided something, failed ones too, with its record. Slack is the worst
over all modes, setup at the slow corner and hold at the fast one: the flow's own estimate where the
run stopped before sign-off, the sign-off's extracted figure where it says "sign-off". Overflow is
global route's (edges over capacity with no free track). DRC counts the router's violations and the
sign-off's judged markers. Area is standard cells without fill, decap and taps. A dash means the run
did not reach that figure, "n/r" that it was not recorded.

======= ========= ===================== ====================== =========== ======== ========= ========== ======= ========== ============================
date    commit    run                   stage reached          setup WNS   TNS      hold      overflow   DRC     area um2   record
======= ========= ===================== ====================== =========== ======== ========= ========== ======= ========== ============================
12-20   7829b45   placement A           placement              -343 ps     -9,692   \-        \-         \-      n/r        first placement
12-20   7829b45   placement B           placement              -191 ps     -9,788   \-        \-         \-      n/r        first placement
12-20   7829b45   placement C           placement              -190 ps     -424     \-        \-         \-      n/r        first placement
12-20   ba30d33   placement D           placement              +22.5 ps    0        \-        \-         \-      12,146     first placement
12-20   ba30d33   tree trial, 8 lanes   clock tree             -13.4 ps    -26.3    +2.5 ps   \-         \-      n/r        flow clock tree trial
12-20   ba30d33   SRAM clocks A         clock tree             -175.6 ps   n/r      +2.3 ps   \-         \-      n/r        SRAM clocks and hold
12-20   ba30d33   SRAM clocks B         clock tree             -49.2 ps    n/r      +6.2 ps   \-         \-      n/r        SRAM clocks and hold
12-20   ba30d33   SRAM clocks C         clock tree             +3.2 ps     0        +5.7 ps   \-         \-      n/r        SRAM clocks and hold
12-20   bbd7b47   sign-off run 1        sign-off, FAIL         -229.9 ps   n/r      +8.0 ps   0          0, 0    11,976     routing and sign-off
12-20   bbd7b47   sign-off run 2        sign-off, FAIL         +18.2 ps    0        +8.9 ps   0          0, 0    n/r        routing and sign-off
12-20   bbd7b47   sign-off run 3        sign-off, OPEN         +32.1 ps    0        +8.7 ps   0          0, 0    12,144.6   routing and sign-off
12-20   bbd7b47   sign-off run 4        sign-off, PASS         +32.1 ps    0        +8.7 ps   0          0, 0    12,144.6   routing and sign-off
12-21   bbd7b47   e0 replay             global route           +21.7 ps    0        +9.1 ps   0          \-      n/r        hold repair, clock latency
12-21   bbd7b47   e1 repair stops       global route           +21.7 ps    0        +5.4 ps   0          \-      n/r        hold repair, clock latency
12-21   bbd7b47   e2 both stop          global route           +11.6 ps    0        +5.2 ps   0          \-      n/r        hold repair, clock latency
12-21   bbd7b47   c1 LVT tree           sign-off slack, FAIL   +28.2 ps    0        -1.3 ps   0          0, \-   11,866.3   hold repair, clock latency
12-21   bbd7b47   c2a BUFx24 root       clock tree             n/r         n/r      n/r       \-         \-      n/r        hold repair, clock latency
12-21   bbd7b47   c2b leaf slew 50      clock tree             n/r         n/r      n/r       \-         \-      n/r        hold repair, clock latency
12-21   bbd7b47   c3 hold margin 10     sign-off slack, PASS   +27.5 ps    0        +7.4 ps   0          0, \-   11,884.7   hold repair, clock latency
12-21   bbd7b47   c4a gates LVT x4      sign-off slack, FAIL   +23.2 ps    0        -0.8 ps   0          0, \-   11,952.0   hold repair, clock latency
12-21   4b16081   sign-off run 5        sign-off, PASS         +27.5 ps    0        +7.4 ps   0          0, 0    11,884.7   sign-off run 5 (simulations not run)
12-21   bf2c15d   sign-off run 6        sign-off, PASS         +27.5 ps    0        +7.4 ps   0          0, 0    11,884.7   release 1.0 (hand-off models miss at 12 fF)
12-21   bf2c15d   release bars          --release, PASS        +27.5 ps    0        +7.4 ps   0          0, 0    11,884.7   release 1.0, --release
12-21   bf2c15d   release 1.0 rebuild   final DEF              \-          \-       \-        n/r        \-      n/r        release 1.0.1 (same DEF)
12-21   735e671   sign-off run 7        sign-off, PASS         +27.5 ps    0        +7.4 ps   0          0, 0    11,884.7   release 1.0.1
12-21   735e671   release bars          --release, PASS        +27.5 ps    0        +7.4 ps   0          0, 0    11,884.7   release 1.0.1, --release
12-21   4b16081   DRC seeds 1-3         drc only, PASS         \-          \-       \-        \-         \-, 0   11,884.7   DRC over further windows
12-21   735e671   DRC seeds 1-6         drc only, PASS         \-          \-       \-        \-         \-, 0   11,884.7   DRC over further windows
12-21   096b1e9   ECO development       sign-off, FAIL         +25.8 ps    0        +7.4 ps   0          0, 0    11,918.2   release 1.1
12-21   faacdd5   sign-off run 8        sign-off, FAIL record  +26.4 ps    0        +7.1 ps   0          0, 0    11,918.2   release 1.1
12-21   b2d5364   sign-off run 9        sign-off, PASS         +26.4 ps    0        +7.1 ps   0          0, 0    11,918.2   release 1.1
12-21   b2d5364   release bars          --release, PASS        +26.4 ps    0        +7.1 ps   0          0, 0    11,918.2   release 1.1, --release
12-21   (dev)     boundary, in series   placement              -36.6 ps    n/r      n/r       \-         \-      n/r        release 1.2, cause 1
12-21   (dev)     boundary, takeover    placement              -16.2 ps    n/r      n/r       \-         \-      n/r        release 1.2, cause 2
12-21   ee03d3b   boundary ECO, first   sign-off slack only,   +26.2 ps    0        +7.6 ps   0          0, \-   n/r        release 1.2, cause 6
                                        FAIL frozen
12-21   2e33b8c   boundary ECO, dev     sign-off, PASS         +27.4 ps    0        +7.6 ps   0          0, 0    11,937.7   release 1.2, --record
                  sign-off
12-21   669b1b0   CI                    make ci, PASS          \-          \-       \-        \-         \-      \-         same final DEF as the dev build
12-21   485d80a   sign-off run 10       sign-off, PASS;        +27.4 ps    0        +7.6 ps   0          0, 0    11,937.7   release 1.2
                                        hand-off FAIL
12-21   485d80a   release bars          --release, killed      \-          \-       \-        \-         \-      11,937.7   release 1.2, out of memory
12-21   f2c4e03   release bars, again   --release, PASS        +27.4 ps    0        +7.6 ps   0          0, 0    11,937.7   release 1.2, --release
12-21   f2c4e03   hand-off again        make handoff, PASS     \-          \-       \-        \-         \-      11,937.7   release 1.2, after the fix
12-21   485d80a   DRC seeds 7 to 10     drc only, PASS         \-          \-       \-        \-         \-, 0   11,937.7   DRC over further windows
12-22   6a25144   sign-off run 11       sign-off, PASS;        +27.4 ps    0        +7.6 ps   0          0, 0    11,937.7   release 1.2
                                        no failed row
12-22   6a25144   release bars          --release, PASS        +27.4 ps    0        +7.6 ps   0          0, 0    11,937.7   release 1.2, --release
12-22   9d54e7b   hand-off SDC check    check-handoff-sdc,     \-          \-       \-        \-         \-      11,937.7   release 1.2, after the release
                  on run 11's views     PASS
12-22   (dev)     DRC seeds 11, 12      drc only, PASS         \-          \-       \-        \-         \-, 0   11,937.7   DRC over further windows
12-22   eec1287   first placement 2.0   placement              +28.1 ps    0        \-        \-         \-      n/r        release 2.0
12-22   3a5d4e5   2.0 development       sign-off, FAIL         +34.8 ps    0        +7.2 ps   0          0, 0    11,969.0   release 2.0, record missing
12-22   3a5d4e5   2.0 figures           --record, PARTIAL      +34.8 ps    0        +7.2 ps   \-         \-      11,969.0   release 2.0
12-22   (dev)     DRC seeds 13 to 19    drc only, PASS         \-          \-       \-        \-         \-, 0   11,969.0   release 2.0
12-22   0c81385   sign-off run 12       sign-off, PASS         +34.8 ps    0        +7.2 ps   0          0, 0    11,969.0   release 2.0
12-22   0c81385   release bars          --release, PASS        +34.8 ps    0        +7.2 ps   0          0, 0    11,969.0   release 2.0, --release
12-23   30c0dff   scan_en before        --only timing,         +34.8 ps    0        +7.2 ps   \-         \-      11,969.0   release 2.0.1, 0 paths
                                        PARTIAL                                                                        from scan_en
12-23   (dev)     scan_en after         --only timing,         +34.8 ps    0        +7.2 ps   \-         \-      11,969.0   release 2.0.1
                                        PARTIAL
12-23   (dev)     2.0.1 figures         --record, PARTIAL      +34.8 ps    0        +7.2 ps   \-         \-      11,969.0   release 2.0.1
12-23   1a57adc   CI                    make ci, PASS          \-          \-       \-        \-         \-      \-         release 2.0.1
12-23   1a57adc   sign-off run 13       sign-off, PASS         +34.8 ps    0        +7.2 ps   0          0, 0    11,969.0   release 2.0.1
12-23   1a57adc   release bars          --release, PASS        +34.8 ps    0        +7.2 ps   0          0, 0    11,969.0   release 2.0.1, --release
======= ========= ===================== ====================== =========== ======== ========= ========== ======= ========== ============================

The trials of 12-21 ran the flow of the commits that followed ``bbd7b47`` on its placement, which
those commits leave as it is. Sign-off run 5 is the first whole ``make signoff`` from a clean
checkout, run 6 the release 1.0 run and run 7 the release 1.0.1 run. The ECO development run is the
sign-off of the first ECO layout on a copy of the released build (frozen and equiv failed, see the
release 1.1 record), run 8 the first ``make signoff`` of release 1.1 from a fresh clone, and run 9
the release 1.1 run. The boundary ECO's trials ran on a copy of release 1.1's build; run 10 is the
first release 1.2 run, whose hand-off row failed, and run 11 the release 1.2 run. The release 1.0 rebuild ran
``make final`` alone on a fresh clone of that release, to compare its final DEF with run 7's. Run 12
is the release 2.0 run; its development sign-off and the seeded DRC draws ran on a build of the same
final DEF (``49ac3ad1...``). Run 13 is the release 2.0.1 run, on the same final DEF. The scan_en
runs before it are timing alone on the development build, with the constraints of ``30c0dff`` and
then those of ``1a57adc``, and show no path from ``scan_en`` before and 17,072 endpoints at each
corner after.
