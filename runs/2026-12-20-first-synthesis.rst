First synthesis and the lane count
==================================

The plan sizes the block at about 52,000 logic cells and lets trial synthesis pick LANES, the number
of assignment pixel lanes, from 4, 8 or 16. The rule is that LANES takes the value whose synthesized
netlist lands nearest 52,000 logic cells (every cell but the 14 SRAM macros), and that the planned
size is corrected, never padded, when even the smallest count misses it. We skipped 16, since at 8
lanes the best-error memory is already fully used and more lanes add area without speed.

Each netlist came from ``make synth`` (slow-corner LVT and RVT Liberty, the functional SDC, registers
kept as written). The LANES=4 run used a scratch copy of the RTL in the build folder with only the
``localparam`` changed::

    make synth BUILD=build/trial/lanes4 RTL_FILELIST=build/trial/lanes4/files.f

Results
-------

We synthesized twice: on the first integrated RTL, and again after the twiddle products got a
pipeline cycle of their own and the handshake outputs a reset register of their own.

======== ======= ============= ========= =================== ===================
RTL      LANES   logic cells   registers logic area (um2)    worst path
======== ======= ============= ========= =================== ===================
7829b45  8       68,037        16,959    10,111              130 ps short
7829b45  4       65,225        16,596    9,763               108 ps short
ba30d33  8       68,720        17,418    10,253              105 ps short
ba30d33  4       67,096        17,055    10,014              not read
======== ======= ============= ========= =================== ===================

Logic area is the netlist's area less the macros' 18,717 um2 (Liberty areas). The shortfall is
synthesis' own estimate of the laid-out clock at 941 ps; the placed design met the clock (see the
first placement record). Synthesis takes 16 to 23 s on 8 threads.

Decision
--------

Both counts miss 52,000 by far, and they lie only 2.4% apart. The design holds about 17,000
registers, most of them in the engine's delay lines, the transform pipeline and the candidate and
vector buffers, so the lanes are a small part of the block, not the dominant one that the plan
expected. By the rule LANES=4 is the nearer value (67,096 against 68,720 cells), and the planned
size has to move to about 67,000 logic cells either way.

LANES is set to 4 in the RTL. At 4 lanes the assignment of a block takes about twice the pass
cycles, which still hides under the engine's 24,576 cycles: all ten top-level bench runs pass with
LANES=4, and the workload run gives the same 24,913 cycles a block as with 8 lanes. The placement
records before this change are for LANES=8.
