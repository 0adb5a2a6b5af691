Release 1.2
===========

Release 1.2 is commit ``6a25144``. It puts a boundary cell at every signal port of the placed and
routed block of release 1.1 by a second ECO, with no change of function. The release run (sign-off
run 11, 12-22) was one ``make signoff`` on a fresh clone of that commit with an empty build folder,
eight threads and an empty home folder, and, once that call had ended,
``signoff run signoff/mikkeli_me_eco2.toml --release --out build/signoff-release`` alone on the same
layout. Nothing else ran make in the clone while ``make signoff`` ran; two DRC draws, the window
count and short checks of the next commit ran beside it on the development build.

``make signoff`` exited 0 after 6,657 s with no failed row. The release bars gave
``SIGNOFF PASS mikkeli_me_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults`` in 2,619 s (report release=true).

The first release run (sign-off run 10, 12-21, commit ``485d80a``) built the same layouts and views
and passed the sign-off and the release bars, but its ``make signoff`` ended with the hand-off row
failed: its timing-model check ran the new release-comparison script instead of its own, because
``flow/handoff_compare.mk`` defined a make function ``compare_models`` after the timing-model rules,
which call one of that name. Commit ``f2c4e03`` renamed the function; ``make handoff`` then passed in
that clone. Its release bars, started beside the hand-off, a DRC draw and the window count, were
killed by the machine's out-of-memory killer after 11 minutes (47 GB in use) and passed when run
again alone (2,163 s). Run 11 therefore starts the release bars only after ``make signoff`` ends.
Between the two runs, commit ``6a25144`` also gave the shift-mode timing models the arcs that every
earlier release lacked on 16 scan ports (Timing models in shift mode, below).

By the files' times in run 11: synthesis and release 1.0.1's layout from the RTL to the final DEF
252 s, the first ECO 151 s, the second ECO to its final DEF 61 s (run 10, beside CI and DRC
draws: 570, 258 and 89 s), each final DEF with the checksum of run 10's, the sign-off command 2,740 s, the own checks with the bad patches, the longest the first
ECO's compare-sense case at 1,057 s, beside the hand-off, and the hand-off 3,342 s. The own checks'
table::

    check                  result             time  summary
    signoff                SIGNOFF PASS      2740s  exit status 0, report build/signoff-full
    cell-count             PASS                 1s  cell_count: 67498 logic cells, ceiling 104000
    slvt-share             PASS                 1s  slvt_share: 0.00% SLVT, at most 25%
    routed-area            PASS                10s  routed_utilization: 52.81% routed against 53% (52.5 to under 53.5)
    clock-tree-skew        PASS               101s  clock_skew: 27.9 ps across the registers, at most 60 ps
    clock-tree-insertion   PASS                  -  clock_insertion: 347.5 ps at the latest register, at most 560 ps
    floorplan-final        PASS                45s  floorplan_final: 10 rows passed, utilization left to check-routed-area
    mbist-sim              PASS                35s  16 of 16 runs passed
    reset-sim              PASS                 3s  RESET RESULT reset_cycles=6 checked_cycles=1877 scan_out=unchecked peak_min=checked errors=0 result=PASS
    scan-sim               PASS                 1s  SCAN RESULT chains=16 shifts=20527 errors=0 result=PASS
    boundary               PASS                80s  boundary: 209 inputs and 116 outputs meet their boundary cells
    boundary-selftest      PASS               178s  boundary selftest: every fault reported at its port, no other port's verdict changed (far reg_addr[0], second_load reg_addr[1], netlist_only reg_addr[2], extra_load reg_ack, slow reg_rdata[0], inout vec_ready)
    eco2-equiv-selftest    PASS                41s  eco2 equivalence selftest: the inverted pin cell fails the proof with a counter-example
    eco-equiv-counterexample PASS               243s  eco equivalence counter-example: the wrong read term differs at reg_rdata[15]
    eco-equiv-selftest     PASS              1057s  eco equivalence selftest: the inverted height test fails the proof
    handoff                PASS              3342s  handoff: views in build/handoff, their checks passed

