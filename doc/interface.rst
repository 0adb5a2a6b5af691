Mikkeli-ME interface
====================

Mikkeli-ME takes pairs of 64x64 luma tiles on a 128-bit stream and returns one motion vector for
each of the 32x32 center pixels of every tile pair on a 64-bit stream. Setup and status go through
a request and acknowledge register port on the core clock. An IEEE 1149.1 TAP starts memory BIST,
reads its result and sets the scan configuration.

Ports
-----

The stream and register ports are synchronous to ``clk`` and change only at its rising edge. The
TAP ports belong to ``tck``.

================  =========  =====  ==========================================================
Port              Direction  Width  Description
================  =========  =====  ==========================================================
clk               input      1      Core clock, 941 ps (10 ns in scan shift)
rst_n             input      1      Core reset, active low, may change at any time
tile_valid        input      1      Tile beat offered
tile_ready        output     1      Tile beat taken
tile_data         input      128    Sixteen 8-bit pixels, pixel k in bits 8k+7 to 8k
tile_tag          input      16     Block position and framing
vec_valid         output     1      Vector word offered
vec_ready         input      1      Vector word taken
vec_data          output     64     Vector word
reg_req           input      1      Register request
reg_ack           output     1      Register acknowledge
reg_write         input      1      1 for a write, 0 for a read
reg_addr          input      8      Byte address
reg_wdata         input      32     Write data
reg_rdata         output     32     Read data
scan_en           input      1      Scan shift enable, 0 in functional operation
scan_in           input      16     Scan chain inputs
scan_out          output     16     Scan chain outputs, undefined in functional operation
tck               input      1      TAP clock, up to 25 MHz, asynchronous to clk
tms               input      1      TAP mode select
tdi               input      1      TAP data in
tdo               output     1      TAP data out
trst_n            input      1      TAP reset, active low, asynchronous
================  =========  =====  ==========================================================

The pin sides and order are in the integration notes.

Tile stream
-----------

A beat transfers at a rising edge of ``clk`` where ``tile_valid`` and ``tile_ready`` are both 1. A
beat that has not been taken may be withdrawn or replaced. Only the beat present at a transfer edge
counts. A block is 512 beats. Beats 0 to 255 carry tile A (the previous frame) and beats 256 to 511
carry tile B (the current frame). Beat *i* of a tile holds row *i*/4 (rounded down) and the pixels
16(*i* mod 4) to 16(*i* mod 4)+15 of that row, so pixel *x* sits in bits 8(*x* mod 16)+7 to
8(*x* mod 16).

Every beat carries a tag, but only bit 13 of the later beats is used. The block takes the whole
tag of its first beat.

=======  =====================================================================
Bits     Field
=======  =====================================================================
5:0      Block column, 0 to 63
10:6     Block row, 0 to 31
11       First block of a frame
12       Last block column of the row, which has no upper-right neighbour
13       First beat of a block, set on beat 0 only
15:14    Reserved, kept in LAST_TAG and otherwise ignored
=======  =====================================================================

A beat with bit 13 set always becomes beat 0 of a new block. If a block was partly loaded, its
beats are discarded. Beats without bit 13 are dropped, though still taken at the port, after a
reset, after a BIST run and after beat 511 of a block, until a beat with bit 13 arrives.

The block holds two tile pairs and fills them in turn. ``tile_ready`` is 1 while the buffer that the
next beat goes to is free and the core is out of reset, also for beats that will be dropped. A
buffer becomes free once the assignment of its block has read the tiles, which is before the block's
last vector word is offered. From then on, a source that keeps ``tile_valid`` at 1 has the 512 beats
of a block taken in 512 consecutive cycles.

Vector stream
-------------

A word transfers at a rising edge where ``vec_valid`` and ``vec_ready`` are both 1. Each block
sends 1,024 words, the center pixels in raster order (*py* from 0 to 31, and within a row *px* from
0 to 31), and blocks come out in the order in which they were loaded. ``vec_ready`` may hold a word
back for any number of cycles, and ``vec_data`` stays unchanged while ``vec_valid`` is 1 and
``vec_ready`` is 0. ``vec_data`` is undefined while ``vec_valid`` is 0.

