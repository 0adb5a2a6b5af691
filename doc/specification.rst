Mikkeli-ME specification
========================

Mikkeli-ME estimates motion for one 1080-line quadrant of a 2160p standards converter by phase
correlation. For each block it takes a 64x64 luma tile of the previous frame (A) and the same tile
of the current frame (B), transforms both, forms the normalized cross-power spectrum, transforms it
back into a correlation surface, keeps the four best peaks as candidate vectors, and assigns one
vector to every pixel of the tile center. The method is the one described in the paper on a
64-point FFT chip for phase correlation (Section II). The transform follows the same paper's
decimation-in-time-and-frequency ordering (Section III and the Appendix) and its scaling after
multiplication with 24-bit internal data (Sections IV.B and IV.C).

The block is one flat ASAP7 design, ``mikkeli_me``, clocked at 1.0625 GHz (941 ps), with full
scan, memory BIST and a TAP. What is seen at the ports is in the interface document. The reference
model ``model/mikkeli_model.py`` is the executable form of the arithmetic below and writes the
expected results of the bench cases. The RTL, the model and the bench hold the whole function,
including the PEAK_MIN threshold that release 1.1 added.

Throughput
----------

A quadrant is 960x540 pixels after 2:1 decimation. Tiles of 64x64 at a stride of 32 give 30 block
columns and 17 block rows, 510 blocks a frame and 30,600 blocks a second at 60 frames a second. At
1.0625 GHz that leaves 34,722 cycles a block, and the block is required to take at most 26,000.

The engine sets the rate. It runs six passes of 64 transforms of 64 samples, 24,576 cycles a
block. A pass that reads what the previous pass wrote starts only after that pass's last write, so
each of the four dependent hand-overs (after passes 1, 3, 4 and 5) costs the read, engine and
write latency, about 80 cycles, and the normalizer adds 13 after pass 4. The other two hand-overs
cost nothing, so a block takes 24,916 cycles back to back, 1,084 cycles (4.2%) under the limit.
The loader, the peak picker, the fit and the assignment of neighbouring blocks overlap the engine.

At the vector port the interval between blocks' last vectors varies from about 24,633 to 25,473
cycles within a frame, and falls to about 24,073 at a frame's first block, because each candidate
adds an assignment pass of about 280 cycles with four lanes. The bench therefore measures the steady
state over whole block rows.

=====================================================  ==============  =============================
Figure                                                 Value           Run
=====================================================  ==============  =============================
Block period of the transform, back to back            24,916 cycles   transform unit bench, seed 1,
                                                                       commit 9cf16b1
Mean block interval at the vector port, from the       24,913 cycles   top-level testbench, workload
first block of one row to the first of the next                        run (``block_cycles``),
                                                                       commit ae34a04
=====================================================  ==============  =============================

Both runs are RTL simulations in Verilator, with the benches' SRAM models.

Data flow
---------

1. The tile loader writes the 512 beats of a block into the free tile buffer, tile A into one macro
   and tile B into the other, and records the tag.
2. The engine runs the six passes of the block. The window is applied as samples are read for the
   two forward row passes.

   ======  ========================  ====================  ===================
   Pass    Transform                 Reads                 Writes
   ======  ========================  ====================  ===================
   1       forward rows of A         tile A                transpose
   2       forward columns of A      transpose             spectrum (A)
   3       forward rows of B         tile B                transpose
   4       forward columns of B      transpose, spectrum   spectrum (R)
   5       inverse rows              spectrum (R)          transpose
   6       inverse columns           transpose             peak picker
   ======  ========================  ====================  ===================

3. During pass 4 the normalizer reads A's spectrum back at each bin, forms P = B x conj(A) and
   R = P/\|P\| with a magnitude of 2^14, and writes R in place. With this sign, content that moves
   by +\ *d* from A to B gives a surface peak at +\ *d*.
4. During pass 6 the surface arrives column by column, with the rows of each column in
   digit-reversed order. The peak picker stores the samples within 15 of zero displacement in both
   axes in the spectrum macros, which are free by then, tests every sample within 14 against its
   eight circular neighbours, and keeps the four highest local maxima.
5. A parabolic fit moves each peak to 1/16 pixel. Missing peaks become zero vectors, so every
   block has four own candidates. The candidate store adds the best candidate of each causal
   neighbour that exists, up to eight in all.