The scan simulation shows 1 s because the hand-off, started beside the own checks, had just run it
for its scan-chain view on the same final netlist, and the row found that result. The
``eco-equiv-selftest`` row passes because the bad patch fails the proof, as undecided (exit 2), not
with a counter-example (What failed or went unchecked).

The ECO
-------

``eco/eco2.mk`` starts from the final database of release 1.1, whose DEF must have that release's
SHA-256 (``fe2499a0...``); ``make signoff`` first builds release 1.0.1's layout and checks its DEF
(``fb969ff8...``), then the first ECO. The stages, each a script on the database of the step before:

==============  ==============================================================================
Stage           What it does
==============  ==============================================================================
eco2-patch      ``eco/boundary_patch.tcl``: for each of the 325 signal ports, by query, its net
                and first or last cells. A port whose only cell stands within 10 um of the pin
                keeps it (161 inputs). Every other port gets a pin cell: in series, or taking over
                the flow's port buffer (below). New cells are left unplaced, anchored at their pin.
eco2-equiv      the patched netlist against release 1.1's final netlist, scan included, before
                any layout work; a bad patch (the pin cell of ``vec_data[0]`` an inverter) must be
                refuted with a difference at ``vec_data[0]``
eco2-place      ``eco/eco_place.tcl`` of the first ECO: pin cells from their pins, staggered over
                six rows or columns inward, then the legalizer with every other cell locked
eco2-route      ``eco/eco_route.tcl`` of the first ECO with ``eco/boundary_settings.tcl``: global
                route, hold repair on the paths from the new input cells, setup repair on the
                port paths by changing cells in place to the fast flavour of the same size, the
                touched nets' wires destroyed, detailed route, fill
eco2-final      the flow's final report, parasitics and GDS on the variant ``eco2``, then the final
                DEF, netlist and scan chains
==============  ==============================================================================

A pin cell goes in series where the port's cell is not the flow's port buffer (scan inputs, hold
buffers on the tile tag and data inputs, outputs whose buffer is far from the pin). Where the flow's
input buffer stands on the port net, the pin cell takes over its wire and loads and the buffer is
removed (``reg_addr[7:0]``, ``reg_req``, ``reg_write``, ``tile_valid``, ``vec_ready``); on reg_addr the
0x18 decode's buffer moves to the pin cell's output, so it keeps its own buffer. On an output whose
buffer stands within 20 um of the pin (``reg_rdata[6:0]``, ``tdo``), and on ``tile_ready``, the pin
cell takes the buffer's place in the path. The tile tag and data inputs get their cells in series
even where the flow's buffer could be taken over, because those buffers hold hold margin. Input pin
cells are BUFx2 or BUFx4 for wires over 60 um, takeover cells BUFx4f in the fast flavour or the old
buffer's size if larger, and every output's cell a BUFx6f in the fast flavour.

Cause and fix
-------------

Development runs on a copy of release 1.1's build, before the release commit, all at eight threads
and timed under the func constraints with the flow's derates (``make eco2-timing``):

1. A pin cell in series at every port that needed one cost far more than the plan's 20 ps a stage.
   At placement the register-port cone went from +15.5 to -19.4 ps, reg_addr into FLOOR from +55.3
   to +21.4 ps, vec_ready from +8.0 to -36.6 ps and tile_ready from +4.0 to -16.2 ps. A small cell
   at the pin now drove the whole wire that the chip's driver had driven, and the old buffer stayed
   behind it as a second stage.
2. Where the flow's input buffer stands on the port net, the pin cell now takes over its wire and
   loads and the buffer goes; on the outputs it takes the place of a port buffer within 20 um of the
   pin. Per reg_addr bit, at placement (release 1.1, in series, taking over):

   ===========  ===========  =========  ===========
   Port         Release 1.1  In series  Taking over
   ===========  ===========  =========  ===========
   reg_addr[0]  +15.5 ps     -19.4 ps   -4.6 ps
   reg_addr[1]  +17.2 ps     -17.8 ps   -3.6 ps
   reg_addr[2]  +20.6 ps     -14.4 ps   -1.6 ps
   reg_addr[3]  +31.6 ps     -4.7 ps    +31.5 ps
   reg_addr[4]  +26.0 ps     -9.7 ps    +25.8 ps
   reg_addr[5]  +21.3 ps     -11.4 ps   +2.8 ps
   reg_addr[6]  +22.2 ps     -11.1 ps   +3.9 ps
   reg_addr[7]  +21.4 ps     -12.5 ps   +7.5 ps
   ===========  ===========  =========  ===========

   Every bit is better taken over, so every bit is. tile_ready read -16.2 ps with its cell in series
   and -7.9 ps with its buffer taken over at 49 um, so it is named for takeover
   (``ECO2_TAKEOVER_PORTS``).