=======  =====================================================================
Bits     Field
=======  =====================================================================
8:0      Horizontal vector *vx*, two's complement, in 1/16 pixel
17:9     Vertical vector *vy*, two's complement, in 1/16 pixel
20:18    Candidate index
32:21    Best 3x3 error, unsigned
37:33    Pixel column *px*, tile column 16+\ *px*
42:38    Pixel row *py*, tile row 16+\ *py*
48:43    Block column, tag bits 5:0
53:49    Block row, tag bits 10:6
54       First block of a frame, tag bit 11
63:55    Zero
=======  =====================================================================

Candidate indices 0 to 3 are the block's own peaks, 6 is the best candidate of the upper neighbour
and 7 that of the upper-right. Indices 4 and 5 come from the block loaded just before (its best
candidate, and the upper entry that it read), which are the left and upper-left neighbours' when the
blocks of a frame arrive in raster order. Positive *vx* means that the content moved right from tile
A to tile B, and positive *vy* that it moved down, so the pixel at *p* in A matches B at *p* + *v*.
Every vector lies within 14.5 pixels (232/16) in each axis.

The specification gives the arithmetic that produces the words, and the reference model
``model/mikkeli_model.py`` computes them bit for bit. For example, the model gives *vx* = 80 and
*vy* = -48 (field value 464) with index 0 and error 0 at every pixel of the first block of a frame
when tiles A and B are cut from a picture of uniform random pixels at positions 5 pixels apart
horizontally and 3 vertically, with the content moving right and up. A pair of all-zero tiles
gives four zero candidates, so every word has index 0, error 0 and a zero vector.

Register port
-------------

A transfer completes at a rising edge where ``reg_req`` and ``reg_ack`` are both 1. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until that
edge. The table follows one access, with edge 0 the first edge that sees ``reg_req`` while
``reg_ack`` is 0.

========  =================================================================================
Edge      Effect
========  =================================================================================
0         ``reg_ack`` rises. For a read, the register is sampled into ``reg_rdata``
1         Transfer. A write takes effect, and ``reg_ack`` and ``reg_rdata`` return to 0
2         With ``reg_req`` still high, ``reg_ack`` rises for the next access
========  =================================================================================

An access therefore takes two cycles, and with ``reg_req`` held high a transfer completes every
second cycle. A read returns the value that the register had before edge 0, so a read right after
a write to the same register returns the new value. ``reg_ack`` is 1 only in a cycle after an edge
that saw ``reg_req``. ``reg_rdata`` carries read data only while ``reg_ack`` is 1 and must be
ignored otherwise. It is 0 then, except for one cycle when the core reset begins during a read.
The port is held in reset by ``rst_n`` only. It keeps working during a BIST run.

=======  ==========  ======  ============  =========  ==============================================
Offset   Name        Access  Reset         BIST       Fields
=======  ==========  ======  ============  =========  ==============================================
0x00     ID          RO      0x4D4B4D45    kept       Block identifier
0x04     FLOOR       RW      0x00000100    kept       Normalizer floor, unsigned
0x08     STATUS      RO      0             see below  Bits 2:0, see below, other bits 0
0x0C     BLOCKS      RO      0             cleared    Bits 15:0 count of blocks whose last vector
                                                      word has been taken, wrapping
0x10     LAST_TAG    RO      0             cleared    Bits 15:0 tag of the last block whose 512
                                                      beats were all taken (bit 13 reads 1)
0x14     SCRATCH     RW      0             kept       No function
0x18     PEAK_MIN    RW      0x00008000    kept       Bits 15:0 peak threshold, signed; bits 31:16
                                                      read 0 and ignore writes. From release 1.1
=======  ==========  ======  ============  =========  ==============================================

Other addresses, unaligned ones included, read 0 and ignore writes. The first unmapped aligned
address is 0x1C (0x18 in release 1.0.1, which had no PEAK_MIN). BLOCKS takes the new count at the
edge after the transfer of a block's last word (*px* = *py* = 31), so a read whose edge 0 comes at
least two edges after that transfer returns it. LAST_TAG takes the tag at the transfer of beat 511.

=====  =================  ========================================================================
Bit    Name               Meaning
=====  =================  ========================================================================
0      block in progress  A block is being transformed, fitted or assigned. The bit rises when
                          the first pass of a block begins (loading alone does not set it) and
                          falls within eight cycles after the last word of the last block is
                          taken
1      BIST running       Memory BIST owns the macros and holds the core in reset
2      vectors waiting    Vector words are queued in the vector FIFO or offered on the port
=====  =================  ========================================================================