6. The assignment tests every center pixel against each candidate with a 3x3 sum of absolute
   differences, keeps the best, and sends 1,024 vector words on its last pass.

The assignment of block *n* takes about 4,000 cycles with four lanes and runs during the first
passes of block *n*\ +1. It reads block *n*'s tile buffer, and the loader refills that buffer with
block *n*\ +2 once the assignment releases it, long before that block's first pass. The inverse
column pass of a block waits until the candidate store has taken the previous block's list, which
happens when the block before that has sent its last word.

Arithmetic
----------

All values are two's complement integers. A right shift of a signed value rounds toward minus
infinity, and every product is exact before it is shifted. Tables are rounded half up, evaluated in
double precision as the model does.

Window
~~~~~~

The window is a periodic Hann window of 64 entries with 10-bit coefficients,
w(i) = floor(1023 sin^2(pi i/64) + 0.5). The table starts 0, 2, 10, 22, 39 and reaches 1023 at 32.
At i = 16 and 48 the exact value is 511.5, and double precision gives 511 at 16 and 512 at 48, so
the table is not symmetric and the RTL holds all 64 entries. The two-dimensional weight is
ww(x, y) = (w(x) w(y)) >> 10, formed from the address while the tile macro is read. The sample fed
to the engine is s = (pixel x ww) >> 3, at most 32,576, with a zero imaginary part.

Transform
~~~~~~~~~

The engine is a radix-4 single-path delay feedback pipeline of three stages with delays of 16, 4
and 1, and takes one complex sample a cycle. Inputs come in natural order, and output *t* of a
transform, with base-4 digits *t* = 16 t2 + 4 t1 + t0, is X(t2 + 4 t1 + 16 t0), the digit-reversed
order. With *n* = 16 n1 + 4 n2 + n3 and *k* = k1 + 4 k2 + 16 k3 the engine computes

* extension: each input becomes 64 *x*, which is *x* << 8 with the first stage's shift by 2
  already applied