3. The cone's worst path runs through the first ECO's 0x18 decode, which now sits one stage behind
   the pin cell. The route stage's setup repair changes cells on the worst port path below 10 ps at
   global route to the fast flavour of the same size, one at a time and slowest stage first. It
   leaves hold buffers alone and undoes a change that takes a path through the cell below the hold
   margin. It changed one cell, the decode's AND5 ``eco_sel`` (-15.2 ps, then +12.6 ps for the cone
   at global route), and left vec_ready at -0.8 ps at global route, where every cell of the path is
   already in the fast flavour. On the extracted wires vec_ready has +44.6 ps.
4. Taking over the tile tag and data inputs' buffers took hold at FF on ``tile_tag[3]`` from 9.5
   to 6.6 ps on the extracted wires, because those buffers were hold buffers. Those ports now get
   their cell in series (``ECO2_SERIES_PORTS``), which adds delay ahead of the first register.
5. The legalizer put two vec_data pin cells 10.2 and 11.0 um from their pins: the 64 pins lie
   0.29 um apart and each cell is 0.54 um wide. The pin cells now start staggered over six rows
   inward, and the farthest lands 8.7 um from its pin.
6. The first development sign-off failed ``frozen`` placement on the 21 removed port buffers. They
   are now named under ``frozen.except`` with the reason, so that any other removal still fails.
7. The second ECO took the first ECO's ten hold buffers for its own by their shared prefix and
   rerouted their nets. Each ECO now has its own prefix, and the ECO reroutes 328 nets instead of 346.
8. The placement estimate reads the port paths much worse than the extracted wires (tile_ready
   -7.9 ps at placement, the streams' outputs +71.9 ps or more extracted). The extracted figures are
   the ones judged, and the sign-off's own.

The development sign-off of the final layout (``signoff run signoff/mikkeli_me_eco2.toml --record``
on the development build of commit ``2e33b8c``, DEF ``04ca4828...``) passed every check and wrote the configuration's
figures to ``runs/signoff.csv``, which the release commit holds. CI on a clean checkout of ``669b1b0``
built the same final DEF.

Figures
-------

Frozen figures of the configuration, from its sign-off in the release run (run 11; run 10 gave the
same; ``frozen`` 5 of 5
unchanged: ports, pins, pin order, outline, placement; the 21 removals are the names under
``frozen.except``, each of which matched a change):

==================  =====  ===================================================================
Figure              Value  What it counts
==================  =====  ===================================================================
cells_added         164    the pin cells of 48 inputs and 116 outputs; no hold buffer was
                           needed; at most 700
cells_removed       21     the flow's port buffers that a pin cell took over: ``input757`` to
                           ``input764`` (``reg_addr``), ``input765`` (``reg_req``), ``input798``
                           (``reg_write``), ``input945`` (``tile_valid``), ``input948``
                           (``vec_ready``), ``output950``, ``output961``, ``output972``,
                           ``output975`` to ``output978`` (``reg_rdata[6:0]``), ``output982``
                           (``tdo``) and ``output983`` (``tile_ready``); the patch report gives
                           each with its port and reason
cells_resized       1      ``eco_sel``, the 0x18 decode's AND5, to the fast flavour in place
cells_moved         0
nets_rerouted       330    the ECO's own report counted 328 nets whose wires it destroyed
==================  =====  ===================================================================

The 164 cells: 116 BUFx6f in the fast flavour at the outputs, and at the inputs 23 BUFx2 and 13
BUFx4 in series, 10 BUFx4f taking over (``reg_addr``, ``reg_write``, ``tile_valid``), one BUFx6f
(``reg_req``) and one BUFx12f (``vec_ready``) of the size of the buffer that they replace. The plan
expected about 350 cells and 700 as the bound; 161 inputs already met the rule.

Port paths per interface, worst slack in ps, setup at SS and hold at FF, under each interface's
own mode constraints with the flow's derates (``make eco2-timing``: func for the streams and the
register port, shift for scan, tap for the TAP). Placement is the estimate on release 1.1's final
database and on the ECO's placed one, before the route stage's repair; routed is the extracted
wires of each final layout:

