Clock tree trial on the first placement
=======================================

We ran ``make cts`` once on placement run D to see that the stage works and what it costs. The SRAM
clock pins leave the core clock while the tree is built, and each then joins the leaf net of the
address register at its pins, as the plan asks. The SDC is read again with ``clock_tree_built`` set,
so that the port budgets count from the mean clock arrival, and setup and hold are repaired with both
corners loaded (slow for setup, fast for hold).

The tree itself is small in skew::

    [INFO CTS-0901]  Latency 377.7 - 407.7 ps, skew 29.9 ps, largest slew at a register 37.9 ps, wire 25781 um
    [INFO RSZ-0046] Found 1993 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8159 hold buffers.

After repair::

    worst slack max -13.40
    worst slack min 2.53
    u_regs.reg_rdata[0]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_R) 1241.2 1254.6  -13.4 (VIOLATED)

================================ ============ ==============================
figure                           placement D  after the clock tree
================================ ============ ==============================
setup worst slack (slow)         +22.5 ps     -13.4 ps (2 endpoints)
setup TNS                        0            -26.3 ps
hold worst slack (fast)          not timed    +2.5 ps
clock buffers (clk)              0            799
hold buffers                     0            8,160
cell area                        12,146 um2   12,316 um2 before repair
================================ ============ ==============================

The hold buffers are what the design review foresaw for the SRAM inputs (DR-9), but 8,160 is well over
the 5,000 budgeted. The 1,993 endpoints are about as many as the SRAMs' address, control and
write-data pins (1,994), at about four buffers each, since the macros see the same edge as their
input registers and need 50 ps of hold. We did not list the endpoints one by one. Hanging the SRAM clocks one level higher in the tree would clock the macros earlier and take
most of that away, at some cost to the setup of the write paths. The two setup misses run from
``reg_addr`` (470 ps outside) through the register read decode into ``reg_rdata``.

Not checked: the utilization after hold repair, routing, and the modes other than func. This trial
decided nothing yet; it shows that the clock tree stage runs (73 s) and where the next work lies.
