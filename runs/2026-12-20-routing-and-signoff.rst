Routing, the outline and the first sign-off runs
================================================

These runs took the LANES=4 design from the clock tree to GDS and through the whole sign-off
(``signoff run signoff/mikkeli_me.toml --out build/signoff-full``), three times. The clock tree stage
is described in the record on SRAM clocks and hold.

Routing
-------

Signals route on M2 to M7 and clock trunks on M4 to M7. Global route repairs setup and hold on its
own estimates with both corners loaded, then the router runs with the flow's defaults, fill and
decap cells go into every free site, and the flow's KLayout script merges the GDS. The fakeram
macros have no layout, so they stay black boxes in the GDS. The routed design came out clean at the
first try::

    [INFO GRT-9010] 121 gcell edges exceed the adjusted capacity by 122 tracks; all have free tracks.
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 665096 um.

The kit has no antenna rules, so antenna repair has nothing to do. On eight threads the flow takes
about five minutes from synthesis to GDS, of which detailed routing is 15 seconds.

Sign-off run 1
--------------

The first whole run failed eight checks on one fault and one more on timing::

    ERROR structure  yosys exited with 1: final.v:287996: ERROR: Cannot add cell `\scan_lockup_0'
                     because a signal with the same name was already created
    FAIL  parasitics 39 of 79618 loaded nets have no or partial parasitics: scan_lockup_0, ...
    FAIL  slack      setup/capture/SS: -0.22987 ns, rst_n to u_assign.u_store.own_vx[3]$_DFFE_PP_/D;
                     1017 of 35651 endpoints miss

The scan stitching gave each lockup latch and its output net the same name, which the netlist reader
refuses. That stopped gatesim, equiv, rtl, structure, crossings, power and ir, and left the 39 nets
without parasitics. The nets are now ``scan_lockup_out_N``.

The timing miss was the reset bypass of the scan mode, which drove the core reset straight from
``rst_n`` to every register when ``test_mode`` was set (757 ps against the 565 ps bound). The flow
never saw it: the clock tree stage read its own SDC on top of the placement's, and reading an SDC
adds to the constraints in force, so the functional case analysis on ``scan_en`` and ``test_mode``
stayed. The stage now removes that case analysis first, and its repair then met the bound. The RTL has
since dropped the bypass (``2ac90e2``), so the later runs no longer have these paths.

Sign-off run 2
--------------

The second run, on RTL ``2ac90e2``, met timing in every mode at every corner and failed on two checks
of configuration::

    PASS  slack        105 of 105 items passed
    FAIL  structure    fail latch: 39 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
    FAIL  crossings    68 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.u_sync.meta
                       (clk), trst_n (asynchronous) to u_tap.tdo (tck), u_mbist.done (clk) to
                       u_tap.u_status_sync.meta[0] (tck) and 3 more
    PASS  ir           drop/VDD 1.5244 % (at most 2.4), 10.7 mV at u_tr0.rdata[41]$_DFF_P_ (94.743, 210.33)

The lockup latches are now listed under ``[[allow]]``. The crossings need entries that state each
scheme (a reset synchronizer, the TAP's asynchronous reset, two-flop synchronizers and fail flags
read after the synchronized done), which the design's owners write, so they stand as an open row in
the pending list. The sign-off reads one such list, and the bench's ``tb/pending`` was already there, so
the row went into it.

The run also measured the routed utilization at 50.4% (31,443 um2 of cells, taps and macros in a
62,435 um2 core), short of the 53% that the outline is sized for. We set the outline from it: 761
rows and 5,343 sites give a core of 288.52 x 205.47 um and a die of 290.68 x 207.63 um, still
1.4:1. The rebuilt design routed clean again at 53.2%.

Sign-off run 3
--------------

The third run, on the new outline with the lockup latches listed, left only the crossings open::

    PASS  structure    7 of 7 items passed
            note: latches that are listed: 39
    OPEN  crossings    4 of 8 items passed
    PASS  slack        105 of 105 items passed
    PASS  drc          3 of 3 items passed
            note: 95893 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF OPEN mikkeli_me (not signed off): 27 passed; open: crossings

The worst setup path is now ``reg_addr[7]`` into ``u_regs.floor[11]`` (+32.1 ps at the slow corner), and
the worst hold path a scan shift from ``u_assign.g_lane[1].u_lane.g_column.a4[0]`` into the next
cell's SI (+8.7 ps at the fast corner). The bump sources in the configuration were still those of the
old outline, on the same straps but up to 4 um off the new bump centres, so power and IR drop were
run again with the sources written from the new floorplan
(``signoff run signoff/mikkeli_me.toml --only power,ir --record``)::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 120 points
    drop/VDD 1.9427 % (at most 2.4), 13.6 mV at hold10675 (94.203, 200.07)
    drop/VSS 1.9069 % (at most 2.4), 13.3 mV at u_cand.u_macro (281.162, 185.688)

Figures
-------

Timing is sign-off's, with extracted parasitics, 5% derates and 10% on the SRAMs. Paths through the
SRAMs rest on typical-only views, so their slack is an estimate, and so are power and IR drop, which
take the SRAMs at the specification's estimates.

Sign-off slack in ps, worst over all paths. The func, mbist, capture and tap modes give the same
figures, because the one path that test_mode changed, the reset bypass, is gone from the RTL.
No mode misses, so TNS is 0 everywhere.

============================= ========= ========= ========= ========= ========= =========
mode                          setup SS  hold SS   setup TT  hold TT   setup FF  hold FF
============================= ========= ========= ========= ========= ========= =========
func, mbist, capture, tap     +32.1     +15.1     +163.8    +15.7     +234.5    +8.7
shift (10 ns)                 +706.6    +15.1     +790.0    +15.7     +832.4    +8.7
============================= ========= ========= ========= ========= ========= =========

==================================== ==================== ==================== ====================
figure                               run 1                run 2                run 3
==================================== ==================== ==================== ====================
die (um)                             298.24 x 213.03      298.24 x 213.03      290.68 x 207.63
routed utilization                   not read             50.4%                53.2%
cell area, std cells and taps (um2)  11,976 (no taps)     12,331               12,403
placed cells (no fill, decap, taps)  not read             74,248               75,772
hold buffers                         2,274                2,235                3,194
worst setup (ps)                     -229.9 (capture SS)  +18.2                +32.1
worst hold (ps)                      +8.0                 +8.9                 +8.7
clock skew, latency (ps)             not read             26.0, 394            28.9, 397
port register skew (ps)              not read             12.4                 16.4 (limit 47.1)
clock slew at typical (ps)           not read             26.5                 32.5 (limit 60)
router violations, judged DRC        0, 0                 0, 0                 0, 0
IR drop, worst rail                  not run              2.25%                1.94%
power (mW)                           not run              121.7                121.4
verdict                              FAIL, 10 checks      FAIL, 2 checks       OPEN, crossings
==================================== ==================== ==================== ====================

Power is 121.4 mW in run 3, of it 82.0 mW in the SRAMs (the specification's estimates), 8.1 mW in the
clock and 1.8 mW of leakage at the typical corner. The macros take 19,112 um2.

Not checked or not met: the crossing entries (open), the SRAM timing beyond its typical view, and
the decks' density rules, which the configuration does not ask for. The DRC deck ran on 132 of the
die's windows, as the sign-off does for a die this size.

Sign-off run 4
--------------

The crossings got their entries in the sign-off configuration (commit ``bbd7b47``): the reset
synchronizer of ``rst_n``, the two-flop synchronizers of the BIST start, done and running levels,
the fail flags qualified by the synchronized done, and ``trst_n`` as the TAP's own reset, released
with ``tms`` high. The fourth whole run, on the same routed design as run 3, passed::

    PASS  crossings    12 of 12 items passed, 400 s
    PASS  slack        105 of 105 items passed, 1076 s
    PASS  clocks       40 of 40 items passed, 2136 s
    PASS  drc          3 of 3 items passed, 2309 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2420 s
    SIGNOFF PASS mikkeli_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal run 3's (runs/signoff.csv is unchanged by its --record). The layout was built
before two comment-only edits to the flow settings, so the next make rebuilds it from the floorplan.