==================================  =====  ===========  ===========  ===========  ===========
Paths                               Check  1.1 placed   1.2 placed   1.1 routed   1.2 routed
==================================  =====  ===========  ===========  ===========  ===========
streams, input to register          setup  +8.0         +2.5         +38.0        +44.6
streams, input to register          hold   +10.7        +12.6        +9.5         +10.5
streams, register to output         setup  +4.0         -7.9         +85.5        +71.9
streams, register to output         hold   +39.1        +45.4        +37.5        +44.7
register port, input to register    setup  +15.5        -4.6         +18.8        +23.0
register port, input to register    hold   +7.6         +7.6         +12.9        +12.9
register port, register to output   setup  +158.5       +141.2       +178.5       +162.3
register port, register to output   hold   +49.5        +47.6        +40.4        +40.1
scan, input to register             setup  +5,579.8     +5,544.7     +5,649.7     +5,615.0
scan, input to register             hold   +24.4        +40.5        +6.6         +23.7
scan, register to output            setup  +5,523.7     +5,483.2     +5,616.0     +5,581.8
scan, register to output            hold   +64.9        +76.1        +48.3        +59.4
TAP, input to register              setup  +23,611.5    +23,611.5    +23,639.0    +23,639.0
TAP, input to register              hold   +84.1        +84.1        +63.0        +63.0
TAP, register to output             setup  +3,818.2     +3,824.6     +3,818.7     +3,825.6
==================================  =====  ===========  ===========  ===========  ===========

The register port's cone (``reg_addr`` into ``reg_rdata``) is the register port's input row: +15.5
and +18.8 ps before, -4.6 ps at placement and +23.0 ps on the extracted wires after. At global route,
after the route stage's repair and under the flow's layout constraints, it read +12.6 ps.
``reg_addr`` into FLOOR went from +55.3 to +56.6 ps at placement and from +54.7 to +55.1 ps
extracted. The TAP's output hold row reads the next capture edge of ``tdo`` (+20,040 ps either way).
With the pin cells at placement, the register port's outputs read +141.2 ps setup and +47.6 ps hold
at 4 fF, and +106.3 ps and +66.4 ps at 50 fF (release 1.1: +158.5 and +49.5 ps at 4 fF, +1.6 and
+103.9 ps at 50 fF).

