Mikkeli-ME integration notes
============================

``mikkeli_me`` abuts the frame-store interface unit on its long south edge, which carries the tile
and vector streams. Clock, reset, register port, scan and TAP pins are on the west edge, and
nothing enters from the north or east. The ports, registers and TAP instructions are in the
interface document, and the plan in the specification.

Pins
----

The south edge follows the neighbour's bit order. The west edge keeps its pins below the north
macro band.

=====  ======================  ============================================================
Edge   Direction               Order
=====  ======================  ============================================================
south  west to east            ``tile_valid``, ``tile_ready``, ``tile_tag[0]`` to
                               ``tile_tag[15]``, ``tile_data[0]`` to ``tile_data[127]``,
                               then east of the tile macros ``vec_valid``, ``vec_ready``,
                               ``vec_data[0]`` to ``vec_data[63]``
west   south to north          ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_in[15]``,
                               ``scan_out[15]``, then ``scan_en``, ``clk``, ``rst_n``,
                               ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[0]`` to
                               ``reg_addr[7]``, ``reg_wdata[0]`` to ``reg_wdata[31]``,
                               ``reg_rdata[0]`` to ``reg_rdata[31]``, ``tck``, ``tms``,
                               ``tdi``, ``tdo``, ``trst_n``
=====  ======================  ============================================================

The south edge has 212 pins and the west edge 115. ``flow/pin_order.tcl`` holds this order, and
the pin-order view records it.

Power arrives on M8 and M9 from bumps on a 50 um grid, VDD and VSS alternating as a checkerboard,
and the block draws its supplies only there. The block's own grid is held to a static drop of 2.4%
at the sustained workload's power, so the chip must fit its own share of the 3% limit into the
package and bump network.

Clocks and resets
-----------------

``clk`` arrives as a single clock at 941 ps with at most 28 ps of setup uncertainty. ``tck`` is
asynchronous and at most 25 MHz. ``rst_n`` may be asserted and released at any time, since both of
its edges are synchronized inside, but it acts only while ``clk`` runs and must stay low across two
rising ``clk`` edges to be seen for certain. The neighbour sees ``tile_ready`` and ``vec_valid``
fall at the third rising ``clk`` edge after ``rst_n`` falls, and transfers at that edge and the ones
before it still complete. ``trst_n`` resets only the TAP. It is released with ``tms`` high, as
IEEE 1149.1 expects, so the controller stays in Test-Logic-Reset whichever ``tck`` edge the
release meets.

In functional operation ``scan_en`` must be 0. ``rst_n`` reaches only its synchronizer in every mode,
so in scan capture too the core reset follows it three ``clk`` edges late, and the tester can also
load the reset register through the chains.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's port registers, so the chip's
clock tree must deliver ``clk`` to the block and to the neighbour with the skew that the
neighbour's budget assumes. Every minimum delay is 0.

==============  =========================  ==========================
Ports           Input delay (max)          Output delay (max)
==============  =========================  ==========================
tile_*, vec_*   425 ps                     425 ps
reg_*           470 ps                     470 ps
scan_*          40% of the shift period    40% of the shift period
tdi, tms, tdo   40% of the tck period      40% of the tck period
==============  =========================  ==========================

Test
----

The TAP is chained by the chip, with a 4-bit instruction register. Scan uses sixteen chains,
``scan_in[i]`` to ``scan_out[i]``, shifted at up to 100 MHz with ``scan_en`` at 1 and
``test_mode`` set through SCAN_CONFIG. The flow writes the chain order as a hand-off file
(``scan_chains.rpt``). ``scan_out`` is the last cell of each chain and is undefined in functional
operation, so the chip must not use it there.

Memory BIST runs from the TAP. Starting it takes one instruction scan and a 1-bit data scan (16
``tck`` cycles), and reading the result one instruction scan and a 16-bit data scan (31 ``tck``
cycles), against 10,246 ``clk`` cycles for the run itself. With one status read after the run,
the whole test takes about 12,300 ``clk`` cycles at 941 ps and 25 MHz.