* stage 0: for each *n'* = 4 n2 + n3, a = sum over n1 of x(16 n1 + n') (-j)^(n1 k1), then
  b = (a W^(n' k1)) >> 16
* stage 1: c = sum over n2 of b(k1, 4 n2 + n3) (-j)^(n2 k2), then d = (c W^(4 n3 k2)) >> 16
* stage 2: y = sum over n3 of d(k1, k2, n3) (-j)^(n3 k3), with no twiddle
* output: (y + 128) >> 8, saturated to 16 bits.

The twiddles are Q14, Wr(m) = round(16384 cos(2 pi m/64)) and Wi(m) = -round(16384 sin(2 pi m/64)),
and the product of a = ar + j ai with W is (ar Wr - ai Wi) + j (ar Wi + ai Wr). The shift by 16
takes out the twiddle's 14 bits and the next stage's shift by 2, so scaling follows the multiply.
Stage inputs fit in 24 bits and butterfly sums in 26. The result is the DFT divided by 64. The
inverse transform negates the imaginary part of each extended input, and also the imaginary part
of y before rounding.

Normalizer
~~~~~~~~~~

For spectra A and B at one bin, Pr = Br Ar + Bi Ai and Pi = Bi Ar - Br Ai, 33 bits each, and
m = max(\|Pr\|, \|Pi\|). If m is 0 or less than FLOOR (unsigned), R = 0. Otherwise both parts are
shifted so that m has 15 significant bits (right by *L* - 15 or left by 15 - *L*, where *L* is the
bit length of m), which gives pr and pi. Then

* q = pr^2 + pi^2, which lies in [2^28, 2^31]
* y0 = Y0(min(q >> 26, 31)), with Y0(i) = round(8192 / sqrt((i + 0.5)/64)) for i from 4 to 31
* one Newton step for the inverse square root: t1 = y0^2, t2 = ((q >> 16) t1) >> 16,
  t3 = 3 x 2^26 - t2, y1 = (y0 t3) >> 27
* Rr = (pr y1) >> 15 and Ri = (pi y1) >> 15.

The magnitude of R lies within 0.5% of 2^14 (the model gives at most 0.49% over 200,000 random
bins). Each inverse pass divides by 64, so no surface sample can exceed the mean magnitude of R,
about 2^14, and the surface cannot overflow. A circular shift of unwindowed content reaches that
bound, and windowed tiles give lower peaks. For two tiles cut from a picture of uniform random
pixels with a shift of (+5, -3) the model gives a peak of 13,934.

Peak picker
~~~~~~~~~~~

The displacement of index *i* is *i* for *i* < 32 and *i* - 64 otherwise. Samples with
displacements of at most 14 in both axes are tested, 29 x 29 of them. A sample is a local maximum
if it is greater than or equal to its neighbours at (-1, -1), (-1, 0), (-1, +1) and (0, -1) and
greater than those at (0, +1), (+1, -1), (+1, 0) and (+1, +1), in (row, column) displacement and
taken circularly. A flat surface therefore has no peak, and two equal neighbouring samples, as a
half-pixel shift gives, yield one.

From release 1.1 a local maximum is also a peak only if its sample is at least PEAK_MIN, a signed
16-bit threshold in the register map. The compare runs beside the eight neighbour compares. The
transform control samples PEAK_MIN with FLOOR, as the forward column pass of tile B begins, into a
copy that the picker reads during the block's inverse column pass; the next block's tile-B pass
waits for the picker, so a new sample never reaches a picker at work. At the reset value 0x8000
every sample passes. Low-contrast tiles (sky, fades, flat graphics) give flat surfaces whose local
maxima are noise; a threshold above that noise leaves their entries empty, so such blocks fall back
to zero vectors and to their neighbours' candidates.

The picker keeps the four maxima with the largest key
s x 1024 + 1023 - ((dy + 14) x 29 + dx + 14), where s is the sample and (dy, dx) its
displacement, sorted from the largest key down. This order gives the own candidates their
indices 0 to 3. No two keys are equal, so the list does not depend on the order in which samples
are tested. Each entry keeps its value, position and four axis neighbours for the fit.

Sub-pixel fit
~~~~~~~~~~~~~

In each axis, with the lower and upper neighbours lo and hi of a peak c (left and right for x, up
and down for y), num = hi - lo and den = 2c - lo - hi. The offset is 0 if den is 0 and otherwise
round(8 num/den) with halves away from zero, that is sign(num) x floor((16 \|num\| + den)/(2 den)),
between -8 and 8. The vector is 16 d + offset for the peak's displacement d, so \|v\| is at most
232 (14.5 pixels) and fits in 9 bits. One divider serves the eight fits in turn. Entries missing
from the list give (0, 0).

Candidates
~~~~~~~~~~

The list has up to eight entries in a fixed order: the four own candidates in list order (index 0
to 3), then the best candidate of the left (4), upper-left (5), upper (6) and upper-right (7)
neighbours. A missing neighbour is skipped.

* The candidate memory keeps, for each block column *c*, the four own candidates of the last block
  assigned in that column, ordered by their win counts. A valid bit per column is cleared by the
  core reset (and so by BIST) and by a block with the frame start bit, before that block reads
  its neighbours.
* Upper is column *c*'s best if valid. Upper-right is column *c*\ +1's best if valid, the block is
  not the last in its row and *c* is not 63. A block reads its upper and upper-right entries after
  the block before it has written its own column.
* Upper-left cannot be read from the memory, because the previous block has just overwritten
  column *c*-1 (design review DR-1). It is the upper entry that the previous block read, kept in a
  register, and it is missing if the previous block had no upper entry.
* Left is the previous block's own best, kept in a register. Neither left nor upper-left exists in
  column 0, for the first block of a frame, or for the first block after a reset.

When a block's last word has been sent, the win count of each own candidate is the number of
pixels whose final index it is. The candidates are ranked by win count, ties going to the lower
index, and written to the block's column.

Assignment
~~~~~~~~~~

For a center pixel at tile position (16 + px, 16 + py), written (X, Y), and a candidate (vx, vy),
let ix = vx >> 4 and fx = vx mod 16 (the low four bits), and likewise iy and fy. The error is the
sum over the 3x3 window (ox, oy) of \|A(Y+oy, X+ox) - b\|, where with bx = X+ox+ix and
by = Y+oy+iy

* V0 = (16 - fy) B(by, bx) + fy B(by+1, bx) and V1 the same at bx + 1,
* b = ((16 - fx) V0 + fx V1 + 128) >> 8.

The error fits in 12 bits (at most 2,295). Because vectors lie within 14.5 pixels, every sample
read lies inside the tile (design review DR-3). The candidates are tried in index order. The first
one present sets each pixel's best, and a later one replaces it only if its error is strictly
smaller.

Vector words
~~~~~~~~~~~~

Each word carries the pixel's final index, its best error, the vector of that candidate from the
block's list, the pixel position (px, py) and the block column, row and frame start bit of the
block's tag, in the fields that the interface document gives.

Units
-----

=======================  ===================================================================
Unit                     Job
=======================  ===================================================================
tile loader              stream beats into the free tile buffer, tag, buffer hand-over
transform control        pass schedule, addresses for the tile, transpose and spectrum
                         memories, digit reversal
window                   w(x) w(y) from the address, one multiply in the select stage
FFT engine               radix-4 single-path delay feedback, three stages
normalizer               B x conj(A), 1/\|P\| by table and one Newton step
peak picker              circular 3x3 local maxima, PEAK_MIN threshold, sorted top-four list
sub-pixel fit            parabolic fit with one shared divider
candidate store          candidate memory, valid bits, left and upper-left registers
assignment               LANES pixel lanes, bilinear interpolation and 3x3 error
vector output            vector FIFO and the valid/ready port
register port            setup and status registers
MBIST                    March C- sequencer and per-macro fail flags
TAP                      IEEE 1149.1 controller and data registers
wrappers                 SRAMs with their BIST multiplexers and comparators, clock gate,
                         synchronizer, reset synchronizer
=======================  ===================================================================

LANES takes 4, 8 or 16, which divide the 16-pixel words and 32-pixel rows. The first synthesis
gave 67,096 logic cells at 4 lanes and 68,720 at 8, both above the 52,000 planned, so LANES is
set to 4, the nearer value, and the planned size is corrected to about 67,000 logic cells.

Memories
--------

Every macro is single-port without a write mask, so whole words are written.

==========================  =================  =====  =============================================
Role                        Macro              Count  Contents
==========================  =================  =====  =============================================
tile buffer                 fakeram_256x128    4      two buffers of A and B, 16 pixels a word
transpose                   fakeram_256x128    4      one 64x64 intermediate, 4 samples a word
spectrum and cross-power    fakeram_256x128    4      A's spectrum, then R in place, then the
                                                      surface samples for the picker
best errors                 fakeram7_64x256    1      1,024 pixels of 16 bits (error, index)
candidates                  fakeram_256x64     1      four candidates for each of 64 block columns
==========================  =================  =====  =============================================

A 64x64 complex intermediate with 16-bit parts is 131,072 bits, four 256x128 macros. Each wrapper
registers the address, data and controls at the macro pins and registers the read data, so a read
requested in cycle *n* is available in cycle *n*\ +3. From the address register to the engine
input a read takes four cycles (address, macro, read register, select). The candidate memory holds
column *c*'s candidates at addresses 4\ *c* to 4\ *c*\ +3 in rank order, with vx in bits 8:0 and vy
in bits 17:9.

The peak picker keeps the 31 rows and 31 columns within 15 of zero displacement, one sample a word,
with bank = column mod 4. It writes the incoming column into one bank while it reads the three
columns it tests from the other three, so it tests one sample a cycle.

Clocks, resets and modes
------------------------

=======  ======  =======================  ==============================
Clock    Port    Period                   Use
=======  ======  =======================  ==============================
clk      clk     941 ps (10 ns in shift)  core logic, SRAMs and MBIST
tck      tck     40 ns                    TAP, asynchronous to clk
=======  ======  =======================  ==============================

``rst_n`` passes two synchronizer flops and one more register, whose output is the core reset, so
the reset begins and ends at the third ``clk`` edge after ``rst_n`` changes. Core flops use
synchronous reset, since no ASAP7 scan flop has an asynchronous one. The core reset also holds
``tile_ready``, ``reg_ack`` and ``vec_valid`` at 0, through one gate after their registers, and it
is ORed into every clock-gate enable so that gated flops see it. Because both edges are
synchronized, the handshake outputs change only at ``clk`` edges and the core logic enters reset at
the same edge as the outputs, so no port takes a transfer while its logic is in reset. The core
reset comes from the synchronizer in every mode, test mode included.

``trst_n`` resets the TAP alone. The BIST start request is a level in the TAP, which ``trst_n`` and
Test-Logic-Reset clear. It crosses into ``clk`` on a two-flop synchronizer, and a run starts on its
rising edge there. The edge detector's previous value follows the synchronized level in every
cycle, during the core reset too, so a level that is already 1 when the reset ends gives no edge.
A core reset therefore aborts a run and never restarts it, clearing the level never starts one,
and an edge during a run is ignored. The core reset also clears done and the fail flags. Done and
running cross back on two ``tck`` flops, and the fail flags are captured only once the synchronized
done is 1. While BIST runs, the core except the register port, its setup registers and the BIST
controller is held in reset.

=========  ======  =======  =========  =================================================
Mode       clk     scan_en  test_mode  Use
=========  ======  =======  =========  =================================================
func       941 ps  0        0          normal operation, TAP idle but clocked
mbist      941 ps  0        0          BIST owns the SRAM ports
capture    941 ps  0        1          at-speed scan capture
shift      10 ns   free     1          scan shift at 100 MHz, and scan_en's own paths
tap        941 ps  0        free       the TAP changes test_mode and the BIST request
=========  ======  =======  =========  =================================================

``test_mode`` is bit 0 of the TAP's SCAN_CONFIG register. The tester sets it for scan, and the
constraints hold it by mode, but no core logic reads it: the core reset has no scan bypass, since
every core flop resets synchronously and the reset register is on a chain, and the clock gates take
``scan_en`` as their test enable. Every mode defines both clocks.

Test
----

Full scan uses sixteen chains from ``scan_in[i]`` to ``scan_out[i]``, one per tester channel,
ordered by placement and with lengths within 2% of each other. The TAP stays out of the chains,
since it holds the test configuration, so every chain is in the clk domain. A lockup latch (DLLx1)
sits wherever consecutive cells have different clock roots. Flops are swapped to SDFH cells after
the floorplan and stitched after global placement. Each chain enters through the pin cell of its
``scan_in`` and leaves through that of its ``scan_out``, both inserted by the stitching. Clock gates
are ICG cells behind a wrapper with the test enable on ``scan_en``. The RTL carries the scan ports
with the outputs tied low.

MBIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, so ten operations a
word) with all-0 and all-1 words. The macros are tested in four groups, one after another (tile,
transpose, spectrum, then best errors with candidates), the macros of a group in parallel. Every
group sweeps 256 addresses, and the 64-word macro is enabled only below address 64, so it is tested
over its own depth and never aliases (design review DR-13). A run takes 4 x 256 x 10 = 10,240
cycles of operations and 6 cycles for the last reads to reach the fail flags, 10,246 cycles in all.
The top-level bench run ``reset_tap`` requires the streams held for exactly these 10,246 cycles and
one more for the loader's ready register, and the infrastructure unit bench checks that every run,
clean and with a fault in each macro, ends within its limit. The fourteen fail flags name the failing macro.

Floorplan and power
-------------------

The die is a rectangle at 1.4:1 with the long edge south, and the outline is set at RTL freeze
from the first routed run, so that the routed design is at 53% utilization. Until then it is
derived from the plan's figures, which are estimates.

=========================================================  ================
Item                                                       Area (um2)
=========================================================  ================
twelve 256x128 macros, 16.72 x 84 um                       16,854
one 64x256 macro, 33.25 x 46.8 um                          1,556
one 256x64 macro, 16.72 x 42 um                            702
synthesized logic, 67,096 cells (first synthesis)          about 10,000
scan flops, hold buffers and clock tree, a third more      about 3,300
total                                                      about 32,400
core at 53% utilization                                    about 61,100
=========================================================  ================

The logic area is the first synthesis' own figure (the first outline, 265 x 190 um, assumed 52,000
cells, design review DR-8). At 1.4:1 the table gives a core of about 292 x 209 um. The first routed
run held 31,443 um2 of cells, taps and macros, and the outline set from it is a core of 288.52 x
205.47 um (761 rows of 5,343 sites) in a die of 290.68 x 207.63 um, which puts that area at 53%. Two 84 um macros
and a band of logic do not stack in 198 um, so the macros form one band along the north edge and one
row of tile macros in the middle of the south edge (design review DR-10). A facing pair of 256x128
macros with its 12 um pin channel is 2 x 16.72 + 12 = 45.4 um wide. The north band holds the two
transpose pairs, the two spectrum pairs and the best-error and candidate macros facing each other
(33.25 + 12 + 16.72 = 62.0 um), 243.7 um of the 296 um, which leaves two gaps of about 26 um between
the groups. The band is 84 um tall and leaves 127 um below it. The tile row is two pairs, 90.9 um
wide and 84 um tall, so about 100 um of logic width remains on either side of it and a 43 um strip
above it. The loader and the tile pins are at its west side, with the window and engine further west
and the assignment lanes to the east. The south edge carries 212 pins (146 tile pins west of the
row, 66 vector pins east of it) and the west edge 115, below the band.