Before and after, from the sign-off of each release run (release 1.1: run 9, commit b2d5364;
release 1.2: run 11, whose figures equal run 10's):

=========================================  ========================  ========================
Figure                                     Release 1.1               Release 1.2
=========================================  ========================  ========================
Setup, SS, func, mbist, capture, tap       +26.4 ps                  +27.4 ps
Setup, SS, shift                           +713.8 ps                 +713.8 ps
Setup, FF, func, mbist, capture, tap       +230.8 ps                 +230.5 ps
Hold, FF, every mode                       +7.1 ps                   +7.6 ps
Hold, SS, every mode                       +24.8 ps                  +27.4 ps
IR drop, VDD and VSS                       2.07%, 1.91%              2.07%, 1.91%
Power at the workload                      121.04 mW                 121.05 mW
Clock mean, skew, port skew (SS)           315.3, 20.1, 7.3 ps       315.7, 19.6, 7.2 ps
Placed cells, taps and fill aside          72,934                    73,077
Cell area                                  11,918.2 um2              11,937.7 um2
Routed utilization                         52.78%                    52.81%
Wire length                                671,934 um                672,048 um
Timed endpoints                            179,405                   179,405
Boundary rule                              161 of 325 ports          325 of 325 ports
Worst output transition at 50 fF, SS       681.7 ps (scan_out[14])   117.6 ps (scan_out[14])
=========================================  ========================  ========================

The bench's vector checksums of release 1.1's twelve runs, against release 1.2's from the same
sign-off check: eleven are equal (workload ``0bc30ea1``, frame ``99445c44``, pans ``018923f8``,
shift ``88e02d7d``, reset_core ``597ebc10``, reset_tap ``140c8f6d``, bist ``6c2401a7``, both stalls
``c141cb1c``, regs ``c0b29506``, peak_min_resets ``c88345b1``). peak_min differs (``24e96d67`` over
17,408 words before, ``ada46388`` over 24,576 words now), because it holds four more cases: the
three writes around the sampling edge and the negative threshold. Those runs check the RTL, which
release 1.2 leaves as it is; the final netlist runs the bench in the sign-off's gatesim check and
the own MBIST, reset and scan simulations, all passing.

Verdict lines
-------------

Both are from signoff 1.6d, in run 11:

- ``make signoff``: ``SIGNOFF PASS mikkeli_me_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``--release``: ``SIGNOFF PASS mikkeli_me_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults`` (2,619 s, report release=true)

Run 10 gave the same two lines; its ``make signoff`` had the failed hand-off row, and its release
bars passed only at the second start (2,163 s).

Hand-off
--------

In run 11 ``make handoff`` built every view from the new layout and passed every check: the netlist
(73,091 instances, the final netlist's 217,257 less 144,166 tap, fill and decap cells), the abstract
(329 pins, 2,420,807 shapes on M1 to M9, 0 problems; its two bad inputs fail), the timing models of
func, mbist, capture, shift and tap at SS and FF (324 of 324 ports timed flat and in the model in
every mode and corner; worst differences from flat timing 0.719, 0.816 and 1.108 ps at SS and
0.386, 0.456 and 0.914 ps at FF, at 4, 12 and 35 fF; the five bad models and the untimed case
fail), the standalone SDCs of the five modes, the pin order (212 south and 115 west ports), the
scan-chain definition that the scan simulation ran on, and the TAP map. Of the 20 models, the 16
of func, mbist, capture and tap are run 10's byte for byte; the four shift models gain 1,600 arcs
over their ten timing sessions, and the 33,376 arcs that run 10's had are unchanged.

Each model's table comes from a timer session with one corner loaded, as the corrected notes on
writing a block's views ask, so the fast models carry the fast clock-to-output: ``tile_ready`` at
3 fF in func reads 512.2 ps early and 651.9 ps late at SS, and 294.8 and 353.2 ps at FF. The views
are written from constraints without a driving cell.

The pin table (``mikkeli_me_pins.csv``), the scan-chain definition (``mikkeli_me_scan_chains.txt``)
and the TAP map (``mikkeli_me_tap.csv``) are release 1.1's, byte for byte, and the PIN sections of
the abstract (329 pins) are the same text. The final scan-chain report of the layout is the same
file as release 1.1's, since the ECO adds no flop.

The late models of release 1.1 and release 1.2 at SS, each interface's worst pin (``make
compare-models`` in the clone of run 11; the tables are read at 20 ps on the clock pin, and the FF
rows are in the same report):

=========  ====================================  =====================  =====================
Interface  Quantity                              Release 1.1            Release 1.2
=========  ====================================  =====================  =====================
streams    input capacitance                     7.44 fF (vec_ready)    2.39 fF (vec_ready)
streams    clock to output at 4 / 50 fF          645.2 / 803.1 ps       659.9 / 704.5 ps
streams    output transition at 4 / 50 fF        200.4 / 583.9 ps       20.2 / 117.3 ps
register   input capacitance                     2.64 fF (reg_write)    1.51 fF (reg_req)
register   clock to output at 4 / 50 fF          521.6 / 670.5 ps       537.4 / 572.6 ps
register   output transition at 4 / 50 fF        72.3 / 463.5 ps        16.2 / 116.0 ps
scan       input capacitance                     12.76 fF (scan_in)     0.79 fF (scan_in)
scan       clock to output at 4 / 50 fF          608.8 / 733.4 ps       641.4 / 676.4 ps
scan       output transition at 4 / 50 fF        226.9 / 677.2 ps       21.8 / 117.5 ps
TAP        input capacitance                     1.01 fF (tdi)          0.98 fF (tdi)
TAP        clock to output at 4 / 50 fF          240.8 / 390.9 ps       233.7 / 277.1 ps
TAP        output transition at 4 / 50 fF        36.3 / 381.5 ps        15.3 / 114.8 ps
=========  ====================================  =====================  =====================

The pin cells add 15 to 33 ps of clock-to-output delay at 4 fF and save 58 to 114 ps at 50 fF.
Release 1.1's shift models have no clock-to-output arc on ``scan_out[0]`` to ``[5]``, ``[14]`` and
``[15]``, so its scan rows cover eight outputs; release 1.2's cover all sixteen (run 10's models,
which lacked the same arcs, gave 21.5 and 116.5 ps for the scan transitions).

