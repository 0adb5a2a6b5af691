Mikkeli-ME design review
========================

Two reviews of the plan worked concrete cases through it before and during design work. The first
gave DR-1 to DR-19 and the second DR-20 to DR-23. A review of the plan of release 1.1, the peak
threshold added by a functional ECO, gave DR-24 to DR-27, and a review of the plan of release 1.2,
the boundary cells at the ports, gave DR-28 and DR-29. A review of the plan of release 2.0, the
block laid out afresh from its own source, gave DR-30 to DR-32. Each finding below held for the plan
as first written and is fixed in the specification, the RTL or the flow, except DR-32, which is
fixed in part, as its row says. The last column names the bench run, check or flow run meant to show
it, as listed in the test plan. The README says which of those runs pass today.

The fix of DR-26 held for releases 1.1 and 1.2. From release 2.0 the tree's RTL, model and bench
hold PEAK_MIN themselves, the patch in ``eco/`` records how those two releases were made, and they
are built from their release commits.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Block (r, c) overwrites column c of the candidate memory during block (r, c+1), which then
       reads column c as its upper-left and gets its left neighbour again.
     - The upper entry that a block reads is kept in a register and becomes the next block's
       upper-left.
     - bench run frame
   * - DR-2
     - serious
     - Nothing tells the block its position or a frame start, so edge blocks read neighbours from
       outside the frame, the previous row or the previous frame, or a never-written word.
     - The tag carries column, row, frame start, last column and first beat. Valid bits per
       column, cleared by reset and at a frame start; missing neighbours are skipped.
     - bench runs frame and reset_core, four-state reset run
   * - DR-3
     - serious
     - A 20-pixel pan reads past the tile edge, the address wraps into the next row's words and
       wrong vectors win.
     - Peaks are searched within 14 of zero, fitted vectors stay within 14.5 and every read stays
       inside the tile.
     - bench run pans
   * - DR-4
     - serious
     - With A x conj(B) the surface peak has the opposite sign of the offset that the assignment
       applies to B, so only zero motion works.
     - P = B x conj(A), so motion +d gives a peak at +d.
     - bench run shift (+5, -3)
   * - DR-5
     - serious
     - Reset during beat 300 lets the sender retire a beat that the loader then counts as beat 0
       of the next block, and every later tile is out of frame.
     - The handshake outputs are held low by the core reset, and the loader drops beats after a
       reset until a first beat.
     - bench run reset_core
   * - DR-6
     - serious
     - BIST started mid-block takes the macros while tiles still flow, and a core reset re-runs
       BIST from a start flag that stays high in the TAP.
     - The functional core is held in reset during BIST; the start request is edge-detected with
       the detector loaded during core reset, so a core reset aborts BIST and never restarts it.
     - bench run bist
   * - DR-7
     - serious
     - A half-pixel shift gives two equal samples that a strict test rejects; all-zero tiles give
       either a division by zero or no candidates and no vectors.
     - Ties are broken by displacement (see DR-22), a zero denominator gives offset 0, and
       missing peaks are zero vectors, so every block sends 1,024 words.
     - bench run shift (half pixel, zero tiles)
   * - DR-8
     - serious
     - An outline sized from synthesized cells ends at 56 to 59% after scan, hold and repair
       cells.
     - 53% is measured on the routed design, and the outline is set from the first routed run.
     - floorplan check on every routed run
   * - DR-9
     - serious
     - SRAM inputs at FF need about five hold buffers each when the macros sit on their own
       clock tree, about 10,000 in all.
     - SRAM clock pins hang on the register tree, input registers sit at each pin edge, and the
       north band is flipped so the pins face the logic.
     - hold at FF after clock tree synthesis and at sign-off
   * - DR-10
     - serious
     - Tile pairs stacked under the north band need 252 um in a 198 um die.
     - The tile macros form one row of two facing pairs in the middle of the south.
     - floorplan run and its picture
   * - DR-11
     - moderate
     - Eight lanes make eight vectors a cycle on the last pass, but the port takes one, and
       nothing stalls the lanes.
     - One vector a word, a FIFO, and lanes that stall while it is full.
     - bench runs workload and stalls
   * - DR-12
     - moderate
     - A flop behind a clock gate whose enable is low during reset keeps its old value.
     - The reset is ORed into every clock-gate enable.
     - four-state reset run with vec_ready low
   * - DR-13
     - moderate
     - BIST sweeping 256 addresses aliases the 64-word macro and names a good macro as failing.
     - Each macro is tested over its own depth.
     - MBIST simulation, clean and with a fault in each macro
   * - DR-14
     - moderate
     - Done and fail flags were captured straight from clk into tck.
     - Done crosses on two tck flops, and the fail flags are captured only when it is 1.
     - crossings check in the mbist and tap modes
   * - DR-15
     - moderate
     - A forward row pass's select cycle held a 16:1 byte select and two chained multiplies,
       about 1,080 ps.
     - w(x) w(y) is formed from the address while the macro is read, leaving one multiply.
     - placed timing at SS
   * - DR-16
     - moderate
     - The SRAM views are typical only and sign-off wants 10% derates on them.
     - 10% derate on the SRAM instances in every mode's constraints.
     - sign-off sdc check
   * - DR-17
     - moderate
     - With a checkerboard of bumps each rail's bump serves 5,000 um2, which scales to 2.4 to
       3.2% of drop against 2.4%.
     - M7 to M9 straps sized for it, drop checked from the floorplan on with the bumps as sources.
     - sign-off ir on every full run
   * - DR-18
     - minor
     - LANES chosen freely could straddle the 16-pixel words and 32-pixel rows.
     - LANES takes 4, 8 or 16 only.
     - first synthesis record in runs/
   * - DR-19
     - minor
     - The fit needs each peak's axis neighbours, which the picker may have released.
     - Each list entry keeps its four axis neighbours.
     - bench runs shift and workload (fitted vectors against the model)
   * - DR-20
     - serious
     - With a toggle as BIST start, a TAP reset after an odd number of BIST runs flips the toggle
       and starts BIST again in live traffic.
     - The start request is a level that trst_n clears, and BIST starts only on its synchronized
       rising edge.
     - bench run reset_tap (BIST run first, then trst_n mid-traffic)
   * - DR-21
     - serious
     - A reset asserted asynchronously at the port changes tile_ready, reg_ack and vec_valid
       between clk edges, inside the neighbour's setup window.
     - rst_n is synchronized at both edges, and the core reset and the port gating come from the
       synchronizer's output.
     - bench run reset_core (outputs change only at clk edges)
   * - DR-22
     - serious
     - Tested against neighbours before and after in scan order, a flat surface gives a peak at
       (-1, -1), whose neighbours all come earlier in scan order, so every vector becomes (-1, -1).
     - Before and after are defined by circular displacement, so a flat surface has no peak.
     - bench runs shift (zero tiles) and regs (the floor case)
   * - DR-23
     - serious
     - BIST started mid-block leaves the loader's position and the candidate valid bits, so after
       BIST the block finishes with BIST data in its tiles and reads erased neighbours as valid.
     - The functional core is held in reset during BIST, the blocks in progress are lost, and the
       loader waits for a first beat.
     - bench run bist
   * - DR-24
     - serious
     - The register port's input cone is the block's tightest. An OR per bit after the existing read
       multiplexer costs 31 to 49 ps at SS with derates, the 0x18 decode loads the same reg_addr
       nets, and a repair limited to new paths with no cell moved cannot win that back. A bare
       (reg_addr == 0x18) & PEAK_MIN term also lacks the read qualifier and the reset, so a write to
       0x18 or a core reset would put PEAK_MIN on reg_rdata.
     - The read term is qualified as the read sample is (request, no acknowledge, read, not in
       reset) and joins the last gate of each reg_rdata D cone by a swap in place to a cell of the
       same depth. The 0x18 decode takes reg_addr from buffers of its own on the port nets.
     - setup of the register-port cone at SS before and after the ECO, at placement and on the
       extracted wires (``make eco-timing``); bench runs regs and peak_min (writes and reads of
       0x18, unmapped neighbours), peak_min_resets and the four-state reset run with +peak_min
       (reads in the first cycle after each reset)
   * - DR-25
     - moderate
     - Offset 0x18 was documented as unmapped, and the register test wrote 0xFFFFFFFF there and
       expected 0 back. With PEAK_MIN the read returns 0x0000FFFF and the threshold stays at -1, and
       a read after reset returns 0x00008000, so reg_rdata differs from release 1.0.1.
     - 0x18 leaves the unmapped list, which starts at 0x1C; PEAK_MIN joins the register table and
       the reset reads; the register test's unmapped case moves to addresses that stay unmapped;
       equality with release 1.0.1 is claimed for the vector stream and the older registers only.
     - bench run regs on the RTL and the final netlist; the ten runs' vector checksums against
       release 1.0.1's
   * - DR-26
     - moderate
     - Editing rtl/ and rebuilding the start from the release's objects would make ``make final``
       lay out the new RTL from scratch on a clean checkout, the block's configuration would judge
       that layout instead of the ECO, and a shallow clone has no release objects to start from.
     - rtl/, model/, tb/, constraints and flow stay at release 1.0.1, so ``make final`` builds the
       released layout. The change is a patch in eco/ applied to a copy, and a configuration of its
       own (mikkeli_me_eco1, with the same limits) judges the ECO layout with a frozen start at the
       released DEF, whose checksum the ECO flow checks first.
     - ``make final`` on a clean checkout giving the release DEF's checksum (the eco-start step);
       the frozen check of the ECO configuration
   * - DR-27
     - minor
     - ASAP7 has no flop with an enable or a synchronous reset, so each of the 32 new flops needs an
       input gate, and the first estimate of 120 cells left these and the enable buffers out.
     - About 160 cells before hold repair, with hold repair expected on the 16 inputs from
       reg_wdata and on the new shift paths.
     - the ECO's cells_added figure and hold at FF in the sign-off
   * - DR-28
     - serious
     - Every reg_addr net already reaches two cells in release 1.1 (the flow's port buffer and the
       0x18 decode's own buffer), so no gate of the register-port cone stands alone on its port net
       and the rule's exception for register inputs allowed nothing. A buffer in series costs about
       20 ps at SS with derate against +17.6 ps, and the plan listed hold repair only, so nothing in
       the flow could win the slack back.
     - Each reg_addr bit gets a pin cell, in series or taking over the old port buffer's wire and
       loads, chosen from timing after placement and sized for its wire. The cone's cells may be
       changed in place by a script that names them by query. The 0x18 decode keeps its own buffer.
     - setup of the register-port cone at SS at placement and on the extracted final layout, before
       and after the ECO (``make eco2-timing``, the release 1.2 record)
   * - DR-29
     - minor
     - The plan put the 315 ps insertion delay inside the 425 and 470 ps output budgets, which reads
       the budgets as the block's share and makes the streams look tighter than the register port.
     - The budgets count from the mean clock arrival, so the block keeps 488 ps (streams) and 443 ps
       (register port) after uncertainty, and the register port is the tighter. reg_rdata and
       reg_ack are timed with their pin cells at 4 and 50 fF before routing, and the integration
       notes give the load up to which each output budget holds.
     - port-path slack per interface at SS and FF (``make eco2-timing``) and the models' output
       tables at 4 and 50 fF, in the release 1.2 record
   * - DR-30
     - serious
     - The first plan put a pin cell at all 325 ports right after pin placement. The scan ports do
       not fit that order, because ``scan_in`` drives nothing and ``scan_out`` is tied low in the
       synthesized netlist, and the chains are stitched only after global placement. The stitching
       would then load ``scan_in`` with a flop beside its idle pin cell (two loads on the port net),
       and at ``scan_out`` it would add a second driver, take the pin cell's place with a long wire
       from inside the block (as ``scan_out[15]`` had in release 1.1), or be refused on a protected
       net. Only the boundary check at sign-off would have seen it.
     - The stitching makes the pin cells of the 32 scan ports. Each chain starts at the pin cell of
       its ``scan_in`` and ends at the pin cell of its ``scan_out``, with a lockup latch wherever
       the clock root changes along the chain. The boundary check runs on the stitched placement as
       well as on the final layout.
     - boundary check on the stitched placement (``make check-boundary-placed``) and on the final
       layout (``make check-boundary`` in ``make signoff``); scan shift simulation through all 16
       chains on the final netlist (``make scan-sim SIM_DESIGN=final``); all three passed in
       the release 2.0 run (sign-off run 12), the placement check in CI
   * - DR-31
     - minor
     - The tree's source must equal release 1.2's patched copy byte for byte, and its top module is
       ``mikkeli_me``, while the sign-off level of release 2.0 is ``mikkeli_me_rev2``. Renaming the
       top module to match would break that equality and leave the chip's ``mikkeli_me`` instance
       without views to bind to.
     - ``mikkeli_me_rev2`` names the sign-off configuration and nothing else. The top module and
       every view stay ``mikkeli_me``, as they did for the two ECO levels.
     - the hand-off checks (abstract, netlist, timing models) and the pin table and abstract PIN
       sections compared with release 1.2's (``make compare-release-1.2-views``), all passing in the
       release 2.0 run (sign-off run 12)
   * - DR-32
     - minor
     - With release 1.2's final DEF as the frozen start, every ``make signoff`` has to rebuild
       release 1.0.1's layout and both ECOs from their commits, about eight minutes, and fails on any
       tool change that moves a wire of those layouts. The four kept items (ports, pins, pin order,
       outline) depend on no wire.
     - ``scripts/reduce_def.py`` wrote a reduced DEF of release 1.2 (die area, rows, pins) once from
       the DEF built at release 1.2's commit, with that DEF's SHA-256 in its header, and ``make
       check-reduced-start`` rebuilds release 1.2 and compares a new reduction with the committed
       one. The sign-off's frozen check refuses a start that holds no cell, so the configuration
       still starts from release 1.2's final DEF as ``make release-1.2`` rebuilds and checks it, and
       that rebuild is still needed before each sign-off.
     - the frozen check of ``signoff/mikkeli_me_rev2.toml`` and ``make check-reduced-start``, both
       passing in the release 2.0 run (sign-off run 12)
