Release 1.1
===========

Release 1.1 is commit ``b2d5364``. It adds PEAK_MIN, a programmable floor on the height of
a correlation peak, to the placed and routed block of release 1.0.1 by a functional ECO. The
release run was one ``make signoff`` on a fresh clone of that commit with an empty build folder,
eight threads and an empty home folder (sign-off run 9), and
``signoff run signoff/mikkeli_me_eco1.toml --release --out build/signoff-release`` on the same
layout, started once the sign-off command of ``make signoff`` had ended, beside its own checks and
hand-off. Nothing else ran make in the clone. A link beside the clone gave the release bars the
locked files to compare with; ``make signoff``'s own sign-off ran without it and reports its lock
check as not applicable.

The make call exited 0 after 8,248 s with no failed row: the released layout 249 s, the ECO with
its proof and timing reports 166 s, the sign-off command 2,547 s, the own checks and simulations
about 6 minutes, the bad-patch proof 1,085 s and the hand-off 3,853 s. The release bars ran beside
the own checks and the hand-off and passed in 4,569 s. The own checks' table::

    check                  result             time  summary
    signoff                SIGNOFF PASS      2547s  exit status 0, report build/signoff-full
    cell-count             PASS                 2s  cell_count: 67498 logic cells, ceiling 104000
    slvt-share             PASS                 1s  slvt_share: 0.00% SLVT, at most 25%
    routed-area            PASS                13s  routed_utilization: 52.78% routed against 53% (52.5 to under 53.5)
    clock-tree-skew        PASS               170s  clock_skew: 28.0 ps across the registers, at most 60 ps
    clock-tree-insertion   PASS                  -  clock_insertion: 347.4 ps at the latest register, at most 560 ps
    floorplan-final        PASS                80s  floorplan_final: 10 rows passed, utilization left to check-routed-area
    mbist-sim              PASS                55s  16 of 16 runs passed
    reset-sim              PASS                 5s  RESET RESULT reset_cycles=6 checked_cycles=1877 scan_out=unchecked peak_min=checked errors=0 result=PASS
    scan-sim               PASS                18s  SCAN RESULT chains=16 shifts=20527 errors=0 result=PASS
    eco-equiv-selftest     PASS              1085s  eco equivalence selftest: the inverted height test fails the proof
    handoff                PASS              3853s  handoff: views in build/handoff, their checks passed

The ECO
-------

The change is ``eco/peak_min.patch``, applied by make to a copy of ``rtl/``, ``model/``, ``tb/`` and
``design.json`` in ``build/eco1/tree``. The released sources are not edited, and ``make final``
builds release 1.0.1's layout; the ECO's first step checks that its final DEF has release 1.0.1's
SHA-256 (``fb969ff8...``) and stops otherwise. The stages, each a script of ``eco/`` on the routed
database of the step before:

==============  ==============================================================================
Stage           What it does
==============  ==============================================================================
eco-patch       ``eco/peak_min_patch.tcl``: PEAK_MIN (16 scan flops, each with an AO22 input gate
                and an inverter; bit 15 an AO221 for its reset to 1), its copy beside FLOOR's
                copy (16 flops, AO32 input gates on copies of FLOOR's own load and keep enables),
                the 0x18 decode on buffers of its own on the address ports, the read term in the
                last gate of each ``reg_rdata[15:0]`` D cone, the signed compare, and the
                found-peak flag's input. Nets are found by what drives and reads them.
eco-equiv       the patched netlist against the patched RTL, before any layout work
eco-place       new cells in free sites next to what they join, every existing cell locked;
                each new flop on the nearest leaf buffer of its clock root
eco-route       one global route for guides, hold buffers at the ECO's own endpoints in
                incremental global route, the touched nets' wires destroyed, detailed route, fill
eco-final       the flow's final report, parasitics and GDS on the variant ``eco1``, then the
                final DEF, netlist and scan chains
==============  ==============================================================================

The read term is qualified as the read sample is (request, no acknowledge, read, not in reset).
Thirteen bits swap their last gate in place for one of the same depth (an OAI21 becomes an
OAI221, an inverter an OAI21, a hold buffer an AO21), each in its own sites and the free sites to
its right. Two could not grow where they stand: for ``reg_rdata[1]`` the gate before the hold buffer
takes its inverting twin (AO332 to AOI332) and the buffer becomes an OAI21 of its own width, and for
``reg_rdata[8]`` the gate before the inverter takes its twin (OA331 to OAI331) and a new OAI21 after
the inverter takes the term, so the cone keeps its depth. The new flops join chain 9 (PEAK_MIN,
after ``u_regs.scratch[26]``) and chain 8 (the copy, after ``u_xform.floor_sample[0]``), both on
the clock root ``clk`` of their neighbours, so no lockup latch is needed.

Cause and fix
-------------

Development runs on a copy of the released build, before the release commit:

1. The flow's timing repair on the ECO (``repair_timing``, with every other cell and net marked
   dont-touch in the database) resized 77 and buffered 46 cells on paths that the ECO had not
   touched, and removed one buffer. Its help says that it also moves cells and changes the clock
   tree. The ECO now mends hold by ``insert_buffer`` at its own endpoints only, and leaves setup to
   the structure of the patch.
