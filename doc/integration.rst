Mikkeli-ME integration notes
============================

``mikkeli_me`` is one flat ASAP7 block that abuts the frame-store interface unit with its long south
edge, which carries the tile and vector streams. Clock, reset, register port, scan and TAP pins are
on the west edge, and nothing enters from the north or east. These notes are for the chip team that
places, powers, times and tests the block from its hand-off views. The ports, registers and TAP
instructions are in the interface document, and the plan behind the figures below in the
specification.

``make handoff`` builds every view into ``build/handoff/`` from the final layout and fails unless
their checks pass. From release 2.0 that layout is made from the tree's own source. Releases 1.0.1,
1.1 and 1.2 are built from their release commits by ``make release-1.0.1``, ``make release-1.1`` and
``make release-1.2``, each in a worktree under ``build/releases/`` with its final DEF checked against
the release's SHA-256, and ``make handoff`` run in that worktree builds the release's views.

Release 2.0.1: scan_en timed in shift
-------------------------------------

Release 2.0.1 is release 2.0's layout with one change to the constraints. Shift mode leaves
``scan_en`` free, so the sign-off times every path from it against its 40% budget of the 10 ns
period, to the test enable of all 17,033 scan flops and 39 clock gates, and the shift models give
it setup and hold arcs against ``clk``. In release 2.0 every mode held ``scan_en`` by case
analysis, so no sign-off report timed it and no model had an arc on it.

=========================================  ===================================================
Item                                       Release 2.0.1 against release 2.0
=========================================  ===================================================
Layout, netlist, GDS, SPEF, pins           unchanged, the same final DEF
Scan chain definition, TAP map             unchanged
Shift SDC                                  ``scan_en`` free, with its 40% input budget
Shift timing models                        setup and hold arcs on ``scan_en``
Other modes' SDCs and models               ``scan_en`` held at 0, as before
=========================================  ===================================================

