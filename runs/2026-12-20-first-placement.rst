First placements
================

The flow is OpenROAD-flow-scripts with our hooks: macros in a north band (S/FS) and a tile row in the
south (N/FN), the stream pins in the neighbour's order on the south edge, a grid from M1/M2 rails to
an M8/M9 mesh, SDFH flops swapped in after the floorplan and sixteen chains stitched by location after
global placement. Timing is the functional SDC at the slow corner with ideal clocks, 5% OCV (10% on
the SRAMs) and 28 ps setup uncertainty. The die is 298.24 x 213.03 um (1.4:1), which holds the
68,720-cell netlist at 50.1% placed utilization.

Run A: reset paths and no timing repair
---------------------------------------

The stock placement stage only buffers for slew and capacitance. The first run ended at WNS -343 ps
and TNS -9,692 ps, with two kinds of failing path::

    rst_n -> ... _074376_/Y (OA222x2) ... -> vec_valid (out)     required 139.6  arrival 483.0  slack -343.4
    rst_n -> ... -> reg_ack (out)                                 required  94.6  arrival 185.2  slack  -90.6
    u_xform.u_engine.u_stage0.result_re[24] -> g_rotate.real_high[26]   30 levels     slack -107.8

The reset multiplexer of the synchronizer (``test_mode ? ~rst_n : rst_q``) was built as an OA222 with
the consensus term ``rst_n | ~rst_q``, which keeps it free of glitches but leaves an arc from
``rst_n`` that the case analysis on ``test_mode`` cannot cut. So in functional mode ``rst_n`` reached
the core reset and, through it, the three handshake outputs, where the reset's 564.6 ps bound less
the outputs' 425 or 470 ps left 139.6 or 94.6 ps from pin to pin. The engine's rotation held a 16x13
product and its sum in one cycle.

Run B: the synchronizer kept as a module
----------------------------------------

Keeping ``me_reset_sync`` apart in synthesis changed nothing: the multiplexer keeps its consensus term
inside the module (WNS -191 ps, TNS -9,788 ps). We dropped that setting again. The run also showed a
stream path that the placement, not the logic, made late::

    tile_valid (in, 425) -> 7 gates -> u_loader.tile_ready/D      slack -153.1, of it some 200 ps in wires

The tile pins were spread over the 86 um west of the tile row, which put ``tile_valid`` 90 um from
the loader.

Run C: setup repair after placement, stream pins beside the tile row
--------------------------------------------------------------------

We added setup repair on the placed wires between buffering and legalization (``POST_RESIZE_TCL``) and
packed the stream pins six M5 tracks apart right beside the tile row, the tile pins to its west and the
vector pins to its east. The core clock paths then came within 4.3 ps (3 endpoints, -8.9 ps), and
only the eight reset paths of run A were left (-415 ps of the -424 ps TNS).

The repair also resized lockup latches (DLLx1 to DLLx3, and RVT to LVT), which our chain trace at
first took for a broken chain. The trace now knows lockups by their cell family.

Run D: the RTL changes and macros on tracks
-------------------------------------------

In ``ba30d33`` the handshake outputs are gated by a reset register of their own and the twiddle
products have a pipeline cycle of their own (``9cf16b1``). We also place the macros with
``place_macro``, which moves each by up to a track so that every signal pin lies on an M4 track. The
placed design then meets the clock::

    worst slack max 22.50
    u_xform.u_normalizer.r_re[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  869.9  847.4   22.5 (MET)

The same figures came out of ``make ci-flow`` from an empty build folder on ``97698f0``, whose RTL is
that of ``ba30d33``.

==== ======== ================================================ ========= ===========
run  RTL      flow                                             slack(ps) TNS (ps)
==== ======== ================================================ ========= ===========
A    7829b45  stock placement stage, stream pins spread        -343      -9,692
B    7829b45  A, reset synchronizer kept as a module           -191      -9,788
C    7829b45  B, setup repair after placement, pins packed     -190      -424
D    ba30d33  C, module setting dropped, macros on tracks      +22.5     0
==== ======== ================================================ ========= ===========

Run D has 17,364 scan flops in chains of 1,085 and 1,086 cells with 40 lockup latches, and passes the
floorplan, constraint and equivalence checks. Synthesis to placement takes 69 s. Nothing was routed,
so wires, the clock tree and hold are still estimates or absent in these figures.