2. With the copy of PEAK_MIN beside the picker, its enables crossed the die and the copy's load
   paths missed setup by 146 ps at global route; with the copy beside FLOOR's copy and unbuffered
   outputs, the compare missed by 398 ps at placement (two wires of 47 and 39 fF). The copy now stands
   beside FLOOR's copy, and each of its outputs crosses to the picker on a chain of four BUFx4
   buffers, one for about every 80 um. The compare path then met setup by +16.3 ps at placement
   (``make eco-timing``), and at global route the ECO's endpoints met it with +6.3 ps at the
   register port.
3. The sign-off read the patched netlist with an instance and a net of the same name; new nets now
   end in ``_net``.
4. The copy's ``design.json`` kept the project's paths (a ``sed`` alternation clashed with its
   delimiter), which the new bench runs showed as an unknown test. make now fails if the copy names
   a file of the project's tree.
5. The development sign-off failed ``frozen`` placement: ``hold11164``, the hold buffer of
   ``reg_rdata[0]`` swapped to an AO21, stood 0.324 um right of its place. The hold repair's
   legalization had taken swapped cells as movable, and the buffer insertion pushes neighbours
   aside. Only added cells are legalized now, the others go back to their places after each round,
   and the stage fails if a cell that existed has moved.
6. The same run left ``equiv`` undecided on 89 of 18,218 registers, all products of the FFT
   engine's rotations (``u_xform.u_engine.u_stage0.g_rotate.high_im_w_im[10]`` and the like): the
   fresh synthesis of the patched RTL maps those products anew, and the proof does not show two
   multiplier structures equal in its budget. ``files.synth`` of the ECO configuration is now the
   patched netlist, which the equivalence checker proves equal to the patched RTL, and ``equiv``
   passed 6 of 6 in 80 s against it. This departs from the plan, which named the synthesis of the
   patched copy; that synthesis still gives the proof its hints and the cell count its netlist.

The bad patch, the height test inverted (``ECO_FAULT=compare_sense``), fails the equivalence proof:
the checker ended with ``INCONCLUSIVE (exit 2): no-proof no relation between the registers was
found`` after about 14 minutes, not with a counter-example. Only exit 0 passes, so the selftest
passes on that; the row ``eco-equiv-selftest`` of ``make signoff`` repeats it.

Figures
-------

Frozen figures of the ECO configuration, from its sign-off in the release run (``frozen`` 5 of 5
unchanged: ports, pins, pin order, outline, placement):

==================  =====  ===================================================================
Figure              Value  What it counts
==================  =====  ===================================================================
cells_added         269    259 cells of the patch and 10 hold buffers; at most 400
cells_removed       0
cells_resized       17     the last gates of 15 bits of ``reg_rdata[15:0]`` (bit 8 keeps its
                           inverter, and a new OAI21 follows it) and the inverting twins of
                           bits 1 and 8
cells_moved         0
nets_rerouted       392    the ECO's own report counted 383 nets whose wires it destroyed
==================  =====  ===================================================================

The 259 cells of the patch: 32 scan flops, 66 BUFx4 (64 in the sixteen chains that carry the copy
to the picker, two for the scan enables), 50 inverters, 29 AND2, 16 AO32, 15 AO22 and one AO221, 15
XNOR2, 14 AO21, 11 BUFx2 (the address and request buffers and two copies of FLOOR's enables) and 10
others. The plan's estimate of about 160 had no buffer chains; the 80 cells of the chains and their
far inverters make up the difference.

The register port's cone at SS, ``reg_addr`` into ``reg_rdata`` (the worst path of the cone both
times), by the flow's own timing with its derates (``make eco-timing``, files in
``build/eco1/reports``):

=================================  =============  ===========
Wires                              Release 1.0.1  Release 1.1
=================================  =============  ===========
Placement estimate                 +35.4 ps       +16.9 ps
Extracted, final layout            +36.1 ps       +17.6 ps
=================================  =============  ===========