Every signal port but ``clk`` and ``tck`` has a boundary cell at its pin (from release 1.2), so
that the block's models do not depend on the chip's driver or load beyond the pin. An input's net
inside the block reaches exactly one cell, whose input pin lies within 10 um of the port's pin
(Manhattan, pin centre to pin centre). An output's net is driven by exactly one cell that drives
nothing else, with its output pin within 10 um of the port's pin and an output transition of at most
150 ps at SS into 50 fF, the largest load of the models and the block's own limit on input
transition, so that one such block can drive another across the whole table. ``clk`` and ``tck``
keep the roots of their trees, and the boundary check reports how far each root lies from its pin
(1.2 um for ``clk`` and 61.8 um for ``tck`` in the release 2.0 run).
The rule covers 209 inputs and 116 outputs.

In release 1.2 a second ECO added these cells to the layout of release 1.1. From release 2.0 the
flow inserts them. After pin placement and before global placement it puts one cell at the nearest
free site to each port's pin and fixes it there, a BUFx4f_ASAP7_75t_L that alone loads an input's
net or a BUFx6f_ASAP7_75t_L that alone drives an output's net. The south pins lie 0.288 um apart,
closer than a cell is wide, so the cells are staggered over several rows inward. Later repair
leaves the pin cells and the nets between them and their pins alone. The 32 scan ports are the
exception, because in the synthesized netlist ``scan_in`` has no load and ``scan_out`` is tied low.
Their pin cells are inserted by the scan stitching after global placement (design review DR-30).
The boundary check holds the stitched placement (``make check-boundary-placed``) and the final
layout (``make check-boundary``) to the rule.