The chip should take the new shift SDC and models, and time its own path to ``scan_en`` with
them. In the shift models at SS, at 20 ps on ``clk`` and on ``scan_en``, ``scan_en`` must settle
107 ps before a rising edge at the ``clk`` pin and hold for 174 ps after it (FF: 56 and 113 ps, from
the release 2.0.1 run's hand-off). The hold is positive because the block's clock tree delays the
edge at its registers. The capture edge after ``scan_en`` falls is one of those edges, so the
chip's scan timing must give ``scan_en`` that setup before it.

Release 2.0: laid out afresh
----------------------------

Release 2.0 has the function of release 1.2 and a new layout. Releases 1.1 and 1.2 were ECOs on the
layout of release 1.0.1, and PEAK_MIN reached their netlists through a patch applied to a copy of
the source at build time. From release 2.0 the RTL, the reference model, the bench and the design
description hold PEAK_MIN themselves, with the same bytes as that patched copy, and the block is
placed and routed again from them. The patch stays in ``eco/`` only as the record of how releases
1.1 and 1.2 were made.

The chip keeps its placement of the block. The outline, the pins and their order and the supply
straps are those of release 1.2, and the sign-off holds the new layout to release 1.2's ports, pins,
pin order and outline. The places of the cells, the clock tree, the scan chains and the wires are
new, so every view of the hand-off is new.

=========================================  ===================================================
Item                                       Release 2.0 against release 1.2
=========================================  ===================================================
Function, register map, port budgets       unchanged
Outline, pins, pin order, supply straps    unchanged, so the chip's bumps and routing to the
                                           block stand
Top module and view names                  ``mikkeli_me``, unchanged
TAP instruction map                        unchanged
Boundary cells                             the same rule and cells at every signal port but
                                           ``clk`` and ``tck``, now placed by the flow
Cell places, clock tree, wires             new
Scan chain definition                      new, so the chip's scan patterns must be generated
                                           again
Netlist, GDS, SPEF, SDC, timing models     new, from the new layout
=========================================  ===================================================

The top module is still ``mikkeli_me``, so the chip's instance binds to the new views without a
change. The sign-off calls the new level ``mikkeli_me_rev2``, but that name belongs to its
configuration only.

The scan chains are stitched afresh by placement, so their order, their lengths and the places of
the lockup latches differ from release 1.2's. Scan patterns made for release 1.2 will not shift
correctly through the new block, and the chip's patterns must be generated again from the new
netlist and scan chain definition. The TAP map is unchanged, so the sequences that set
``test_mode`` and run memory BIST stand as they are.

The pin table and the PIN sections of the abstract must equal release 1.2's byte for byte. With new
cells and wires inside, the timing models, the parasitics and the power differ from release 1.2's.
The models are compared with release 1.2's for each interface, and the load up to which each output
budget holds is measured again (see Comparing releases).

Release 1.2: boundary cells
---------------------------

Release 1.2 puts a boundary cell at every signal port of the placed and routed block of release 1.1
by a second ECO, with no change of function. Each input net inside the block now reaches one cell
within 10 um of its pin, and each output is driven by a cell of its own within 10 um of its pin,
whose transition stays under 150 ps at SS into 50 fF. The rule is stated in the specification's
floorplan section. The outline, the pins and their order, the supply straps and the place of every
cell of release 1.1 are unchanged. The ECO added its cells in free sites at the pins, removed 21
port buffers whose wire and loads, or place in an output path, a pin cell took over, and rerouted
only the nets that it touched.

What the chip gains: the models no longer hide a long wire behind an output pin or an input net
that grows with the chip's driver. An output now holds its transition at the 50 fF end of the
tables, and every input presents one cell's pin and a short wire. The chip no longer needs to buffer
the block's outputs next to their pins, which the notes of release 1.1 asked for.

Release 1.1: peak threshold
---------------------------

Release 1.1 adds one register, PEAK_MIN at offset 0x18, to the placed and routed block of release
1.0.1 by a functional ECO. The outline, the pins and their order, the supply straps and the place of
every cell of release 1.0.1 are unchanged, so the chip's placement, bumps and routing to the block
stand as they are. The ECO added its cells in free sites and rerouted only the nets that it touched.

What the chip gains: low-contrast blocks (sky, fades, flat graphics) give flat correlation surfaces
whose local maxima are noise, and their vectors could win the assignment on a few grey levels of
error. With PEAK_MIN above that noise such blocks give zero vectors for their own candidates and
take their neighbours' instead. How to set it: PEAK_MIN is signed, and a local maximum counts only
if its sample is at least PEAK_MIN. The reset value 0x8000 (-32768) passes every sample, so software
that never writes it sees the vector stream of release 1.0.1. A surface sample of a well-matched
block reaches about 2^14 (the specification's peak picker section gives 13,934 for a shift of
random pixels). No threshold was tuned on real pictures here: the right value depends on the
content and is the chip software's to choose. Write it between
frames or at any time: a block uses the value held when its forward column pass of tile B begins.
Offset 0x18 no longer reads 0; the unmapped addresses start at 0x1C.

The views of release 1.1 come from the ECO layout and passed the same checks as those of release
1.0.1 (the release 1.1 record). Its pin table and the pins of its abstract are the same as release
1.0.1's, byte for byte. Against release 1.0.1 the ECO moved setup at SS by 1.1 ps, hold at FF by
0.3 ps and the power by 0.06 mW.

Outline
-------

The die is 290.682 x 207.630 um with the long edge south. The core is inset by 1.08 um (four rows)
on every side and is 288.522 x 205.470 um, 761 rows of 0.27 um by 5,343 sites of 0.054 um. The
specification derives this outline in Floorplan and power. All coordinates here and in the hand-off
files count from the die's lower-left corner.

The fourteen SRAMs form a band along the north edge and a row of four in the middle of the south
half. Each sits in its wrapper as ``u_macro``, so the tile A macro of buffer 0 is
``u_tile0a.u_macro`` in the netlist.

==============================  ==================  ===================
Wrappers                        Macro               Place
==============================  ==================  ===================
``u_tile0a`` to ``u_tile1b``    fakeram_256x128     south row
``u_tr0`` to ``u_tr3``          fakeram_256x128     north band
``u_sp0`` to ``u_sp3``          fakeram_256x128     north band
``u_besterr``                   fakeram7_64x256     north band
``u_cand``                      fakeram_256x64      north band, east end
==============================  ==================  ===================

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

The south edge has 212 pins on M5, six tracks (0.288 um) apart. The 146 tile pins end about 8 um
west of the tile row and the 66 vector pins start 8 um east of it, so each group sits next to the
logic it serves. The west edge has 115 pins on M4, 0.96 um apart. Every signal pin is a 0.024 x
0.084 um shape at the die edge. ``flow/pin_order.tcl`` holds the order, ``flow/pins.tcl`` places
the pins, and the pin table of the hand-off gives the edge, layer, offset along the edge and centre
of each one as the final layout has it.

Power
-----

The block takes VDD and VSS from its M8 and M9 straps alone, and the chip feeds them from bumps
above. Below the straps the block has M1 and M2 rails along the rows, M5 and M6 straps 5.4 um apart
and M7 straps 10.8 um apart (``flow/power.tcl``).

=====  ==========  ======  ====================================  ====================================
Layer  Direction   Width   VDD centres                           VSS centres
=====  ==========  ======  ====================================  ====================================
M9     vertical    1.6 um  x = 8.58 um, then every 10 um to      x = 3.58 um, then every 10 um to
                           288.58 um (29 straps)                 283.58 um (29 straps)
M8     horizontal  1.6 um  y = 8.58 um, then every 10 um to      y = 3.58 um, then every 10 um to
                           198.58 um (20 straps)                 203.58 um (21 straps)
=====  ==========  ======  ====================================  ====================================

The M9 straps run from y = 1.071 to 206.559 um and the M8 straps across the core. In the DEF the
supply pins are the M9 straps, and the abstract adds the M8 straps as a second port of each.

The block was signed off with bumps on a 50 um grid with 16 um pads, VDD and VSS alternating as a
checkerboard. ``flow/bump_sources.tcl`` centres as many whole pads on the die as it holds, which is
6 columns by 4 rows at x = 20.341 + 50i um and y = 28.815 + 50j um. A bump is VDD where i + j is
even, so the south-west one is VDD. Each bump feeds the M9 straps of its own net under its pad, and
the script writes those points into ``power.sources`` of the sign-off configuration. The chip must
put its bumps at these positions, or the block's drop figure no longer applies.

The specification (Floorplan and power) sets the limit at 3% static drop per rail at 1.25 times the
power of a full-rate, high-detail stream. Drop scales with current, so the sign-off holds the block
to 2.4% at the workload's own power. The analysis takes the points under the pads as ideal supplies,
so the drop in the bumps, the package and the chip's own network is not part of the block's figure
and must be budgeted by the chip. The measured drop of each rail is in the project README, Targets
and results.

Over the block
~~~~~~~~~~~~~~

The block routes signals on M2 to M7 and puts its supply straps on M8 and M9 over the whole core.
The abstract therefore obstructs every layer from M1 to M9 over the whole outline, with a cut-out of
one spacing around each pin and strap so that the chip's router can reach them. On the side of a
pin that faces the core the obstruction reaches the pin, because the pin's own wire leaves it there. The chip routes no
signal across the block. Only the layers above M9 (V9 and Pad) are free, and the bump connection
comes down through them onto the M9 straps.

Clocks and resets
-----------------

=====  ==========================================  ===================  ==========================
Clock  Period                                      Uncertainty          Use
=====  ==========================================  ===================  ==========================
clk    941 ps (1.0625 GHz), 10 ns in scan shift    28 ps setup, 8 ps    core logic, SRAMs, BIST
                                                   hold
tck    40 ns (25 MHz) at most, asynchronous to     28 ps setup, 8 ps    TAP
       ``clk``                                     hold
=====  ==========================================  ===================  ==========================

The uncertainty is the same in every mode, and the jitter of the chip's clocks at the block's pins
must fit in the setup figure. Every input, ``clk`` among them, was timed as driven by a
BUFx4_ASAP7_75t_R with 4 fF on the pin, and every output drives 4 fF. The chip's driver at
``clk`` should be at least that strong, so that the slew entering the tree is no worse than
the one the block was signed off with.

Inside the block ``clk`` passes a buffer tree to every register and SRAM clock pin. Its mean
insertion delay and skew at the slow corner are in the project README, Targets and results. The
sign-off keeps every port register within 5% of the period of the mean arrival (47 ps for ``clk``).

``rst_n`` may be asserted and released at any time and needs no timing relation to ``clk``. Both of
its edges are synchronized inside, through two flops and one more register, so it acts only while
``clk`` runs and must stay low across two rising ``clk`` edges to be seen for certain. Any low level
that a rising edge samples can start a reset, so the chip drives it free of glitches. The neighbour
sees ``tile_ready`` and ``vec_valid`` fall at the third rising ``clk`` edge after ``rst_n`` falls,
and transfers at that edge and the ones before it still complete. After the release, ``tile_ready``
and ``reg_ack`` can rise from the fourth edge. ``rst_n`` also clears the BIST results.

``trst_n`` resets only the TAP, asynchronously and at once. It is released with ``tms`` high, as
IEEE 1149.1 expects, so the controller stays in Test-Logic-Reset whichever ``tck`` edge the release
meets.

In functional operation ``scan_en`` must be 0. ``rst_n`` reaches only its synchronizer in every
mode, so in scan capture too the core reset follows it three ``clk`` edges late, and the tester can
also load the reset register through the chains. ``scan_out`` is undefined in functional operation
and must not be used there.

Port timing
-----------

The budgets below are the outside's share of the period at each port. Every minimum delay is 0.

==============  =========================  ==========================
Ports           Input delay (max)          Output delay (max)
==============  =========================  ==========================
tile_*, vec_*   425 ps                     425 ps
reg_*           470 ps                     470 ps
scan_*          40% of the ``clk`` period  40% of the ``clk`` period
tdi, tms, tdo   40% of the tck period      40% of the tck period
==============  =========================  ==========================

The stream and register budgets stay the same in scan shift, where the scan pins get 40% of the
10 ns period. ``scan_en`` is timed in shift mode only, which leaves it free, against 4000 ps of its
10 ns period. The other modes hold it by case analysis. ``tdo`` changes on the falling edge of
``tck`` and is taken on the next rising one.

The budgets assume 4 fF at every output. On release 2.0's layout, with a boundary cell at every
output, an output interface keeps its budget at SS up to 171 fF (streams) and 239 fF (register
port), and scan and TAP outputs beyond 400 fF, while the pin cells reach their 320 ps transition
limit at 140 to 142 fF, so 140 fF is the usable load of every output (``make output-load-reach`` on
the development build whose final DEF the release 2.0 run reproduced, ``49ac3ad1...``). Release
1.2's layout held to 112 fF (streams) and 136 fF (register port), release 1.1's outputs to 12 to
42 fF (the table under Comparing releases).

The budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin.
For example, with a mean insertion delay of L, a tile input must be stable at its pin L + 425 ps
after the clock edge at ``clk``, and the block keeps 941 - 425 - 28 = 488 ps for its own path to the
first register. The chip must therefore balance its tree so that the neighbour's registers see the
edge at the block's mean arrival, within the skew that the neighbour's budget assumes.

In the block's own constraints (``constraints/ports.tcl``) the sign-off's ``at_mean_arrival``
finds the register nearest that mean each time the SDC is read after the clock tree is built. The
standalone SDC of each mode in the hand-off sources nothing. Instead, every budget carries a
``-reference_pin`` on the clock pin of the register nearest the mean arrival at both corners, found
once on the final layout by ``flow/handoff_sdc.tcl``. That pin exists only in the hand-off netlist,
so the standalone SDC is read with that netlist and the hand-off SPEF, as
``flow/handoff_corners.tcl`` does. Beside the budgets it holds the clocks,
uncertainty, derates, case analysis and the bounds on the resets and on the crossings between the
clocks.

Timing the block
----------------

The chip times the block with its Liberty models, a late model for setup and an early model for hold
for each mode at each corner:

.. code-block:: tcl

   read_liberty -max mikkeli_me_func_ss.lib
   read_liberty -min mikkeli_me_func_ss_early.lib

The two files of a pair hold the same setup, hold, recovery and removal tables. Their clock-to-output
tables differ, since the late model holds the latest arrival at each output and the early model the
earliest. The arcs start at the ``clk`` and ``tck`` pins, so the insertion delay inside is part of
every arc, and the chip sets no latency for the block. The models carry no derates and no clock
uncertainty, and the chip applies its own. The block's sign-off used 5% on cells and nets and 10% on
the SRAMs (the timing constraints notes, Clocks and derates), and each model's check report lists how
much better the model reads than flat timing under those derates.

Every table entry is flat timing of the routed block with its extracted wires at that point, taken
by ``flow/model_timing.tcl`` in one session for each mode, corner and output load, and written into
Liberty by ``flow/model_liberty.py``.

===========================  ===================================  ==========================================
Arcs                         First index                          Second index
===========================  ===================================  ==========================================
Clock-to-output and output   Transition at the clock pin: 5, 20,  Output load: 1, 3, 10, 25, 50 fF
transition                   50, 100, 150 ps
Setup, hold, recovery and    Transition at the clock pin: 5, 20,  Transition at the data pin: 5, 12, 20, 35,
removal                      50, 100, 150 ps                      50, 80, 115, 150 ps
===========================  ===================================  ==========================================

The loads are measured with 20 ps at every input, and both transitions are swept at 3 fF, one at a
time. An entry off those lines is the sum of the two changes. This works because the clock
transition moves the insertion delay of the whole tree, while the load and the data transition act
on the port's own stage. The views are written from constraints without a driving cell or input
transition, so each pin takes the transition of the chip's own driver. An input pin's capacitance is
that of its net inside the block, wire and pins. An output pin has none, because its net inside the
block is part of the tables, so the table's load is the chip's load alone. Outputs carry a
``max_capacitance`` of 50 fF and inputs a ``max_transition`` of 150 ps, the ends of the tables.

Every output is driven by a boundary cell at its pin (from release 1.2), so its transition stays
under 150 ps at SS up to the 50 fF end of the tables. In release 1.1 some outputs reached their pin
over a long wire from a small buffer, ``scan_out[15]`` about 240 um from a BUFx3 with a rising
transition of 642 ps at 50 fF at SS.

Each of the five modes has its models. The case analysis of the mode is built into the arcs, and a
port that the mode holds constant has no arcs. ``scan_en`` is 0 in the func, mbist, capture and tap
models, so it has no arcs there. The shift models leave it free and give it setup and hold arcs
against ``clk``, which tell the chip how far ahead of a ``clk`` edge ``scan_en`` must settle, the
capture edge after its fall included. Only the shift models differ. The func, mbist, capture and tap models of release 1.0.1 came
out with the same tables, because ``test_mode`` and the mode's other settings change no path to or
from a port outside shift. In the models ``rst_n`` and ``trst_n`` have recovery and removal checks in place of
setup and hold.

``scan_en`` drives the test enable of all 39 integrated clock gates. OpenSTA passes no rising edge
through a clock gate whose enable or test enable is held at 1 by case analysis, and leaves the
registers behind it untimed. None of the five modes holds a gate's enable at 1, since shift leaves
``scan_en`` free. A chip that holds ``scan_en`` at 1 for its own shift analysis loses the 8 scan
inputs and 8 scan outputs whose chains begin or end behind a gate (``scan_in[0]`` to ``[6]`` and
``[15]``, ``scan_out[0]`` to ``[5]``, ``[14]`` and ``[15]``), and must set each held pin to
don't-care as ``flow/clock_gate_cases.tcl`` does, so that the clock passes on the gate's own arc.
The models' flat timing and the hand-off SDC's check run that step in every mode. The model check
fails a model in which any port but ``clk`` and ``tck`` lacks arcs, ``scan_en`` outside shift
aside.

The SS and FF SPEF carry the same wires. The platform's extraction rules hold a single corner, so
the two corners differ in their cell libraries only.

Scan
----

Scan uses sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, all in the ``clk`` domain, shifted at
up to 100 MHz (10 ns). The tester sets ``test_mode`` (SCAN_CONFIG, instruction 0x2, bit 0) through
the TAP, then holds ``scan_en`` at 1 to shift and at 0 to capture at 941 ps. The TAP stays out of
the chains.

The chains are cut from one ordering of the scan cells by placement, with lengths within 2% of each
other, and the definition gives the length of each. Each chain enters through the pin cell of its
``scan_in`` and leaves through that of its ``scan_out``. Both are non-inverting buffers, which the
definition passes through as it does every other buffer on the shift path. A lockup latch (DLLx1,
named ``scan_lockup_*``) sits wherever consecutive cells hang on different clock roots. It is
transparent while its clock is low and adds no shift cycle. Every scan cell is an SDFH, which has
only a QN output, so each cell inverts, and repair may have added inverters on the shift path too.
The definition gives each chain's count of inversions, and a chain with an odd count delivers at
``scan_out`` the complement of what entered at ``scan_in``.

The scan chain definition is written by ``write_scan_chains`` in ``flow/scan_trace.tcl``, and its
reader is ``tests/scan/chains.py``. Each chain has a header line followed by its stages in shift
order, the stage next to ``scan_in`` first. A stage is a scan cell with the clock root it hangs on,
or a lockup latch with the root it launches on and the root of the cell after it. A root is the
``clk`` port or the clock gate cell that drives the cell's clock net through the tree. Text after
``#`` is a comment.

.. code-block:: text

   chain 1 scan_in[1] scan_out[1] length 812 lockups 1 inversions 812
   cell u_loader.beat_reg_0_ SDFHx1_ASAP7_75t_R root clk
   lockup scan_lockup_4 DLLx1_ASAP7_75t_R from clk to u_xform.u_lane0_gate.u_icg
   cell u_vector.slot_reg_0_ SDFHx1_ASAP7_75t_R root u_xform.u_lane0_gate.u_icg

``length`` counts the scan cells, ``lockups`` the latches and ``inversions`` the inverting stages
between the two pins. The example shows the form only, and its counts are not those of this block.

Memory BIST
-----------

BIST runs from the TAP with both clocks running and both resets released. The instruction register
is 4 bits wide, and instructions and data shift least significant bit first.

1. Load MBIST_CONTROL (0x3) and shift a 1 into its 1-bit register. The run begins at the third
   ``clk`` edge after Update-DR. It starts on a rising level only, so if the register already holds
   1 from an earlier run, shift a 0 first.
2. Wait. A run ends 10,246 ``clk`` cycles after it starts.
3. Load MBIST_STATUS (0x4) and shift out its 16 bits, the first Capture-DR at least three ``tck``
   cycles after the Update-DR that started the run. Until then the flags of the previous run can
   still show. Repeat until done reads 1.
4. Read the result before ``rst_n`` is asserted, since the core reset clears it.

The status word is {running, fail[13:0], done}. Done and running reach the TAP two ``tck`` cycles
late, and the fail flags read 0 until done is 1. A clean run reads 0x0001. A fail flag at 1 means
that some read of its macro returned a wrong word.

=====  ==============  =====  ==============  =====  ==============
Bit    Wrapper         Bit    Wrapper         Bit    Wrapper
=====  ==============  =====  ==============  =====  ==============
1      ``u_tile0a``    6      ``u_tr1``       11     ``u_sp2``
2      ``u_tile0b``    7      ``u_tr2``       12     ``u_sp3``
3      ``u_tile1a``    8      ``u_tr3``       13     ``u_besterr``
4      ``u_tile1b``    9      ``u_sp0``       14     ``u_cand``
5      ``u_tr0``       10     ``u_sp1``
=====  ==============  =====  ==============  =====  ==============

Starting a run takes one instruction scan and a 1-bit data scan (16 ``tck`` cycles), and a status
read one instruction scan and a 16-bit data scan (31 ``tck`` cycles). With one read after the run,
the whole test takes about 12,300 ``clk`` cycles at 941 ps and 25 MHz. The count that our BIST
simulation measures while it polls the final netlist is in the project README, Targets and results.

The TAP instruction map of the hand-off has one row for each of the 16 opcodes, with these columns.

=================  =====================================================================
Column             Contents
=================  =====================================================================
opcode             The instruction code as a sized hex number, such as ``4'h3``
instruction        IDCODE, SCAN_CONFIG, MBIST_CONTROL, MBIST_STATUS or BYPASS
data_register      The register that the instruction selects
length             Its length in bits
reset_value        Its value after Test-Logic-Reset, or after the core reset for the status
capture_value      What Capture-DR loads, as a constant, the register itself, or for the
                   status its fields and the value after a clean run
description        A short description, with the block signals that a register drives
=================  =====================================================================

Estimates
---------

The SRAM Liberty views are typical only, and every corner reads the same file. Three results rest on
them and are estimates. First, paths into and out of the macros, which the sign-off timed with 10%
derates on the macros and the timing models take at both corners from the same typical view. No
port arc passes through a macro, because each wrapper registers the macro's inputs and its read
data (the specification, Memories). Second, SRAM power, for which the sign-off adds the
specification's estimates of 3.0 mW for each 256x128 macro, 2.5 mW for the 64x256 and 1.5 mW for
the 256x64. Third, the macros' share of the static drop, which follows from that power.

Hand-off views
--------------

Every file is in ``build/handoff/``. A mode is func, mbist, capture, shift or tap, and a corner ss
or ff.

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - File
     - Contents
     - Made by
     - Checked by
   * - ``mikkeli_me.gds``
     - Merged layout of the final run, SRAMs as empty cells
     - ``handoff-gds``, a copy of the final GDS
     - The sign-off's DRC, on a sample of windows that its report names, and its LVS, which traces
       the metal to the cells' pins and extracts no devices. Both take the SRAMs as black boxes
   * - ``README``
     - SRAM placements, and notes on the parasitics and constraints
     - ``handoff-gds``, ``flow/handoff_readme.tcl``
     - States whether the last sign-off run checked this GDS, by its SHA-256
   * - ``mikkeli_me.v``
     - Final netlist without tap, fill and decap cells
     - ``handoff-netlist``, ``flow/handoff_views.tcl``
     - ``check-handoff-netlist``, the same ports and the same instances, masters and connections as
       the final netlist that the gate-level simulation and equivalence check read
   * - ``mikkeli_me_pins.csv``
     - Port, direction, use, edge, layer, offset and centre of every pin
     - ``handoff-pins``, ``flow/handoff_views.tcl``
     - ``check-pin-order``, every signal port once, each edge in the order of
       ``flow/pin_order.tcl`` on its layer, no two pins at one offset
   * - ``mikkeli_me.lef``
     - Abstract with the outline, the pins, the M8 and M9 supply straps and obstructions on M1 to M9
     - ``handoff-abstract``, ``flow/abstract.tcl``
     - ``check-abstract``, against the final DEF. The outline, each signal pin's direction, use, layer
       and rectangle, and the VDD and VSS ports match the DEF, whose M8 and M9 straps match the Power
       table. Every wire, via and pin shape of the DEF on M1 to M9 lies under an obstruction or a pin,
       and no obstruction covers a pin. Metal inside the standard cells and SRAMs is not in the DEF and
       is not checked
   * - ``mikkeli_me_ss.spef``, ``mikkeli_me_ff.spef``
     - Parasitics of the final layout
     - ``handoff-spef``, ``flow/handoff_spef.tcl``
     - Through ``check-handoff-sdc``, which times with them
   * - ``mikkeli_me_<mode>.sdc``
     - Standalone constraints of each mode
     - ``handoff-sdc``, ``flow/handoff_sdc.tcl``
     - ``check-handoff-sdc``, on the hand-off netlist and SPEF. The SDC sources nothing, its worst
       slacks and each port's slack lie within 0.5 ps of the original SDC, every port is timed for
       setup, and its worst slacks lie within 5 ps of the sign-off's. It releases any clock gate
       that the mode holds open, as the models' timing does
   * - ``mikkeli_me_<mode>_<corner>.lib``, ``mikkeli_me_<mode>_<corner>_early.lib``
     - Late and early timing models of the five modes at SS and FF
     - ``handoff-timing-models``, ``flow/model_timing.tcl`` and ``flow/model_liberty.py``
     - ``check-timing-model``, every port arc of each model within 2 ps of flat timing, either way,
       at 4, 12 and 35 fF on every output and 10 and 75 ps at every input, clocks included. None of
       these is an index point of the tables. Every port but ``clk`` and ``tck`` has arcs in every
       mode, flat and in the model, except ``scan_en``, which has them in shift only
   * - ``mikkeli_me_scan_chains.txt``
     - Scan chain definition
     - ``handoff-scan-chains``, a copy of the definition that ``scan-sim`` passed on
     - ``scan-sim`` on the final netlist, with zero-delay cells. The definition matches the
       netlist stage by stage, and every chain shifts a flush, a pattern and a walking one at
       100 MHz with its length and inversions
   * - ``mikkeli_me_tap.csv``
     - TAP instruction map
     - ``handoff-tap-map``, ``scripts/tap_map.py`` from the TAP's RTL
     - ``tap-map-sim`` on the RTL and on the final netlist. For each row the bench measures the
       length, checks the reset and capture values, reads back a written register and reads the
       status after a clean run

The GDS holds each SRAM as an empty cell named after its master, fakeram_256x128 (12 instances),
fakeram7_64x256 (one) and fakeram_256x64 (one). The chip merges the macro layouts into these cells.
The hand-off README lists every instance with the lower-left corner of its placed outline and its
orientation, as in DEF.

Comparing releases
------------------

Three scripts compare a new release with an old one for the chip. All of them read views as they are
and never start the layout.

``make compare-models OLD_HANDOFF=DIR NEW_HANDOFF=DIR`` compares the late timing models of two
hand-off folders (``NEW_HANDOFF`` defaults to ``build/handoff``, and ``OLD_RELEASE`` and
``NEW_RELEASE`` name the columns). Each interface is read from the mode that times it: streams and
the register port from func, scan from shift and the TAP from tap, at SS and FF. For the inputs we
give the largest capacitance of any pin. For the outputs we give the largest clock-to-output delay
and the largest output transition of any pin, over rise and fall, at 4 fF and at 50 fF. The tables
are read bilinearly in the clock pin's transition (``input_net_transition``, 20 ps by default, an
index point) and the load, as the timer reads them. On release 1.1's func model at SS it gave the
delays and transitions that OpenSTA reports for tile_ready and vec_data[25], at 20 and 35 ps. A load beyond the tables' last index is
an error, unless ``--extrapolate`` is given, in which case the value is marked and a note lists the
outputs. A pin that one release has and the other lacks, or an arc that lacks a table, is an error.
The shift models of releases 1.0 to 1.1 have no arc on 8 ``scan_out`` bits (see Timing the block),
so the script counts the outputs without an arc in a row of its own.

