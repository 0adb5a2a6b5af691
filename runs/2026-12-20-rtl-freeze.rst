RTL freeze
==========

The RTL is frozen at commit ``2ac90e2``, which removed the scan bypass of the core reset. The runs
below took that RTL from synthesis to GDS and through the whole sign-off, and none of them called for
another RTL change. Later RTL changes need a reason from a report, a review or a failing test.

What the frozen RTL has passed
------------------------------

================================================ =============================================
check                                            result
================================================ =============================================
bench, ten runs (sign-off bench)                 10 of 10, 14 s of simulation, 24,913 cycles
                                                 a block
coverage (sign-off)                              97.6% of lines, 95.1% of branches
mutants (sign-off, default draw)                 29 of 30, 18 of 20 in control logic
gate-level bench (sign-off gatesim)              20 of 20, synthesized and final netlists
MBIST through the TAP, final netlist             15 of 15 runs, each faulted macro named,
                                                 11,125 cycles
four-state reset run, final netlist              pass, no control output unknown
scan shift, final netlist                        16 chains shift
================================================ =============================================

Coverage runs in continuous integration with the other function checks (``make ci-function``).

The outline joins the limits at this freeze: a die of 290.68 x 207.63 um (1.4:1), with a core of
288.52 x 205.47 um, which puts the routed design of sign-off run 3 at 53.16%. The routed design holds
12,144.6 um2 of standard cells and 258.3 um2 of taps (no fill or decap) and 19,112.1 um2 of macros.