The load up to which each output interface keeps its budget at SS, from ``make output-load-reach``
on the development build (the same final DEF) and on release 1.1's layout (4, 50, 100, 200 and
400 fF on every output, one timer session a load, the budgets resolved on the extracted wires):

=========  =================  ====================  ========================  ============  ============
Interface  Budget holds to    Transition 320 ps at  max_capacitance allows    Usable, 1.2   Usable, 1.1
=========  =================  ====================  ========================  ============  ============
streams    112 fF (1.1: 38)   135 fF (1.1: 19)      184 fF (1.1: 68)          112 fF        19 fF
register   212 fF (1.1: 67)   136 fF (1.1: 33)      184 fF (1.1: 88)          136 fF        33 fF
scan       over 400 fF        137 fF (1.1: 12)      184 fF (1.1: 58)          137 fF        12 fF
tap        over 400 fF        143 fF (1.1: 42)      184 fF (1.1: 92)          143 fF        42 fF
=========  =================  ====================  ========================  ============  ============

That run resolved the budgets against a register 10 ps (streams) and 4 ps (register port) earlier
than the sign-off's at 4 fF, so the crossings can lie some 10 fF off.

Timing models in shift mode
---------------------------

Cause: in shift mode ``scan_en`` holds the test enable of all 39 integrated clock gates at 1, so
every gated clock runs. OpenSTA, which writes the models' tables (``openroad``) and times them
(``sta``), passes no rising edge through a clock gate whose enable or test enable is held at 1 by
case analysis, and leaves every register behind such a gate untimed. In shift mode the flat timing
therefore found no path from ``scan_in[0]`` to ``[6]`` and ``[15]``, whose chains begin behind a gate
(chain 0 starts on ``u_xform.tile_hold[47]`` under ``u_xform.u_tile_hold_gate``), nor to
``scan_out[0]`` to ``[5]``, ``[14]`` and ``[15]``. The shift models of releases 1.0, 1.0.1 and 1.1,
and those of run 10, had no arc on those 16 ports, and the model check passed them, since the flat
timing it compares against had the same gap. The release comparison had counted the outputs without
an arc since release 1.1's record; the inputs had not been noticed. The router's own timer times
those registers (``scan_in[0]`` reached ``tile_hold[47]`` in the shift constraints there), so the
layout's repair and the ECO's port-path tables were not affected.

Fix (``6a25144``): ``flow/clock_gate_cases.tcl`` sets each clock-gate enable pin that the mode's case
analysis holds at 1 to don't-care (``set_logic_dc``), so the clock passes on the gate's own
CLK-to-GCLK arc; the registers' own scan enables keep the mode's value. The models' flat timing and
the model check's flat side call it after the mode's case analysis, and so does
``make output-load-reach``. In the shift sessions it releases 39 pins, and none in the other modes.
The model check now also fails a mode in which any port but ``clk``, ``tck`` and ``scan_en`` lacks
setup and hold or late and early clock-to-output arcs, flat or in the model. On run 10's views it
fails ``shift_ss`` naming the 16 ports; its new selftest case takes every arc of ``scan_in[0]`` and
``scan_out[14]`` out of the shift mode's flat and model arcs and must fail naming both, which it
does. In run 11 every mode at both corners times 324 of 324 ports. At SS ``scan_in[0]`` needs
138.3 ps of hold after the clock at the pin (rising data, 20 ps transitions) and ``scan_out[14]``
has the scan interface's largest output transition, 117.5 ps at 50 fF.