Bits 0 and 2 are 0 after a BIST run.

FLOOR is compared with max(\|Pr\|, \|Pi\|) of each cross-power bin, and a bin whose value is 0 or
under FLOOR gives a zero result. A block samples FLOOR once, when its forward column pass of tile
B begins. A write therefore applies to every block whose pass begins after the transfer edge, and
its order against a block already in progress is free. A block whose pass begins at the transfer
edge itself samples the value held before that edge, so the write applies from the next block.

PEAK_MIN is the least sample of the correlation surface that the peak picker offers as a peak: a
local maximum whose sample is under PEAK_MIN is not a peak. The compare is signed, so the reset
value 0x8000 (-32768) lets every local maximum through and the block then works as release 1.0.1
does. A block samples PEAK_MIN at the same edge as FLOOR, and a write applies in the same way, from
the next block whose forward column pass of tile B begins after the transfer edge. Peaks that the
threshold removes leave their entries of the top-four list empty, and an empty entry gives a zero
vector, as it does when a surface has fewer than four local maxima.

TAP
---

``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling
edge. ``tdo`` is 0 outside Shift-IR and Shift-DR, since it has no high-impedance state. The
instruction register is 4 bits wide, shifts least significant bit first and captures 0001.
Test-Logic-Reset, which ``trst_n`` or five ``tck`` cycles with ``tms`` high reach, selects IDCODE.

===============  ==============  =========  =====================================================
Instruction      Code            DR length  Data register
===============  ==============  =========  =====================================================
IDCODE           0x1             32         0x14D45001, read only
SCAN_CONFIG      0x2             4          Bit 0 test_mode, bits 3:1 spare and read back
MBIST_CONTROL    0x3             1          BIST start level
MBIST_STATUS     0x4             16         Done, fail flags and running, read only
BYPASS           0x0, 0x5-0xF    1          Captures 0
===============  ==============  =========  =====================================================

Data registers shift least significant bit first. Capture-DR loads the current value of the
selected register. Update-DR writes SCAN_CONFIG and MBIST_CONTROL, whose new values take effect at
the rising ``tck`` edge that leaves Update-DR. Both are 0 after Test-Logic-Reset.

=======  =========  ===========================================================================
Bit      Name       Meaning
=======  =========  ===========================================================================
0        done       The last BIST run finished
14:1     fail       Fail flags, one for each macro, read as 0 until done is 1
15       running    A BIST run is in progress
=======  =========  ===========================================================================

Done and running reach the TAP through two ``tck`` flops, so they show a change two ``tck`` cycles
late. ``trst_n`` does not reset these flops. A fail flag is 1 if any read of its macro returned a
wrong word.

Because done falls two ``tck`` cycles late, the flags of the previous run are still shown for two
``tck`` cycles after the Update-DR that starts a new run, while the new run clears them. A
Capture-DR of MBIST_STATUS must therefore wait three ``tck`` cycles after that Update-DR. ``rst_n``
clears the results, so the tester reads them before it resets the core.

=====  ===========================  =====  ===========================
Bit    Macro                        Bit    Macro
=====  ===========================  =====  ===========================
1      Tile buffer 0, tile A        8      Transpose 3
2      Tile buffer 0, tile B        9      Spectrum 0
3      Tile buffer 1, tile A        10     Spectrum 1
4      Tile buffer 1, tile B        11     Spectrum 2
5      Transpose 0                  12     Spectrum 3
6      Transpose 1                  13     Best errors
7      Transpose 2                  14     Candidates
=====  ===========================  =====  ===========================

Memory BIST
-----------

A BIST run starts when the MBIST_CONTROL level rises. The level crosses into ``clk`` on two flops,
and the run begins at the third ``clk`` edge after the level changes. The run clears done and the
fail flags, tests all fourteen macros with March C-, and ends 10,246 ``clk`` cycles later with done
set. While it runs, ``tile_ready`` and ``vec_valid`` are 0, every block inside is lost, and a vector
word that was offered and not yet taken is withdrawn. Afterwards the block drops beats until a
first beat, as after a reset. The register port keeps working, and FLOOR, SCRATCH and PEAK_MIN
keep their values.

A rising edge of the level is ignored if the third ``clk`` edge after it, at which its run would
begin, is not later than the edge at which the core leaves reset or the previous run ends. A second
run therefore needs the level to go to 0 and rise again late enough for its run to begin after the
first has ended.