``reg_addr`` into FLOOR kept its slack (+52.0 ps before, +53.5 ps after, extracted). The ECO costs
the read path 18.5 ps: the OAI221 and OAI21 swaps are weaker than the cells they replace, and
``reg_rdata[1]`` has a hold buffer again at its D pin. No cell of the cone was resized, since the
cone met setup.

Before and after, from the sign-off of each release run (release 1.0.1: run 7, commit 735e671;
release 1.1: this run):

=========================================  ========================  ========================
Figure                                     Release 1.0.1             Release 1.1
=========================================  ========================  ========================
Setup, SS, func, mbist, capture, tap       +27.5 ps                  +26.4 ps
Setup, SS, shift                           +713.8 ps                 +713.8 ps
Setup, FF, func, mbist, capture, tap       +236.1 ps                 +230.8 ps
Hold, FF, every mode                       +7.4 ps                   +7.1 ps
Hold, SS, every mode                       +24.2 ps                  +24.8 ps
IR drop, VDD and VSS                       2.07%, 1.91%              2.07%, 1.91%
Power at the workload                      121.0 mW                  121.0 mW (121.04)
Clock mean, skew, port skew (SS)           315.1, 19.5, 7.6 ps       315.3, 20.1, 7.3 ps
Logic cells, synthesized                   66,894                    67,498 (patched RTL)
Placed cells, taps and fill aside          72,665                    72,934
Cell area                                  11,884.7 um2              11,918.2 um2
Routed utilization                         52.72%                    52.78%
Wire length                                665,473 um                671,934 um
Scan chains                                1,062 or 1,063 cells      1,062 to 1,079 (chain 8
                                                                     1,079, chain 9 1,078)
Timed endpoints                            179,085                   179,405
=========================================  ========================  ========================

Run time
--------

By the files' times in the release run, on an otherwise idle machine at eight threads:

==============================================  ======  ==============================================
Step                                            Time    Of it
==============================================  ======  ==============================================
Released layout, ``make final`` from the RTL    249 s   synthesis 27, floorplan 20, placement 47,
                                                        clock tree 57, routing 49, final stage 49
ECO, released database to GDS and final views   149 s   patch 2, synthesis of the patched RTL 19 and
                                                        the proof 68, placement 2, routing with hold
                                                        repair 15, final stage and views 43
==============================================  ======  ==============================================

Without the proof and its synthesis, the ECO's layout work took 62 s, a quarter of the full
layout's time. Both layouts came out as in run 8: the released final DEF has release 1.0.1's SHA-256,
and the ECO's final DEF has the SHA-256 of run 8's (``fe2499a0...``).

Verdict lines
-------------

Both are from signoff 1.6d:

- ``make signoff``: ``SIGNOFF PASS mikkeli_me_eco1: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults`` (the lock check had no locked files beside the clone; see above)
- ``--release``: ``SIGNOFF PASS mikkeli_me_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults`` (4569 s)

Hand-off of release 1.1, each view with its check, all passing: the netlist (72,948 instances, the
final netlist's less tap, fill and decap cells), the abstract (329 pins, 2,417,980 shapes on M1 to M9,
0 problems; its two bad inputs fail), the timing models of func, mbist, capture, shift and tap at SS
and FF (worst differences from flat timing 0.858, 0.953 and 1.258 ps at SS and 0.521, 0.512 and
1.048 ps at FF, at 4, 12 and 35 fF), the standalone SDCs of the five modes, the pin order (212 south
and 115 west ports), the scan-chain definition that the scan simulation ran on, and the TAP map.

The pin table of the hand-off (``mikkeli_me_pins.csv``) is the same file as release 1.0.1's, byte for
byte (SHA-256 ``c8100dda...``), and the PIN sections of the abstract (329 pins) are the same text.

What failed or went unchecked
-----------------------------

- Sign-off run 8 (``faacdd5``) is the first whole sign-off of the ECO layout from a fresh clone. Every
  check passed but ``record``: ``runs/signoff.csv has no row for mikkeli_me_eco1``. The figures of
  that layout were then recorded (``--only bench,size,placement,routing,power,slack,constrained,
  exceptions --record``) and committed, and the release run repeated the whole ``make signoff`` on
  a fresh clone of that commit. Run 8's hand-off was stopped part way when its folder was moved.
- The ECO layout has had the sign-off's default DRC draw only.
- No bench case removes a peak with a negative threshold; the writes of PEAK_MIN during traffic
  land thousands of cycles from the sampling edge.
- ``make signoff RELEASE=1.0.1`` has not been run since the release selection came in; ``make
  final`` is run by every release 1.1 run and gave release 1.0.1's checksum.
