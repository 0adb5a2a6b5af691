Mikkeli-ME test plan
====================

The top-level testbench, ``mikkeli_me_tb``, drives every port of the block as its neighbours would
and compares every vector word with the reference model. The sign-off runs it in Verilator, once
for each run listed in ``design.json``, with the clock at ``+period_ns`` (941 ps) and tck at 25 MHz
on a phase that drifts against clk.

Testbench
---------

=================  ==============================================================================
Part               Job
=================  ==============================================================================
me_tile_source     Sends the beats of a case in order, with random gaps where a run asks for them.
                   After a reset or BIST it can first send leftover beats with the first-beat flag
                   cleared, which the block must accept and drop.
me_vector_sink     Takes vector words with a random or held-back ``vec_ready`` and compares each one
                   with the next expected word. It counts blocks and keeps the cycle of each block's
                   last word.
me_reg_master      Runs lists of register accesses with ``reg_req`` held high between them, and can
                   start a list in the first cycle after ``rst_n`` rises.
me_tap_driver      Drives the TAP: IR and DR scans, scans through Pause-IR and Pause-DR, and
                   ``trst_n``.
=================  ==============================================================================

Each run loads one case, sets a watchdog of 40,000 cycles a block plus a margin, and ends with
``BENCH PASS`` or with ``BENCH FAIL`` and the reason. The sink also fails when no word arrives for
100,000 cycles, and the register master when an access waits 200 cycles for ``reg_ack``. The bench
judges nothing before the first reset has acted, so that gate-level runs from a random state are
judged fairly.

These rules are checked at every clk edge of every run, from the third edge of the first reset on:

* ``tile_ready``, ``vec_valid`` and ``reg_ack`` are 0 from the third clk edge with ``rst_n`` low.
* The three handshake outputs change only at rising clk edges, also when ``rst_n`` falls between
  them, and ``tdo`` changes only at falling tck edges or when ``trst_n`` falls.
* The handshake outputs are never unknown, and ``reg_ack`` is never 1 without ``reg_req``.
* ``reg_rdata`` is 0 while ``reg_ack`` is 0, except in the one cycle after a core reset cuts a read
  short.
* ``vec_data`` holds while ``vec_valid`` is 1 and ``vec_ready`` is 0.
* Every word matches the model in order, and a block sends exactly 1,024 words.

