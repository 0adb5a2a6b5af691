SRAM clocks and hold repair
===========================

These runs rebuilt the design at LANES=4 (67,096 logic cells, placed at 49.8% with +18.9 ps of setup
slack against ideal clocks) and worked on the clock tree stage, whose trial on the LANES=8 placement
had needed 8,160 hold buffers against the 5,000 that the design review budgets (DR-9).

Cause
-----

The trial hung each SRAM clock pin on the leaf net of the address register at its pins, as the plan
says. We built the tree again in a scratch session, left the SRAMs on those leaves and timed the
macro inputs at the fast corner before any repair. Every macro missed hold, by 16 to 110 ps::

    u_tr0.u_macro     hold -16.5 at u_tr0.u_macro/wd_in[68]
    u_tile1b.u_macro  hold -58.7 at u_tile1b.u_macro/we_in
    u_cand.u_macro    hold -110.3 at u_cand.u_macro/wd_in[58]

The worst path of ``u_tile1b`` shows why::

    191.4 ^ clkbuf_leaf_263_clk/Y              launch leaf of u_tile1b.macro_we
     40.3   u_tile1b.macro_we$_DFF_P_/QN        clock to output at FF
    220.3 ^ clkbuf_leaf_145_clk/Y              the address register's leaf
     46.7 ^ u_tile1b.u_macro/clk                wire and pin of the macro
     50.0   library hold time

The fakeram clock pin loads 25 fF, so a leaf that drives it as well as its registers gives the macro
its edge up to 47 ps after the registers, and the macro's 50 ps of hold comes on top. The write data,
enable and address registers of one macro also sit on several leaves, so the one that the address
register picks is not the earliest. About four delay cells on each of about 2,000 inputs follow.

Fix
---

The macro is now clocked earlier than its input registers, on a buffer of its own
(``flow/cts_repair.tcl``). After the tree is built, each SRAM gets a ``BUFx8`` on its clock pin. The
buffer's input starts on the address register's leaf and moves up the tree a level at a time, timed
at each level, until the macro's inputs meet hold by 15 ps at the fast corner, while its write and
read paths keep at least 150 ps of setup. Two earlier forms of the same idea failed:

* Putting the macro's pin on a higher net of the tree (run A) loaded that net with 25 fF and a long
  wire. The registers below it arrived up to 240 ps late, and the port budgets, which count from the
  mean arrival, failed by 176 ps.
* A buffer beside the macro (run B) still hung a long wire on the higher net. The tree below slowed
  by up to 84 ps, and setup ended at -49 ps after repair.

In run C the buffer stands on the pin of the chosen net nearest the macro, so the tree sees one
small load more, and the buffer drives the way to the macro. The register arrivals then move by
under 2 ps, and the macros land two to five levels up::

    clock tree: u_tr0.u_macro kept on clknet_3_0_0_clk, hold 15.5 setup 527.3
    clock tree: u_sp2.u_macro kept on clknet_leaf_1_clk, hold 63.1 setup 498.8
    clock tree: u_cand.u_macro kept on clknet_3_1__f_clk, hold 33.7 setup 405.7

The same runs bounded the tree (``-max_skew 25``), priced clock wires as M5 while it is built, routed
its trunks on M4 to M7, and repaired hold with a 5 ps margin. From the clock tree on, the flow reads
its own SDC (``flow/mikkeli_me_flow.sdc``) with ``scan_en`` and ``test_mode`` free, so that one
session repairs the shift, capture and TAP paths as well as the functional ones. Reading that SDC on
top of the placement's left the functional case analysis in force, which the first sign-off run
found (see the routing record). The hook now removes it first.

Results
-------

All runs are at the slow corner for setup and the fast corner for hold, on placement estimates
after the clock tree stage's repair.

===================================== ========= ========= ========== ============ ===============
run                                   setup     hold      tree skew  hold buffers violating ends
===================================== ========= ========= ========== ============ ===============
trial, LANES=8, SRAM on the leaf      -13.4 ps  +2.5 ps   29.9 ps    8,160        1,993
A  LANES=4, pin on a higher net       -175.6 ps +2.3 ps   15.7 ps    4,608        1,338
B  own buffer beside the macro        -49.2 ps  +6.2 ps   15.7 ps    1,623        520
C  own buffer at the tap              +3.2 ps   +5.7 ps   15.7 ps    845          344
C, case analysis removed (final)      -40.6 ps  +6.9 ps   10.5 ps    1,100        348
===================================== ========= ========= ========== ============ ===============

The last row times the reset bypass and the ``scan_en`` paths into clock gates at speed for the first
time, and its setup misses were repaired at global route (+9.4 ps there, +10.0 ps in the flow's final
report). Global route added 1,135 hold buffers on the routed estimates, so the routed design holds
2,235 hold buffers in all, under the 5,000 budgeted. On the smaller outline that the routed run
then set, the same stages gave 1,305 and 1,889, 3,194 in all. The tree skew is the tree builder's own figure
(latency 421 to 432 ps at the slow corner, registers only). The SRAMs sit 150 to 300 ps ahead of it
on purpose, so skew reports that count the macro pins show far more.

Not checked here: hold with extracted wires, which the sign-off runs give, and whether a lower aim
than 15 ps would save more buffers. Global route's repair pads ends that already meet hold (477
buffers brought the worst end to +8 ps, and it went on to 1,429 in the first routed run), which we
left as it is.