``make compare-release-views OLD_HANDOFF=DIR NEW_HANDOFF=DIR`` checks that a release keeps the
old one's pins. The pin table must be equal byte for byte, and so must every PIN section of the
abstract (from ``PIN name`` to ``END name``), in the same order. The rest of the abstract (size,
obstructions) is not compared. One PASS or FAIL line is printed for each view, with the first line
that differs, and a missing view fails. ``make compare-release-views-selftest OLD_HANDOFF=DIR``
compares the folder with itself and then with copies in which ``clk`` has moved one M4 track, once in
the abstract and once in the pin table, and with a copy that lacks the abstract. Each copy must fail
on its changed view alone.

``make output-load-reach`` times the final layout (``FINAL_DEF``, ``FINAL_SPEF``, and
``FINAL_NETLIST`` next to the DEF) at SS with each of 4, 50, 100, 200 and 400 fF
(``OUTPUT_LOADS``) on every output. The budgets are resolved first with the wires read, as sign-off
does, so they count from the register that sign-off picks. Each load then gets its own timer session
on a SPEF copy that carries the load, because the timer ignores a later ``set_load`` on a port once a
SPEF has been read. For each interface we give the worst setup slack of the register-to-output
paths and the worst port transition at each load. The load at which the slack reaches zero is
interpolated linearly between the sweep's loads. The usable load is also bounded by the drivers'
``max_capacitance``, less the wire and pin load already on the net, and by the load at which the
port transition reaches the driver's ``max_transition``. The report is
``build/own-checks/output_load/reach.rpt``. With 4 jobs of one thread each the run takes about
13 minutes.