After the last word of a run the bench reads STATUS (0), BLOCKS (the block count) and LAST_TAG (the
last block's tag).

Expected values
---------------

The bench computes no expected vector itself. ``model/gen_cases.py`` builds the pictures of each
case, runs them through the reference model (``model/mikkeli_model.py``) and writes
``tests/cases/NAME/`` with ``beats.hex`` (tag and data of each beat), ``vectors.hex`` (the expected
words) and ``case.hex``. The six lines of ``case.hex`` give the number of beats, the number of
words, the FLOOR value to write (``FFFFFFFF`` for none), the beat and word where a second segment
starts, and the number of blocks. Each file starts with a comment line saying that it is generated.
Run ``python3 model/gen_cases.py`` to rebuild them.

Every case has a random generator of its own, so a change to one case leaves the others alone. The
generator checks each case for what it is meant to show before it writes it, and stops if a case no
longer shows it. For the frame case it also runs the model with five faulty candidate stores and
requires each to change at least 32 words.

========  ======  ==========================================================================
Case      Blocks  Content and the generator's checks
========  ======  ==========================================================================
workload  9       Three rows of three blocks of noise texture with a pan of (+3, -2) and a faster
                  object
frame     16      A frame of three rows of three blocks with a pan and five objects, then its
                  first two rows again as a new frame whose second row stops after two blocks
                  with the last-column flag, then a frame one block wide and two rows high. Each
                  of the neighbour candidates 4 to 7 wins at least 32 pixels of some block. Each
                  of these faults changes the words: upper-left read from the candidate memory
                  (DR-1), frame start ignored, last-column flag ignored, a left neighbour in
                  column 0 (DR-2), and only the highest peak written to the candidate memory. In
                  the narrow frame own candidate 2 wins the most pixels of the upper block, so it
                  is the word that the lower block reads, and wins at least 32 pixels there
pans      4       Pans of (+14, -14) and (+20, +3), two blocks each. The 14-pixel pan gives vectors
                  within 1/16 pixel of (224, -224), and the 20-pixel pan gives vectors beyond 13
                  pixels, whose reads reach the tile's edge
shift     6       A shift of (+5, -3), a half-pixel shift, all-zero tiles, a vertical half-pixel
                  shift and two pairs of unrelated tiles. The first block gives (80, -48), index 0
                  and error 0 at every pixel, the second mostly (8, 0), and the third (0, 0),
                  index 0 and error 0 everywhere. In the fourth the highest bin is at most 4
                  steps above the bin below it, and the unrelated tiles give only weak peaks that
                  lie close together. These near ties make an error of one step in the
                  transforms, the normalizer or the picker's compares change the candidates
disrupt   6       Two segments of three blocks, the second starting a new frame
stalls    4       Two rows of two blocks with a pan and an object
floor     3       A row of three blocks with FLOOR at 0x7FFFFFFF, above every bin. Every word is
                  (0, 0) with index 0, and the errors are those of the unmoved pictures
========  ======  ==========================================================================

Runs
----

=====================  =========  ===========================================================  ==============
Run                    Case       What it checks                                               Findings
=====================  =========  ===========================================================  ==============
test=workload          workload   Source always valid and ``vec_ready`` always 1. Every        DR-11, budget
                                  block loads in 512 consecutive cycles. The run prints the
                                  figure ``block_cycles`` and the steady-state window for
                                  power (see below) and fails above 26,000 cycles
test=frame             frame      Corners, last column, two and three block rows, a new        DR-1, DR-2,
                                  frame, a shorter last row, a frame one block wide, fitted    DR-19
                                  vectors of every candidate source
test=pans              pans       Pans at and beyond the search range                          DR-3
test=shift             shift      Known shift, half-pixel shifts, all-zero tiles, near ties    DR-4, DR-7,
                                  in the surface                                               DR-22
test=reset_core        disrupt    ``rst_n`` alone between clk edges while a beat is taken and  DR-5, DR-21,
                                  a vector offered. 520 leftover beats are offered through     DR-2
                                  the reset and must all be accepted and dropped. A FLOOR
                                  read starts in the first cycle after ``rst_n`` rises and
                                  reads the reset value. SCRATCH clears, the TAP keeps
                                  SCAN_CONFIG, and the second segment is exact
test=reset_tap         disrupt    BYPASS, IDCODE and SCAN_CONFIG, also through Pause-DR and    DR-5, DR-20
                                  Pause-IR. A whole BIST, with tile_ready low for exactly
                                  10,247 cycles (the 10,246 of a run that the interface
                                  gives, and the edge at which the loader's ready register
                                  leaves reset), which leaves MBIST_CONTROL at 1. Then
                                  ``trst_n`` alone in mid-traffic: IDCODE is read from the
                                  first tck edge after release, SCAN_CONFIG and MBIST_CONTROL
                                  read 0, MBIST_STATUS reads done and clean, STATUS never
                                  shows BIST and the vectors go on. Last, ``trst_n`` during a
                                  second BIST, which must run to its end and report clean
test=bist              disrupt    BIST started through the TAP in mid-block. While STATUS      DR-6, DR-23
                                  shows BIST, ``tile_ready`` and ``vec_valid`` are 0. The
                                  block in progress is lost, the next first beat starts
                                  cleanly and the later blocks are exact. FLOOR and SCRATCH
                                  keep their values, BLOCKS and LAST_TAG clear. ``rst_n``
                                  after BIST with MBIST_CONTROL still 1 starts no BIST, and
                                  one more block is exact. ``rst_n`` during a second BIST
                                  aborts it for good and clears MBIST_STATUS
test=stalls +seed=1,2  stalls     30% gaps on ``tile_valid``, ``vec_ready`` at 70% with        DR-11
                                  random stalls of up to 300 cycles, and ``vec_ready`` held
                                  low for 52,000 cycles in the first block, during which
                                  ``tile_ready`` must refuse beats for at least 13,000
                                  cycles in a row once both tile banks are full
test=regs              floor      Reset values, a latency of 2 cycles, one transfer every      DR-22
                                  second cycle with ``reg_req`` held, unmapped addresses,
                                  read-only registers, read-back. Blocks sent one at a time
                                  with FLOOR above every bin, LAST_TAG after each block,
                                  BLOCKS after each block's last word, and STATUS 5 while
                                  words are held back
=====================  =========  ===========================================================  ==============

DR-20, DR-22 and DR-23 are the design review's cases of a TAP reset after an odd number of BIST
runs, of all-zero tiles with no false peak at (-1, -1), and of BIST started while the loader is
in mid-block. The other findings are covered by the four-state reset, MBIST and scan simulations
and by the flow and sign-off runs named in the design review.

Throughput
----------

A block's last word comes after one assignment pass of about 280 cycles with four lanes for each of
its candidates, so the interval between two blocks' last words moves with the candidate count
(column 0 has no left neighbour, row 0 no upper ones). With the workload's nine blocks the intervals
are 24,633 to 25,473 cycles. From row 1 onward each row repeats the same counts, so the bench
measures from the last word of the first block of row 1 to that of the first block of row 2 and
divides by the three blocks between them. This is the transform's own period.

==================  ===========  ===================================================================
Figure              Value        Run
==================  ===========  ===================================================================
block_cycles        24,913       test=workload in ``signoff run signoff/mikkeli_me.toml --only
                                 lock,design,bench,mutants,coverage``, limit 26,000
rtl_simulation_s    13.5 s       the same sign-off run, all ten runs (3.2 s for frame, 2.1 s for
                                 the workload, 1.7 s for shift, 0.5 to 1.4 s for the others)
lines_percent       97.6 %       the same sign-off run, bar 90 %
branches_percent    95.1 %       the same sign-off run, bar 90 %
==================  ===========  ===================================================================

Mutants
-------

The sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic,
against bars of 26 and 14 caught. Besides the default draw we ran two more with ``--seed 1`` and
``--seed 2``. A draw took 11 to 20 minutes with three running side by side.

=======  ==========  =========  =============================================================
Draw     All         Control    Run
=======  ==========  =========  =============================================================
default  29 of 30    19 of 20   the sign-off run above
seed 1   28 of 30    18 of 20   ``signoff run signoff/mikkeli_me.toml --only mutants --seed 1``
seed 2   29 of 30    18 of 20   ``signoff run signoff/mikkeli_me.toml --only mutants --seed 2``
=======  ==========  =========  =============================================================

Five survivors of earlier extra draws are caught by the cases. A low bit lost from a twiddle
product of the second FFT stage, and a bit of the rsqrt seed square, each change the surface by a
few steps, which only the unrelated tiles of the shift case turn into other candidates. A bit of
the picker's compare with the bin below the centre is caught by the shift case's vertical
half-pixel block. A bit of own candidate 2 in the candidate memory word needs that candidate to
win a block and the block below to read it, which the narrow frame of the frame case does. A wrong
reset value of ``reg_rdata`` is caught by the port rule on ``reg_rdata``. We checked each new test
against the mutant itself, and the generator checks that each new block still shows what it was
picked for.

Bit 2 of the BIST drain count stuck at 1 ends a run four cycles early, two cycles after its last
read instead of six, so the fail flags never see the last three reads of the candidate memory. The
reset_tap run now holds BIST to its exact length and fails with it (``BIST held the streams for
10243 cycles``). The memory BIST simulation shows what the mutant costs. Its run ``u_cand_late``
sets bit 0 of the candidate memory's word 255 only after the fifth write to that word, the w0 of
the fifth March element, so that only the final r0 pass can find it. The run names ``u_cand`` on
the RTL and no macro with the mutant on. With the mutant the same fault is still found in word
252 and missed in word 253. The mutant is kept as a bad input of ``make mbist-sim-selftest``.

The FFT engine's busy term (``running || input_valid || first_busy || second_busy`` stuck at 0)
survives the bench, because the transform control feeds every pass as 4,096 consecutive samples. A
probe over the ten runs saw 17,043 cycles in which only the first stages held samples, all of them
with ``in_valid`` high, so the engine's clock never stopped early. The engine's unit bench feeds
transforms with gaps and catches it. With the mutant on, ``tests/unit/fft_engine/run.sh BUILD 200``
(346 transforms, 200 of them random) reports ``busy low with samples inside`` from cycle 8 and
12,750 wrong samples.

The survivors that no bench catches, one of the default draw, four of seed 1 and three of seed 2,
are listed in ``tb/pending`` with the reason why no input reaches them or why they change no
output, measured at LANES = 4. For each of them we ran all ten runs with the mutant on and compared
a checksum of every output port at every clk edge with the run without it, and they matched. The
pipeline enable and the difference-row gate were changed in every lane at once for this. The same
checksum differs in the bist run with the drain mutant on. The row of the best-error hold
register's clock gate was dropped, because its mutant is no longer in any of the three draws.

Not covered
-----------

* The scan ports and ``test_mode`` are not exercised here. The scan shift simulation covers them
  on the final netlist.
* The bench's runs plant no fault in a macro, so the BIST fail flags are seen only clean. The
  MBIST simulation puts a stuck bit into each macro in turn, and one more into the candidate
  memory's last word that only the final r0 pass of March C- can find.
* Gate-level runs of this bench (the sign-off's gatesim check) need the synthesized and final
  netlists and have not been run yet.
* The TAP's Exit2-to-Update paths and BYPASS with instruction codes other than 0xF are not used.

Peak threshold (release 1.1)
----------------------------

Release 1.1 adds PEAK_MIN at offset 0x18, a signed 16-bit threshold in bits 15:0 that a local
maximum of the surface must reach (``centre >= peak_min``) to enter the picker's list. A block samples
it together with FLOOR when its forward column pass of tile B begins. It resets to 0x00008000
(-32768) with ``rst_n`` only and keeps its value through BIST and ``trst_n``. At the reset value every
sample passes, so the ten runs above and their cases are unchanged.

Releases 1.1 and 1.2 built this change from a patch applied to a copy of release 1.0.1's source.
From release 2.0 the tree's RTL, model, bench and ``design.json`` hold it, with the same bytes as
that copy, so the release 1.1 RTL named below is the tree's RTL and ``design.json`` lists the twelve
runs. The patch stays in ``eco/`` as the record of how the two releases were made.

The reference model applies the threshold in its picker, and its setup registers hand each block the
FLOOR and PEAK_MIN that the block sampled. The threshold cases add lines to ``case.hex`` after the
six described above: the PEAK_MIN word to write before the traffic (``FFFFFFFF`` for none), the
number of writes during the traffic, and for each write its word, the number of words that must
have been taken before it, and a further delay in cycles. A word count of 0 places the write from
the first pass of the case's first block instead, as described under "Writes at the sampling edge".
The generator decides which block takes each write from the pass schedule and refuses a write that
lands within 2,000 cycles of a block's sampling edge or of its inverse column pass.

Cases
~~~~~

The pictures of the threshold cases have a pan and, at the center of each block, an object with a
motion of its own, so that every block has two motion peaks well above its other two peaks.

=============  ======  ======================================================================
Case           Blocks  Content and the generator's checks
=============  ======  ======================================================================
peak_some      3       PEAK_MIN 1,100 (0x0000044C) between the motion peaks (1,546 and up) and
                       the others (809 and below). Each block keeps two of its four peaks, and
                       every block's words differ from those at the reset value (84 to 94
                       words)
peak_negative  3       The pictures of peak_some with 0xFFFFFBB4 (-1,100). The words equal those
                       at the reset value, because every peak of these blocks is positive.
                       Read as unsigned (64,436) the threshold would remove every peak, and by
                       magnitude it would act as peak_some. Both change the words of every
                       block
peak_equal     3       PEAK_MIN 1,955 (0x000007A3), the sample of block 1's object peak, which
                       stays in the list. One more removes it and changes block 1's words
peak_all       4       A frame of two rows of two blocks with PEAK_MIN 4,092, one above the
                       highest peak. Every word is (0, 0) with index 0, and every block differs
                       from the reset value
peak_write     4       A row of four blocks. PEAK_MIN is written with the reset value, then with
                       1,100 once word 512 has been taken (block 1 takes it), then with 0x7FFF
                       14,400 cycles after word 1,024 (block 2 takes it, block 1 keeps 1,100).
                       The words change if the first write goes to block 0 or to block 2, or the
                       second to block 1 or to block 3
peak_reset     4       Two frames of two blocks, the second with a pan of (+2, +5). PEAK_MIN
                       1,100 for the first segment and the reset value for the second
peak_bist      4       The pictures of peak_reset with 1,100 in both segments. The second
                       segments of the two cases differ in both blocks
peak_before    2       A row of two blocks with PEAK_MIN at the reset value and one write of
                       1,100, 12,421 cycles after the read that shows block 0's first pass,
                       one edge before the earliest sampling edge that the schedule allows.
                       Both blocks take 1,100
peak_at        2       The pictures of peak_before with the write 12,449 cycles after that
                       read, on the latest sampling edge that the schedule allows. Block 0
                       keeps the reset value and block 1 takes 1,100
peak_after     2       As peak_at with the write one cycle later. Between the two outcomes
                       the words of block 0 differ, and block 1 differs from the reset value
peak_hollow    1       FLOOR 88 and PEAK_MIN 0xFFFFFFF0 (-16) on the pictures described under
                       "Negative peaks". At the reset value the list holds 15, -9 and -22,
                       and the threshold removes -22 alone. The generator requires every
                       removed peak to be negative and below the threshold, a negative and a
                       positive peak to stay, and the words to differ from those at the reset
                       value (225 words) and from those with the threshold read as 65,520 or
                       as 16 (1,024 words each)
=============  ======  ======================================================================

Because a write during traffic is placed by the word count and a delay, its block depends on the
pass schedule. With the source always valid and ``vec_ready`` always 1, the next block's forward
column pass of tile B began 9,192 to 10,312 cycles after a block's last word in the workload run,
and its inverse column pass 18,402 to 18,962 cycles after it. In the peak_min run the first write
took effect 10,821 cycles before block 1 sampled, and the second 4,090 cycles after block 1 sampled
and 4,277 cycles before block 1's inverse column pass began.

Negative peaks
~~~~~~~~~~~~~~

A negative threshold only matters for a block whose list holds a local maximum below zero, and
ordinary pictures almost never give one. The nine bins at and next to zero frequency carry each
tile's mean brightness through the window, so they have the same phase in both tiles. When they
pass FLOOR they add 4 (1 + 2 cos(2 pi x/64)) (1 + 2 cos(2 pi y/64)) to the surface, a bump of 36 at
zero that is still about 8 at the corners of the search range. Every other pair of bins adds a
ripple around it, and a local maximum sits on a crest of that ripple, so it is rarely below zero.
Searches over about 5,000 surfaces from textures, unrelated tiles, inverted contrast, large pans
and gratings found no negative sample among the four highest local maxima. The only negative
maxima seen came from smooth surfaces of a few bins, where rounding leaves flat runs of equal
samples, and those are not maxima of the exact surface.

To get a negative peak we reverse the low frequencies instead. Tile A of peak_hollow is bright
along its border and dark in its middle, 255 max(u(x), u(y))^4 with u(t) = (1 + cos(2 pi (t + 1)/64))/2,
and tile B is the reverse, 255 min(v(x), w(y))^2 with v(t) = (1 - cos(2 pi (t - 1)/64))/2 and
w(t) = (1 - cos(2 pi (t + 2)/64))/2. Near zero frequency the two tiles' content has opposite signs,
and in most bins it outweighs the window's share of the mean brightness. FLOOR 88 keeps 91 bins, all
within 5 of zero frequency, and 50 of them have a phase beyond 90 degrees. The surface is then a
hollow, -13 at zero and between -67 and 78 over the search range, with three local maxima in it.

=========  ============  =====  ======================================
Sample     Displacement  Exact  At PEAK_MIN -16
=========  ============  =====  ======================================
15         (1, -3)       15.3   kept
-9         (0, 7)        -8.6   kept
-22        (-6, 2)       -22.5  removed
=========  ============  =====  ======================================

Displacements are (dy, dx). For the exact values we took the kept bins of the model's spectra at
unit magnitude and transformed them in double precision. The three maxima are therefore maxima of
the exact surface and not of its rounding. The sample
of -22 exceeds its highest neighbour (-23) by one, and the exact surface gives -22.7 one column to
its right. The bins kept change between FLOOR 86 and 88, so the case holds for FLOOR 87 and 88 only.

A picker that compares both numbers unsigned would keep -9 alone, because 0xFFF7 is at least
0xFFF0 and 15 is not. The threshold read as 65,520, as 16 or with its sign bit dropped (0x7FF0)
keeps nothing. Every misreading therefore changes the words. The peak_min run writes FLOOR
0x00000058 for peak_hollow, so the case runs last there, after the cases that take FLOOR at its
reset value.

Writes at the sampling edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases peak_before, peak_at and peak_after place a write next to the edge at which block 0 samples
PEAK_MIN, with the block starting from idle. Neither the specification nor the reference model gives that edge
exactly, so the bench brackets it from STATUS and the pass schedule and takes no internal signal.

Bit 0 of STATUS rises when the first pass of a block begins. From the edge that takes beat 510 of
block 0, the bench reads STATUS back to back, one read every second edge. A read returns the value
held before its edge 0, so if the first read that shows bit 0 has its edge 0 at *e* and the read
before it at *e* - 2, the first pass began at *e* - 2 or *e* - 1. The run fails if the reads are
further apart or if the first read already shows the bit.

Block 0 samples when pass 4 begins, three passes of 4,096 cycles after pass 1, plus the hand-overs
after passes 1 and 3 (the one after pass 2 costs nothing). The specification gives a hand-over as
about 80 cycles, which we bound as follows:

* At least 68 cycles: 4 to read a sample into the engine, 63 through the engine's delay lines of 16,
  4 and 1 (three times each delay), and 1 for the write register.
* At most 81 cycles: the four dependent hand-overs cost the same read, engine and write latency, and
  with the normalizer's 13 cycles they fit in the 340 cycles by which a block of 24,916 cycles
  exceeds its 24,576 cycles of passes (4 x 82 + 13 = 341).

Block 0 therefore samples 12,422 to 12,449 cycles after *e*, a bracket of 28 edges. A write with
its transfer edge before the bracket goes to block 0, and a write at its last edge or later goes to
block 1, because a block whose pass begins at the transfer edge samples the value held before it.
The generator places the three writes at 12,421, 12,449 and 12,450 cycles after *e*, refuses any
delay from 12,422 to 12,448, and requires the words to match the block that the bracket gives. The
bench requires each write's transfer to land on its planned edge.

On the release 1.1 RTL the first read that shows the bit comes one edge after the first pass begins,
and pass 4 begins 12,450 cycles after pass 1 (two hand-overs of 81 cycles). The write of peak_at
therefore lands on the sampling edge itself, that of peak_after one edge after it, and that of
peak_before 28 edges before it. These positions were measured with a scratch copy of the bench
that reads internal signals, which is not kept. The bench does not depend on them.

Runs
~~~~

======================  ==========================  ===============================================
Run                     Cases                       What it checks
======================  ==========================  ===============================================
test=peak_min           peak_some, peak_all,        PEAK_MIN reads 0x00008000 after reset, and
                        peak_equal, peak_negative,  0x0000FFFF after a write of 0xFFFFFFFF. Four
                        peak_write, peak_before,    more patterns read back in bits 15:0 with 0 in
                        peak_at, peak_after,        bits 31:16, while writes to SCRATCH, 0x19 and
                        peak_hollow                 0x1C change nothing in it and it changes
                                                    nothing in them. The nine cases then run one
                                                    after another with every word compared and
                                                    BLOCKS counted across them. Each write placed
                                                    by a word count must take effect within 8
                                                    cycles of its planned edge, each write placed
                                                    from the first pass exactly on it, and each
                                                    reads back
test=peak_min_resets    peak_reset, peak_bist,      ``rst_n`` alone in mid-traffic with PEAK_MIN at
                        peak_some                   1,100: a read of PEAK_MIN offered at the first
                                                    edge after ``rst_n`` rises returns 0x00008000,
                                                    and the next segment is exact at the reset
                                                    value. BIST started in mid-traffic: PEAK_MIN
                                                    reads 1,100 afterwards and the next segment is
                                                    exact at 1,100. ``trst_n`` alone in
                                                    mid-traffic: PEAK_MIN reads 1,100 while
                                                    ``trst_n`` is low and in a read offered at the
                                                    first clk edge after it rises, IDCODE reads
                                                    back, and the remaining blocks are exact at
                                                    1,100
======================  ==========================  ===============================================

The regs run writes and reads its unmapped addresses at 0x1B, 0x1C, 0x20, 0x40, 0x80 and 0xFC.
It used 0x18 until release 1.0.1, and the register map of release 1.1 gives that offset to
PEAK_MIN, so the case moved to addresses that stay unmapped in both releases.

Every run now ends with a CRC-32 of the words it took (``vector checksum``), which is the CRC-32 of
the case's ``vectors.hex`` words in little-endian byte order for a run that takes a whole case.
With the bench of each release and the same checksum line, the ten runs gave the same checksum and
word count on the release 1.0.1 RTL and on the release 1.1 RTL with PEAK_MIN at its reset value.

=====================  ===========================  ===========================
Run                    Release 1.0.1                Release 1.1
=====================  ===========================  ===========================
test=workload          0bc30ea1, 9,216 words        0bc30ea1, 9,216 words
test=frame             99445c44, 16,384 words       99445c44, 16,384 words
test=pans              018923f8, 4,096 words        018923f8, 4,096 words
test=shift             88e02d7d, 6,144 words        88e02d7d, 6,144 words
test=reset_core        597ebc10, 3,845 words        597ebc10, 3,845 words
test=reset_tap         140c8f6d, 3,072 words        140c8f6d, 3,072 words
test=bist              6c2401a7, 5,120 words        6c2401a7, 5,120 words
test=stalls +seed=1    c141cb1c, 4,096 words        c141cb1c, 4,096 words
test=stalls +seed=2    c141cb1c, 4,096 words        c141cb1c, 4,096 words
test=regs              c0b29506, 3,072 words        c0b29506, 3,072 words
=====================  ===========================  ===========================

Since every word is compared with the model, equal checksums follow from two passing runs. They add
that the resets and BIST cut the stream after the same number of words on both releases. Release
2.0's twelve runs must give release 1.2's checksums, and in its release run (sign-off run 12) all
twelve did.

Four-state reset
~~~~~~~~~~~~~~~~

``make reset-sim RESET_ARGS=+peak_min`` makes the first read after release one of PEAK_MIN, which
must return 0x00008000. The option is off by default, so the reset simulation still passes on release
1.0.1. On the release 1.1 RTL it passes with and without the option. On the release 1.0.1 RTL it
passes without the option and fails with it (``read of 18 gave 00000000, expected 00008000``).
The reset simulation of a final netlist that holds PEAK_MIN runs with the option.

Faults
~~~~~~

The two new runs were run on scratch copies of the release 1.1 RTL with one fault each; the copies
are not kept in the repository.

=====================================================  ======================================
Fault                                                  First failure
=====================================================  ======================================
Threshold ignored (``height_ok`` tied to 1)            both runs, wrong words
``centre > peak_min``                                  peak_min run, peak_equal block 1
Unsigned compare                                       both runs, wrong words
Sign bit of PEAK_MIN dropped                           peak_min run, peak_negative block 0
Picker reads the register, not the sampled copy        peak_min run, peak_write block 1
Copy sampled at the forward row pass of tile A         peak_min run, peak_write block 1
PEAK_MIN also reset by BIST                            peak_min_resets run, read after BIST
PEAK_MIN without reset                                 both runs, reads after reset
Register port also reset by ``trst_n``                 peak_min_resets run, no ``reg_ack``
Copy sampled one edge after pass 4 begins              peak_min run, peak_at block 0
=====================================================  ======================================

With peak_hollow as the only case of the peak_min run, the unsigned compare and the dropped sign
bit each fail it at word 0 of its block. In the full run both faults fail an earlier case first.

The expected words of peak_at put in place of those of peak_before fail the peak_min run in
peak_before block 0, and those of peak_before in place of those of peak_after fail it in peak_after
block 0. The generator stops when peak_at is given the words of a write taken by block 0, and when a
write is placed 12,448 cycles after the read.

Not covered
~~~~~~~~~~~

* Only peak_hollow removes a peak with a negative threshold, and it is one block of made-up
  pictures with a FLOOR chosen for it. Its negative maxima are shallow (see "Negative peaks"), so a
  change anywhere in the arithmetic before the picker would probably move them. The generator then
  stops, and the pictures or FLOOR must be chosen again.
* No case writes a negative threshold during traffic or through a reset, and no case has a
  negative peak in more than one block.
* The bracket of the sampling edge is 28 edges wide. A block that sampled 1 to 28 edges before pass
  4 begins would still give the expected words, and only peak_at shows a block that samples one
  edge late. The specification would have to give the hand-over latency and the delay from the
  STATUS bit to the first pass exactly for the bench to place writes one edge either side of the
  sampling edge.
* The writes placed by a word count land thousands of cycles away from the sampling edge.
* The cycle counts behind the placement of the writes during traffic were measured on the release
  1.1 RTL with a scratch copy of the bench that reads internal signals; that copy is not kept.
* The copy of PEAK_MIN in the transform control resets to 0, not to 0x8000. No pin shows it, since
  every block samples before its picker runs.
* The bench is at the sign-off's limit of twelve runs, so further cases must join an existing run.

Release 2.0: source and layout
------------------------------

Release 2.0 lays the block out afresh from the tree's source with release 1.2's outline, pins, pin
order and supply straps. The bench runs above judge the function. These checks tie the new source
and layout to release 1.2 and to the boundary rule of the specification (Floorplan and power).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Target
   * - ``rtl/``, ``model/``, ``tb/`` and ``design.json`` equal release 1.2's patched copy byte for
       byte, once the copy's paths in ``design.json`` are mapped back
     - ``make check-source``, against the copy that ``make release-1.2-tree`` builds at release
       1.2's commit. ``make check-source-selftest`` must fail a copy with one changed line, a copy
       with a missing file and a missing copy
   * - Boundary rule at the 325 signal ports on the stitched placement
     - ``make check-boundary-placed``
   * - Boundary rule on the final layout, with its faults
     - ``make check-boundary`` and ``make check-boundary-selftest`` in ``make signoff``
   * - Shift through all 16 chains of the new definition, lengths within 2%, lockups between clock
       roots
     - ``make scan-sim SIM_DESIGN=final``
   * - Ports, pins, pin order and outline equal release 1.2's
     - the sign-off's frozen check of ``signoff/mikkeli_me_rev2.toml``
   * - Reduced DEF of release 1.2 equal to a new reduction of the rebuilt release
     - ``make check-reduced-start``, and ``make check-reduced-start-selftest`` with one pin moved
   * - Pin table and the abstract's PIN sections equal release 1.2's byte for byte
     - the hand-off checks, and the two files compared with those of release 1.2's hand-off
   * - Timing models against release 1.2's
     - ``make compare-models``
   * - Every scan flop's and clock gate's SE timed from ``scan_en`` in shift mode, setup and hold,
       at SS and FF, with no negative slack
     - ``make check-scan-en-timing`` in ``make signoff``, on the sign-off's parasitics, and ``make
       check-scan-en-timing-selftest``, which must fail a shift SDC that holds ``scan_en`` at 1, a
       missing corner and a table with a hold miss
   * - ``scan_en`` has setup and hold arcs in the shift models, and no other mode's exemption
       hides a port
     - the model check in ``make handoff``, whose selftest takes ``scan_en``'s arcs out of the
       shift model

The sign-off's equivalence check compares the final netlist with a fresh synthesis of the tree's
RTL, and its rtl check compares it with the RTL itself. The ECO levels compared theirs with the
logical patch's netlist instead.