Resets
------

======================  ========================================================================
Event                   Effect
======================  ========================================================================
rst_n falls             At the third rising ``clk`` edge after the fall (a fourth if the fall
                        meets the synchronizer's setup window) the clk domain enters reset.
                        From that edge ``tile_ready``, ``reg_ack`` and ``vec_valid`` are 0.
                        Transfers at that edge and the edges before it complete normally and
                        are then lost with the state they went to. Every block inside, the
                        candidate history, FLOOR, SCRATCH, PEAK_MIN, BLOCKS and LAST_TAG are
                        reset to their reset values, a
                        BIST run is aborted, and the BIST done and fail flags are cleared, so
                        MBIST_STATUS reads 0. The TAP's own state and registers are not affected
rst_n rises             At the third rising ``clk`` edge after the rise the clk domain leaves
                        reset. ``tile_ready`` and ``reg_ack`` can be 1 from the fourth edge, so
                        the first transfer completes at the fifth. A register access offered
                        while the reset is active waits and completes then. Beats are dropped
                        until a first beat. BIST does not start, even with MBIST_CONTROL at 1
BIST run                For the whole run the clk domain is held in reset as by ``rst_n``,
                        except for the register port, FLOOR, SCRATCH, PEAK_MIN and the BIST
                        controller.
                        BLOCKS and LAST_TAG read 0 afterwards
trst_n low              The TAP goes to Test-Logic-Reset at once, selects IDCODE, clears
                        SCAN_CONFIG and MBIST_CONTROL and drives ``tdo`` to 0. The clk domain
                        is not affected. A BIST run in progress continues, and clearing the
                        start level never starts a run
Test-Logic-Reset        Reached with ``tms`` high, it selects IDCODE and clears SCAN_CONFIG and
                        MBIST_CONTROL, as ``trst_n`` does
======================  ========================================================================

Both edges of ``rst_n`` are synchronized, so every output changes only at a rising ``clk`` edge,
in scan capture too. ``rst_n`` takes effect only while ``clk`` runs, and a low pulse has an effect only if a
rising edge samples it.

Scan
----

``scan_en`` must be 0 in functional operation, and the tester sets ``test_mode`` (SCAN_CONFIG bit
0) for scan. The core itself needs no test-mode select: every core flop resets synchronously and
each clock gate takes ``scan_en`` as its test enable, so the bit is held and read back only. In
the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0. The layout stitches sixteen chains,
after which ``scan_out[i]`` follows the last cell of chain *i* through its pin cell. Its value in
functional operation then depends on the state of that cell, so ``scan_out`` is undefined there and
must not be used.

Requests that meet
------------------

=========================================  ======================================================
Case                                       Outcome
=========================================  ======================================================
Write, then read of the same register      The read returns the written value
FLOOR write while a block is in progress   The block uses the value held when its forward
                                           column pass of tile B began, so the order is free
PEAK_MIN write while a block is in         As for FLOOR: the block uses the value held when its
progress                                   forward column pass of tile B began, and the write
                                           applies from the next block whose pass begins after
                                           the transfer edge
Register access during a BIST run          Served as usual, FLOOR, SCRATCH and PEAK_MIN writes
                                           are kept
Register access while the reset enters     Transfers up to the edge that starts the reset
                                           complete and their writes are then reset
First beat in the middle of a block        The partial block is discarded and a new one starts
Beat when no tile buffer is free           ``tile_ready`` is 0 and the beat waits
First block of a frame                     The candidate history is cleared, so the block has
                                           no upper, upper-right, left or upper-left candidate
``vec_ready`` low for a long time          The words wait in order. Loading and transforms go
                                           on until both tile buffers are full, and then
                                           ``tile_ready`` stays 0
BIST start while blocks are in progress    The blocks are lost as at a reset. Words already
                                           taken stay valid, the rest of the block never comes
MBIST_CONTROL rising during a run          Ignored, the run goes on, unless its run would
                                           begin after this one ends
MBIST_CONTROL rising while rst_n resets    Ignored, unless its run would begin after the
                                           core leaves reset
``rst_n`` during a BIST run                The run aborts, done and the fail flags clear, and
                                           it does not restart
``trst_n`` during a BIST run               The run goes on and sets done at its end
MBIST_STATUS read during a run             Done 0, fail flags 0, running 1 (two tck cycles late)
=========================================  ======================================================
