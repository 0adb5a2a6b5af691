Hold repair and clock latency
=============================

Sign-off run 4 signed off the layout of ``bbd7b47`` with 3,194 hold buffers (1,305 from the clock
tree stage and 1,889 from global route) and a clock tree that reached the registers about 400 ps
after the ``clk`` pin, over 40% of the 941 ps period. These runs found why each was so high, changed
the flow for both, and checked the result with the sign-off's slack check on every trial and then
with the whole sign-off from a clean checkout (sign-off run 5). All trials start from the placement
of ``bbd7b47``, which the later commits leave as it is, and repeat exactly at a fixed thread count.

Hold repair
-----------

We replayed global route on the clock tree of ``bbd7b47`` (trial e0). It reproduced the 1,889 hold
buffers exactly. Its table shows the repair working on a handful of ends while the count climbs::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -28.591 | -1932.781 | u_tr0.rdata\[126\]$_DFF_P_/D
            1 |       0 |     450 |            0 |    +0.1% | -19.527 | -457.500 | u_tr0.rdata\[44\]$_DFF_P_/D
           20 |     259 |    1477 |            0 |    +0.4% | -12.993 | -49.183 | u_tr0.rdata\[74\]$_DFF_P_/D
        final |     412 |    1889 |            0 |    +0.5% |   9.055 |   0.000 | u_xform.u_engine.u_stage1.out_re\[11\]$_DFF_P_/SI

Only 183 ends missed the 5 ps margin. The router's repair also keeps slack in hand at ends that
already meet the margin narrowly, and it has an option that stops this. With it (trial e1) the same
stage inserted 312 buffers and left the worst end at +5.4 ps, on the margin, with the same setup
slack (+21.7 ps). The corner and the set of ends were not the cause: both runs repair with the slow
and fast corners loaded, over the same ends of all modes. The option is added to the flow's repair
helper by a hook in ``tools/``, so the clock tree stage and global route both stop at the margin.

Stopping at the margin showed how far the estimates stand from extraction. With a 5 ps margin (trial
c1) one scan input path missed hold at sign-off::

    fail hold/func/FF: -0.001269 ns (at least 0), scan_in[8] to u_tile0a.macro_wdata[3]$_DFF_P_/SI;
    1 of 35647 endpoints miss, by 0.001269 ns in all

With a 10 ps margin (trial c3) every mode met hold at FF with +7.4 ps, so the margin is now 10 ps.

Clock latency
-------------

The full clock path of a register behind the FFT engine's clock gate at SS, on the layout of
``bbd7b47``, shows where the time went:

============================================== ========= ========= =====================================
stage                                           delay     arrival   note
============================================== ========= ========= =====================================
``clk`` pin (BUFx4 driver, 15 fF of wire)       35 ps     35 ps     pin on the west edge, root 55 um in
root ``BUFx12f_R`` and wire                     62 ps     97 ps     root at (46, 70)
three levels ``BUFx6f_R``, ``BUFx12f_R``        100 ps    197 ps    top of the tree, fanout 2 to 3
engine clock gate ``ICGx1_R``                   27 ps     224 ps    4,423 registers behind it
four levels ``BUFx12_R`` to ``BUFx16f_R``       204 ps    428 ps    the gate's own subtree
============================================== ========= ========= =====================================

The tree has 9 to 11 levels for 17,040 sinks, built of one RVT buffer family that the tree builder
chose itself ("the tree keeps to the families of BUFx10_ASAP7_75t_R"). Each level costs 30 to 45 ps
at SS. The longest branch runs through the engine's clock gate, which holds a quarter of the
registers under a subtree of its own, and the builder balances every other branch to it with
single-fanout buffers (it reports the gate reached 232 ps before the last register). Trunks are
routed on M4 to M7 with the tree's default rules. The SRAMs hang on their own buffers two to five
levels up, so they are not on the longest branch.

We tried the changes to the tree's plan that this points to, on the clock tree stage alone, then
routed the promising ones:

=================================== =============== ========= ======= =========== ===========================
trial                               latency at      tree      clock   hold        result
                                    registers (SS)  skew      buffers buffers
=================================== =============== ========= ======= =========== ===========================
RVT tree, as in run 4               419 to 429 ps   9.6 ps    869     1,305 (a)   reference
e2: RVT tree, repair stops          419 to 429 ps   9.6 ps    869     1,104 (b)   same tree
c1: LVT buffer family               329 to 341 ps   11.5 ps   768     536 (b)     kept
c2a: c1, BUFx24 root                326 to 344 ps   17.6 ps   821     not run     no gain, more skew
c2b: c1, leaf slew 50 ps, 64 sinks  336 to 351 ps   14.6 ps   634     not run     later tree
c4a: c3, clock gates LVT x4         296 to 316 ps   20.5 ps   757     957 (c)     hold -0.8 ps at FF, dropped
=================================== =============== ========= ======= =========== ===========================

(a) clock tree stage only, repair padding ends; (b) clock tree stage, repair stopping at a 5 ps
margin; (c) both stages, 10 ps margin. Latencies are the tree builder's, on placement estimates.

Naming the LVT buffers cut 88 ps, with fewer buffers and hold buffers, because faster edges at the
SRAM clock buffers left fewer macro inputs short of hold. The pin now drives 6 fF to the root instead of
15 fF, which took its delay from 35 to 14 ps. A bigger root bought nothing.
The engine's clock gate drives the first buffer of its subtree (28 fF) and is the slowest cell on
the longest branch (49 ps with LVT buffers behind it). Sizing all 39 gates up to ``ICGx4_L`` (c4a)
took 30 ps off but nearly doubled the skew, took 4.3 ps from setup at SS and left one hold end
0.8 ps short at FF after routing, so we left the gates as the RTL has them.

What remains is depth. With leaves of up to 64 registers the tree needs about 270 leaf buffers, which
a binary top reaches in 8 or 9 levels, and the engine's 4,423 registers need four levels under their
gate. At 30 to 40 ps a level with LVT cells, this die needs about 330 ps. Cloning the engine's gate
into local gates would shorten that branch, but it changes the netlist, and we did not try it.

Results
-------

Sign-off figures of the layout of ``bbd7b47`` (run 4) and of the layout that the flow now builds
(run 5, commit ``4b16081`` from a clean checkout; trial c3 is the same layout, bit for bit):

=========================================== ================= =================
figure                                      run 4             run 5
=========================================== ================= =================
hold buffers (clock tree, global route)     3,194 (1,305,     812 (707, 105)
                                            1,889)
standard-cell area, taps excluded (um2)     12,144.6          11,884.7
routed utilization                          53.16%            52.72%
clock insertion, mean at SS                 397 ps            315 ps
clock skew at SS                            28.9 ps           19.5 ps
clock power                                 8.1 mW            7.8 mW
total power (SRAMs 82.0 mW, estimates)      121.4 mW          121.0 mW
worst setup at SS, func mbist capture tap   +32.1 ps          +27.5 ps
worst setup at SS, shift                    +706.6 ps         +713.8 ps
worst hold at FF, every mode                +8.7 ps           +7.4 ps
=========================================== ================= =================

The sign-off's clock figures are the mean arrival of ``clk`` at the register clock pins and the
spread of the port registers around it (port skew 7.6 ps against the 47 ps allowed), so they read
lower than the tree builder's figures above. Static drop rose from 1.94% to 2.07% on VDD (limit 2.4%),
worst now at a buffer of the LVT tree. Setup came out 4.6 ps lower, at +27.5 ps, and we did not trace
which change cost it. Every mode still closes at every corner.

Trial runs in the runs table, each with its stage reached and slack: e0, e1, e2, c1, c2a, c2b, c3, c4a.

Not checked: a lower hold margin between 5 and 10 ps, the clock gates sized one by one, and a
cloned engine gate.