``make output-load-reach`` on the development build with the fix gave the same table as before (the
scan budget holds beyond 400 fF, and the output transition limit binds at 137 fF).

After the release: the hand-off SDC check and README
---------------------------------------------------

Run 11's hand-off log showed two more faults of the hand-off's own scripts, fixed in ``9d54e7b``
after the release commit. Neither changes a view's content except the hand-off README.

- The standalone-SDC check runs OpenSTA too, so in shift mode it timed only 311 of the 327 ports
  and read hold at FF as +7.971 ps where the sign-off reads +7.647 ps: the sign-off's worst shift
  hold path lies behind a gate. The check now releases the held gates as the models' timing does,
  and fails a mode whose SDC leaves any port untimed for setup. A new selftest case appends a false
  path from ``tile_valid`` to the func SDC, times that SDC as both the original and the standalone
  one, and must fail with 326 ports timed.
- The hand-off README said of the GDS "It is not the file that the last sign-off run (PASS)
  checked": it looked the GDS up in the sign-off report under ``build/final``'s name, which the ECO
  releases do not sign off. The hand-off GDS is the signed-off file (SHA-256 ``d6437a52...`` in
  both). The name now follows ``HANDOFF_GDS``. Release 1.1's README has the same false sentence.

Both were run on run 11's views, in a scratch clone of ``9d54e7b`` whose build folder held copies of
run 11's hand-off folder and links to its layout and sign-off: ``make check-handoff-sdc`` passed in
all five modes (327 of 327 ports timed for setup in each, shift hold at FF +7.647 ps against the
sign-off's +7.647 ps), ``make check-handoff-sdc-selftest`` failed both bad SDCs as it must, and the
README, rebuilt, says "The last sign-off run (PASS) checked this file." ``make handoff`` as a whole
was not run again at ``9d54e7b``.

What failed or went unchecked
-----------------------------

- The bench places the PEAK_MIN writes around the sampling edge from the STATUS bit of the first
  pass and the specification's schedule. The specification leaves the hand-over latency between
  passes open (68 to 81 cycles), so the edge is bracketed to 28 edges: the "at" and "after" writes
  land on and one edge after the edge, and the "before" write 28 edges early. A block that sampled
  1 to 28 edges early would still pass.
- The negative-threshold case is one block of made-up pictures whose negative maxima are shallow
  (-22 against a neighbour of -23) and appear only at FLOOR 87 and 88.
- The first ECO's compare-sense bad patch still ends undecided (exit 2) after about 17 minutes,
  not with a counter-example; the read-term bad patch is refuted with one.
- DRC: seven draws on release 1.2's layout (the default and seeds 7 to 12); 367 of the 630
  windows count as checked (325 drawn on it, 42 unchanged from an earlier layout's passed draw) and
  263 stay unchecked, 17 of them in the south row (``runs/2026-12-21-drc-draws.rst``).
- ``files.synth`` of the configuration is the ECO's patched netlist, as for release 1.1; the
  sign-off's equiv compares the final netlist with it.
- The register-port cone reads -4.6 ps at placement, before the route stage's repair, and +23.0 ps
  on the extracted wires. vec_ready read -0.8 ps at global route with every cell of its path already
  in the fast flavour, and +44.6 ps extracted.
- Release 1.1's (and 1.0.1's) shift models keep their gap: no arc on 16 scan ports. Those releases
  were not rebuilt, so a chip on release 1.1 gets no model timing for those ports in shift.
- ``make signoff RELEASE=1.1`` and ``RELEASE=1.0.1`` were not run; every release 1.2 run builds both
  layouts and checks their checksums.
- Hold at FF is +7.6 ps, below the flow's 10 ps repair margin, on a scan shift path inside the FFT
  engine that the ECO did not touch (``u_xform.u_engine.u_stage1.line_re[10][25]`` into the SI pin
  of ``line_im[11][23]``).
- The SRAM views are typical only, one RC corner serves both corners, and the other open items of
  release 1.1 stand.