For release 1.2 these are the figures at SS, from ``make output-load-reach`` on the development
build whose final DEF the release 1.2 run reproduced (``04ca4828...``), and on release 1.1's layout. Every output is driven by its BUFx6f_ASAP7_75t_L pin
cell (max_capacitance 184 fF, max_transition 320 ps). Release 1.1's own drivers are listed for
comparison.

=========  =================  ====================  ========================  ============  ============
Interface  Budget holds to    Transition 320 ps at  max_capacitance allows    Usable, 1.2   Usable, 1.1
=========  =================  ====================  ========================  ============  ============
streams    112 fF (1.1: 38)   135 fF (1.1: 19)      184 fF (1.1: 68)          112 fF        19 fF
register   212 fF (1.1: 67)   136 fF (1.1: 33)      184 fF (1.1: 88)          136 fF        33 fF
scan       over 400 fF        137 fF (1.1: 12)      184 fF (1.1: 58)          137 fF        12 fF
tap        over 400 fF        143 fF (1.1: 42)      184 fF (1.1: 92)          143 fF        42 fF
=========  =================  ====================  ========================  ============  ============

Release 2.0 is compared with release 1.2 in the same way: its models by ``make compare-models``
against release 1.2's hand-off folder built from its commit, its loads by ``make output-load-reach``
on its own final layout, and its pins by ``make compare-release-1.2-views``. In the release 2.0 run
the pin table and the 329 PIN sections of the abstract were release 1.2's byte for byte. The worst
pin of each interface in the late models at SS:

=========  ==============================  =====================  =====================
Interface  Quantity                        Release 1.2            Release 2.0
=========  ==============================  =====================  =====================
streams    input capacitance               2.39 fF                1.15 fF
streams    clock to output at 4 / 50 fF    659.9 / 704.5 ps       631.2 / 664.9 ps
streams    output transition at 50 fF      117.3 ps               116.7 ps
register   input capacitance               1.51 fF                1.09 fF
register   clock to output at 4 / 50 fF    537.4 / 572.6 ps       508.2 / 550.9 ps
register   output transition at 50 fF      116.0 ps               111.7 ps
scan       input capacitance               0.79 fF                1.09 fF
scan       clock to output at 4 / 50 fF    641.4 / 676.4 ps       670.1 / 712.8 ps
scan       output transition at 50 fF      117.5 ps               111.6 ps
TAP        input capacitance               0.98 fF                1.08 fF
TAP        clock to output at 4 / 50 fF    233.7 / 277.1 ps       225.7 / 268.1 ps
TAP        output transition at 50 fF      114.8 ps               111.1 ps
=========  ==============================  =====================  =====================

On release 2.0's layout every output keeps its budget up to 171 fF (streams), 239 fF (register
port) and beyond 400 fF (scan, TAP), and the pin cells reach their 320 ps transition at 140 to
142 fF, so the usable load is 140 fF on the streams and 142 fF on the others.