Pairs face each other across their pin channel, which carries a soft blockage. The north band is
flipped so that the macros' clock, address and control pins face the logic. The write and address
registers of each macro sit at its pin edge, and the SRAM clock pins hang on the register tree
after clock tree synthesis, so that SRAM hold costs few buffers (design review DR-9).

Signals route on M2 to M7, since M1 holds the cell pins and rails. The grid has M1 and M2 rails, M5
and M6 straps, M7 straps, and an M8/M9 mesh fed from bumps on a 50 um grid, VDD and VSS alternating
as a checkerboard, each bump feeding the M9 straps under a 16 um pad. Static drop must stay within
3% per rail at 1.25 times the power of a full-rate, high-detail stream. Drop scales with current, so
sign-off holds it to 2.4% at the workload's own power, with the SRAM estimates of 3.0 mW per
256x128, 2.5 mW for the 64x256 and 1.5 mW for the 256x64 added. With a checkerboard each rail's bump
serves 5,000 um2, at about 1.5 W/mm2 (design review DR-17).

Budgets
-------

============================  ==================================================================
Item                          Budget
============================  ==================================================================
cells                         52,000 logic cells planned, about 67,000 after the first synthesis
                              (LANES=4), 104,000 in the sign-off limits
cycles per block              24,576 in passes, 24,913 measured, 26,000 limit
setup at SS                   941 ps less 28 ps uncertainty, 5% derates on cells and nets and
                              10% on the SRAMs, whose views are typical only (design review
                              DR-16), with scan flops and clock gates in
hold                          at FF with 8 ps uncertainty, each SRAM input needs about 55 ps
ports                         streams 425 ps, register port 470 ps, scan and TAP pins 40% of
                              their period, minimum 0
SLVT                          at most 25% of cells
MBIST                         under 50,000 cycles, 10,246 measured
============================  ==================================================================

A core cycle leaves 941 - 28 = 913 ps, and the 5% derate takes about 45 ps of that on a full-cycle
path. The stream budget leaves 941 - 425 - 28 = 488 ps inside the block and the register port
budget 443 ps. The stream and register outputs come from registers, and ``tile_ready``,
``vec_valid`` and ``reg_ack`` pass one gate with the core reset. The inputs ``tile_valid``, tile
tag bit 13, ``vec_ready``, ``reg_req``, ``reg_write`` and ``reg_addr`` pass handshake or decode
logic before their first registers, and those paths must fit in the 488 and 443 ps.
