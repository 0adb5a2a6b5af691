diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -78,7 +78,9 @@
       "+test=bist",
       "+test=stalls +seed=1",
       "+test=stalls +seed=2",
-      "+test=regs"
+      "+test=regs",
+      "+test=peak_min",
+      "+test=peak_min_resets"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -3,6 +3,8 @@
 Usage: python3 model/gen_cases.py [OUTDIR]   (default tests/cases)
 Each case folder holds beats.hex, vectors.hex and case.hex, in the format the
 bench reads; the files are generated and committed together with this script.
+case.hex has six lines, and three more for each PEAK_MIN write when a case sets
+the peak threshold.
 Every case has its own random generator, so a change to one case leaves the
 others as they are, and each case is checked for what it is meant to show
 before it is written.
@@ -20,6 +22,7 @@
 DEFAULT_FLOOR = 0x100
 NO_WRITE = 0xFFFFFFFF
 FLOOR_ABOVE_ALL = 0x7FFFFFFF
+PEAK_MIN_RESET_WORD = 0x00008000
 
 TAG_FRAME_START = 1 << 11
 TAG_LAST_COLUMN = 1 << 12
@@ -89,6 +92,109 @@
     return [model.fit(model.pick_peaks(model.surface(tile_a, tile_b, floor))) for _, tile_a, tile_b in blocks]
 
 
+# Surfaces by content, since the threshold cases run the same blocks under several thresholds
+surfaces = {}
+
+
+def block_surface(tile_a, tile_b, floor):
+    key = (np.asarray(tile_a).tobytes(), np.asarray(tile_b).tobytes(), floor)
+    if key not in surfaces:
+        surfaces[key] = model.surface(tile_a, tile_b, floor)
+    return surfaces[key]
+
+
+def block_peaks(block, floor=DEFAULT_FLOOR, peak_min=model.PEAK_MIN_RESET):
+    _, tile_a, tile_b = block
+    return model.pick_peaks(block_surface(tile_a, tile_b, floor), peak_min)
+
+
+def segment_words(segment, settings):
+    """Words of one segment, each block with the (FLOOR, PEAK_MIN) that it sampled."""
+    owns = [model.fit(block_peaks(block, floor, peak_min)) for block, (floor, peak_min) in zip(segment, settings)]
+    return block_words(segment, owns, model.CandidateStore())
+
+
+# PEAK_MIN writes while blocks stream. With the source always valid and vec_ready always 1, a block
+# sends its words in 1,024 consecutive cycles, and the next block's forward column pass of tile B
+# begins 9,192 to 10,312 cycles after its last word and that block's inverse column pass, where the
+# picker reads the sampled copy, 18,402 to 18,962 cycles after it (RTL, workload case). A write must
+# land at least 2,000 cycles away from these edges, so that the block that takes it is certain.
+NEXT_SAMPLE_CYCLES = (9192, 10312)
+NEXT_PICK_CYCLES = (18402, 18962)
+EDGE_MARGIN = 2000
+
+Write = collections.namedtuple("Write", "word after_words delay")
+
+# A write with no word count is placed from the first pass of block 0, which begins only once all its
+# beats are in. The bench reads STATUS back to back, so bit 0 shows the pass at the first read whose
+# edge 0 lies one or two edges after the pass began, and the delay counts from that edge. Block 0
+# samples three passes of 4,096 cycles and two dependent hand-overs later. A hand-over costs at least
+# 68 cycles (4 to read, 63 through the engine's delay lines of 16, 4 and 1, 1 to write). Four equal
+# hand-overs and the normalizer's 13 cycles fit in the 340 cycles by which a block exceeds its 24,576
+# cycles of passes, so a hand-over costs at most 81. Block 0 therefore samples 12,422 to 12,449
+# cycles after that edge, and an edge that is also the transfer edge of a write leaves the write to
+# block 1.
+PASS_CYCLES = 4096
+HANDOVER_CYCLES = (68, 81)
+FIRST_SAMPLE_CYCLES = (3 * PASS_CYCLES + 2 * HANDOVER_CYCLES[0] - 2, 3 * PASS_CYCLES + 2 * HANDOVER_CYCLES[1] - 1)
+
+
+def sampling_block(write):
+    """First block of the case that samples a write issued once word after_words has been taken and
+    delay cycles more have passed, or delay cycles after the read that shows block 0's first pass"""
+    if write.after_words == 0:
+        if write.delay < FIRST_SAMPLE_CYCLES[0]:
+            return 0
+        if write.delay >= FIRST_SAMPLE_CYCLES[1]:
+            return 1
+        raise SystemExit("a write %d cycles after the first pass is seen may meet block 0's sampling edge"
+                         % write.delay)
+    if write.after_words < 0:
+        raise SystemExit("a write during traffic must follow a taken word")
+    block = (write.after_words - 1) // 1024
+    since_last_word = write.delay - (1024 - write.after_words % 1024) % 1024
+    if since_last_word < NEXT_SAMPLE_CYCLES[0] - EDGE_MARGIN:
+        return block + 1
+    if NEXT_SAMPLE_CYCLES[1] + EDGE_MARGIN <= since_last_word <= NEXT_PICK_CYCLES[0] - EDGE_MARGIN:
+        return block + 2
+    raise SystemExit("a write %d cycles after block %d's last word lands too close to a sampling edge"
+                     % (since_last_word, block))
+
+
+def block_settings(segments, floor, write_floor, peak_min, writes, reset_between):
+    """(FLOOR, PEAK_MIN) that each block samples. The bench writes FLOOR and PEAK_MIN before the
+    traffic, and after a core reset between the segments it writes FLOOR again but not PEAK_MIN."""
+    registers = model.SetupRegisters()
+    if write_floor:
+        registers.write_floor(floor)
+    elif floor != model.FLOOR_RESET:
+        raise SystemExit("a FLOOR other than the reset value must be written")
+    if peak_min is not None:
+        registers.write_peak_min(peak_min)
+    if writes and len(segments) > 1:
+        raise SystemExit("PEAK_MIN writes during traffic need a case of one segment")
+    takes = collections.defaultdict(list)
+    for write in writes:
+        takes[sampling_block(write)].append(write.word)
+    settings = []
+    block = 0
+    for number, segment in enumerate(segments):
+        if number == 1 and reset_between:
+            registers.reset()
+            if write_floor:
+                registers.write_floor(floor)
+        segment_settings = []
+        for _ in segment:
+            for word in takes.pop(block, []):
+                registers.write_peak_min(word)
+            segment_settings.append(registers.sample())
+            block += 1
+        settings.append(segment_settings)
+    if takes:
+        raise SystemExit("a PEAK_MIN write lands after the last block")
+    return settings
+
+
 def block_words(blocks, owns, store):
     """The vector words of blocks whose own candidates are known, as process_block gives them."""
     words = []
@@ -150,6 +256,39 @@
         return cands
 
 
+# Scenes for the threshold cases: a pan and, at the center of each block, an object of its own
+# motion, which give each block two motion peaks well above its other peaks
+
+OBJECT_MOTIONS = [(-6, 5), (7, 6), (-9, -4), (5, 8)]
+
+
+def motion_blocks(rng, columns, rows, pan=(4, -3)):
+    objects = [(44 + 32 * column, 42 + 32 * row, 26) + OBJECT_MOTIONS[(row * columns + column) % 4]
+               for row in range(rows) for column in range(columns)]
+    prev, cur = scene(rng, columns, rows, pan, objects=objects)
+    return frame_blocks(prev, cur, columns, rows)
+
+
+# Tiles for a surface with negative local maxima. A is bright along its border and B in its middle,
+# so the two tiles' low frequencies have opposite signs and the surface is a hollow around zero.
+
+def hollow_tiles():
+    y, x = np.mgrid[0:64, 0:64]
+
+    def wave(position, centre):
+        return np.cos(2 * np.pi * (position - centre) / 64)
+
+    border = np.maximum(1 + wave(x, -1), 1 + wave(y, -1)) / 2
+    middle = np.minimum(1 - wave(x, 1), 1 - wave(y, -2)) / 2
+    return np.rint(255 * border ** 4).astype(np.int64), np.rint(255 * middle ** 2).astype(np.int64)
+
+
+def changed_words(words, other):
+    """Words that differ, block by block"""
+    return [sum(a != b for a, b in zip(words[first:first + 1024], other[first:first + 1024]))
+            for first in range(0, len(words), 1024)]
+
+
 def unpack(word):
     def signed9(value):
         return value - 512 if value & 256 else value
@@ -166,33 +305,40 @@
         raise SystemExit("case %s no longer shows %s; change its scene" % (case, what))
 
 
-def write_case(outdir, name, segments, floor=DEFAULT_FLOOR, write_floor=False):
+def write_case(outdir, name, segments, floor=DEFAULT_FLOOR, write_floor=False, peak_min=None, writes=(),
+               reset_between=False):
     path = os.path.join(outdir, name)
     os.makedirs(path, exist_ok=True)
+    settings = block_settings(segments, floor, write_floor, peak_min, writes, reset_between)
     beat_lines = []
     vector_lines = []
     split_beat = None
     split_vector = None
     blocks = 0
-    for number, segment in enumerate(segments):
+    for number, (segment, segment_settings) in enumerate(zip(segments, settings)):
         if number == 1:
             split_beat = len(beat_lines)
             split_vector = len(vector_lines)
         for tag, tile_a, tile_b in segment:
             beat_lines += beats(tag, tile_a, tile_b)
-        owns = own_candidates(segment, floor)
-        vector_lines += ["%016x" % w for w in block_words(segment, owns, model.CandidateStore())]
+        vector_lines += ["%016x" % w for w in segment_words(segment, segment_settings)]
         blocks += len(segment)
     if split_beat is None:
         split_beat = len(beat_lines)
         split_vector = len(vector_lines)
     header = [len(beat_lines), len(vector_lines), floor if write_floor else NO_WRITE,
               split_beat, split_vector, blocks]
+    if peak_min is not None or writes:
+        header += [NO_WRITE if peak_min is None else peak_min, len(writes)]
+        for write in writes:
+            if write.word == NO_WRITE:
+                raise SystemExit("FFFFFFFF marks no write and cannot be written")
+            header += [write.word, write.after_words, write.delay]
     for file_name, lines in (("beats.hex", beat_lines), ("vectors.hex", vector_lines),
                              ("case.hex", ["%08x" % h for h in header])):
         with open(os.path.join(path, file_name), "w") as f:
             f.write("\n".join([HEADER] + lines) + "\n")
-    print("%-10s %3d blocks %6d beats %6d vectors" % (name, blocks, len(beat_lines), len(vector_lines)))
+    print("%-13s %3d blocks %6d beats %6d vectors" % (name, blocks, len(beat_lines), len(vector_lines)))
     return [int(line, 16) for line in vector_lines]
 
 
@@ -319,6 +465,131 @@
             "floor", "zero vectors with FLOOR above every bin")
     require(all(any(v["error"] for v in block) for block in blocks), "floor", "errors of unmoved pictures")
 
+    threshold_cases(outdir)
+
+
+def threshold_cases(outdir):
+    reset = model.PEAK_MIN_RESET
+
+    def settings(blocks, peak_min):
+        return [(DEFAULT_FLOOR, peak_min)] * len(blocks)
+
+    def peaks(block, peak_min=reset):
+        return [p["value"] for p in block_peaks(block, DEFAULT_FLOOR, peak_min)]
+
+    # Some peaks removed: 1,100 lies between the two motion peaks and the others in every block
+    some_threshold = 1100
+    rng = np.random.default_rng(20261235)
+    blocks = motion_blocks(rng, 3, 1)
+    for block in blocks:
+        print("peak_some     block %d peaks %s" % (block[0] & 63, peaks(block)))
+    words = write_case(outdir, "peak_some", [blocks], peak_min=some_threshold)
+    at_reset = segment_words(blocks, settings(blocks, reset))
+    require(all(len(peaks(block, some_threshold)) == 2 and len(peaks(block)) == 4 for block in blocks),
+            "peak_some", "two of four peaks kept in every block")
+    require(min(changed_words(words, at_reset)) >= 32, "peak_some", "changed words in every block")
+
+    # A negative threshold under every peak, compared as a signed number. Taken unsigned it would remove
+    # every peak, and taken by magnitude it would act as peak_some.
+    negative_word = -some_threshold & 0xFFFFFFFF
+    words = write_case(outdir, "peak_negative", [blocks], peak_min=negative_word)
+    require(words == at_reset, "peak_negative", "the words of the reset value")
+    for wrong in (negative_word & 0xFFFF, some_threshold):
+        require(min(changed_words(words, segment_words(blocks, settings(blocks, wrong)))) >= 32,
+                "peak_negative", "changed words with the threshold read as %d" % wrong)
+
+    # A threshold equal to a peak's sample keeps that peak: block 1's object peak, one more removes it
+    rng = np.random.default_rng(20261239)
+    blocks = motion_blocks(rng, 3, 1)
+    equal_threshold = peaks(blocks[1])[1]
+    for block in blocks:
+        print("peak_equal    block %d peaks %s" % (block[0] & 63, peaks(block)))
+    words = write_case(outdir, "peak_equal", [blocks], peak_min=equal_threshold)
+    require(equal_threshold in peaks(blocks[1], equal_threshold), "peak_equal", "the equal peak kept")
+    one_more = segment_words(blocks, settings(blocks, equal_threshold + 1))
+    require(changed_words(words, one_more)[1] >= 32, "peak_equal", "changed words with the threshold one higher")
+
+    # Every peak removed: one above the highest peak of the case gives zero candidates and the plain
+    # 3x3 errors
+    rng = np.random.default_rng(20261236)
+    blocks = motion_blocks(rng, 2, 2)
+    above_all = max(peaks(block)[0] for block in blocks) + 1
+    words = write_case(outdir, "peak_all", [blocks], peak_min=above_all)
+    require(all((v["vx"], v["vy"], v["index"]) == (0, 0, 0) for block in per_block(words) for v in block),
+            "peak_all", "zero vectors with PEAK_MIN above every peak")
+    require(min(changed_words(words, segment_words(blocks, settings(blocks, reset)))) >= 32,
+            "peak_all", "changed words in every block")
+
+    # Two writes during traffic, from the reset value: the first while block 0 sends its words, before
+    # block 1's tile-B column pass, and the second 14,400 cycles after block 0's last word, in block 1's
+    # pass 5, after block 1 has sampled and before its picker runs
+    rng = np.random.default_rng(20261243)
+    blocks = motion_blocks(rng, 4, 1)
+    writes = [Write(some_threshold, 512, 0), Write(0x7FFF, 1024, 14400)]
+    require([sampling_block(write) for write in writes] == [1, 2], "peak_write", "writes taken by blocks 1 and 2")
+    words = write_case(outdir, "peak_write", [blocks], peak_min=PEAK_MIN_RESET_WORD, writes=writes)
+    for name, order in (("the first write taken by block 0", [some_threshold, some_threshold, 0x7FFF, 0x7FFF]),
+                        ("the first write taken by block 2", [reset, reset, 0x7FFF, 0x7FFF]),
+                        ("the second write taken by block 1", [reset, 0x7FFF, 0x7FFF, 0x7FFF]),
+                        ("the second write taken by block 3", [reset, some_threshold, some_threshold, 0x7FFF])):
+        wrong = segment_words(blocks, [(DEFAULT_FLOOR, value) for value in order])
+        require(sum(changed_words(words, wrong)) >= 32, "peak_write", "changed words with " + name)
+
+    # PEAK_MIN through a core reset, which restores it, and through BIST, which keeps it: the same
+    # pictures with the second segment at the reset value and at the threshold
+    rng = np.random.default_rng(20261254)
+    first = motion_blocks(rng, 2, 1)
+    second = motion_blocks(rng, 2, 1, pan=(2, 5))
+    restored = write_case(outdir, "peak_reset", [first, second], peak_min=some_threshold, reset_between=True)
+    kept = write_case(outdir, "peak_bist", [first, second], peak_min=some_threshold)
+    require(restored[:2048] == kept[:2048] and min(changed_words(restored[2048:], kept[2048:])) >= 32,
+            "peak_reset", "changed words in both blocks after the reset")
+
+    # One write at the sampling edge of block 0 and on either side of it, as tightly as the pass
+    # schedule places that edge. The write before it goes to block 0, and the write at or after it to
+    # block 1 alone.
+    rng = np.random.default_rng(20261301)
+    blocks = motion_blocks(rng, 2, 1)
+    to_block_0 = segment_words(blocks, settings(blocks, some_threshold))
+    to_block_1 = segment_words(blocks, [(DEFAULT_FLOOR, reset), (DEFAULT_FLOOR, some_threshold)])
+    at_reset = segment_words(blocks, settings(blocks, reset))
+    require(min(changed_words(to_block_0, to_block_1)[:1] + changed_words(to_block_1, at_reset)[1:]) >= 32,
+            "peak_at", "changed words in block 0 with the write and in block 1 without it")
+    edge_writes = (("peak_before", FIRST_SAMPLE_CYCLES[0] - 1, to_block_0),
+                   ("peak_at", FIRST_SAMPLE_CYCLES[1], to_block_1),
+                   ("peak_after", FIRST_SAMPLE_CYCLES[1] + 1, to_block_1))
+    for name, delay, expected in edge_writes:
+        write = Write(some_threshold, 0, delay)
+        words = write_case(outdir, name, [blocks], peak_min=PEAK_MIN_RESET_WORD, writes=[write])
+        require(words == expected, name, "the write taken by block %d" % sampling_block(write))
+
+    # A negative threshold that removes a negative peak. FLOOR 88 keeps 91 bins, and the hollow then
+    # holds three local maxima (15, -9 and -22), of which -16 removes the lowest. The case runs last in
+    # the peak_min run, because it writes FLOOR and the cases before it take FLOOR at its reset value.
+    hollow_floor = 88
+    hollow_threshold = -16
+    hollow_word = hollow_threshold & 0xFFFFFFFF
+    block = (TAG_FRAME_START | TAG_LAST_COLUMN,) + hollow_tiles()
+
+    def listed(peak_min):
+        return [(p["value"], p["x"], p["y"]) for p in block_peaks(block, hollow_floor, peak_min)]
+
+    kept = [value for value, _, _ in listed(hollow_threshold)]
+    removed = [value for value, x, y in listed(reset) if (value, x, y) not in listed(hollow_threshold)]
+    print("peak_hollow   block 0 peaks %s, %s with PEAK_MIN %d"
+          % ([value for value, _, _ in listed(reset)], kept, hollow_threshold))
+    words = write_case(outdir, "peak_hollow", [[block]], floor=hollow_floor, write_floor=True,
+                       peak_min=hollow_word)
+    require(removed and all(value < hollow_threshold < 0 for value in removed), "peak_hollow",
+            "negative peaks removed below a negative threshold")
+    require(any(hollow_threshold <= value < 0 for value in kept) and any(value >= 0 for value in kept),
+            "peak_hollow", "a negative and a positive peak kept")
+    at_reset = segment_words([block], [(hollow_floor, reset)])
+    require(changed_words(words, at_reset)[0] >= 32, "peak_hollow", "changed words")
+    for wrong in (hollow_word & 0xFFFF, -hollow_threshold):
+        require(changed_words(words, segment_words([block], [(hollow_floor, wrong)]))[0] >= 32,
+                "peak_hollow", "changed words with the threshold read as %d" % wrong)
+
 
 if __name__ == "__main__":
     main()
diff -ruN a/model/mikkeli_model.py b/model/mikkeli_model.py
--- a/model/mikkeli_model.py
+++ b/model/mikkeli_model.py
@@ -11,6 +11,8 @@
 
 N = 64
 SEARCH = 14
+FLOOR_RESET = 0x100
+PEAK_MIN_RESET = -32768
 
 
 def round_half_up(value):
@@ -185,7 +187,7 @@
     return i if i < N // 2 else i - N
 
 
-def pick_peaks(surf):
+def pick_peaks(surf, peak_min=PEAK_MIN_RESET):
     surf = np.asarray(surf, dtype=np.int64)
     window = [i for i in range(N) if abs(displacement(i)) <= SEARCH]
     found = []
@@ -198,7 +200,7 @@
 
             before = [at(-1, -1), at(-1, 0), at(-1, 1), at(0, -1)]
             after = [at(0, 1), at(1, -1), at(1, 0), at(1, 1)]
-            if all(c >= v for v in before) and all(c > v for v in after):
+            if c >= peak_min and all(c >= v for v in before) and all(c > v for v in after):
                 order = (displacement(y) + SEARCH) * 29 + (displacement(x) + SEARCH)
                 found.append({
                     "key": c * 1024 + (1023 - order),
@@ -229,6 +231,34 @@
     return out
 
 
+# Setup registers
+
+def signed16(word):
+    value = word & 0xFFFF
+    return value - 0x10000 if value & 0x8000 else value
+
+
+class SetupRegisters:
+    """FLOOR and PEAK_MIN as the register port holds them. A block takes both with sample() when
+    its forward column pass of tile B begins, and the picker uses that copy."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.floor = FLOOR_RESET
+        self.peak_min = PEAK_MIN_RESET
+
+    def write_floor(self, word):
+        self.floor = word & 0xFFFFFFFF
+
+    def write_peak_min(self, word):
+        self.peak_min = signed16(word)
+
+    def sample(self):
+        return self.floor, self.peak_min
+
+
 # Assignment
 
 def block_errors(tile_a, tile_b, vx, vy):
@@ -342,9 +372,9 @@
     return word
 
 
-def process_block(store, tag, tile_a, tile_b, floor):
+def process_block(store, tag, tile_a, tile_b, floor, peak_min=PEAK_MIN_RESET):
     surf = surface(tile_a, tile_b, floor)
-    peaks = pick_peaks(surf)
+    peaks = pick_peaks(surf, peak_min)
     own = fit(peaks)
     cands = store.candidates(tag, own)
     result = assign(tile_a, tile_b, cands)
diff -ruN a/rtl/me_peak_picker.sv b/rtl/me_peak_picker.sv
--- a/rtl/me_peak_picker.sv
+++ b/rtl/me_peak_picker.sv
@@ -7,7 +7,8 @@
 // 3x3 window. Every window centre within 14 of zero is tested as a local
 // maximum and offered to a sorted list of the four best rank keys, one sample
 // per cycle. Columns 62, 63 and 0 wait for the end of the surface because they
-// need column 63 or wrap around to column 0.
+// need column 63 or wrap around to column 0. A local maximum is offered only
+// if its sample is at least the signed threshold peak_min.
 module me_peak_picker (
   input  logic                    clk,
   input  logic                    rst,
@@ -17,6 +18,7 @@
   input  logic        [5:0]       in_x,
   input  logic        [5:0]       in_y,
   input  logic                    in_done,
+  input  logic signed [15:0]      peak_min,
   output logic        [3:0]       mem_ce,
   output logic        [3:0]       mem_we,
   output logic        [3:0][7:0]  mem_addr,
@@ -276,6 +278,7 @@
   logic signed [15:0] centre;
   logic               before_ok;
   logic               after_ok;
+  logic               height_ok;
   logic [4:0]         offset_y;
   logic [4:0]         offset_x;
   logic [9:0]         row_base;
@@ -286,6 +289,7 @@
                      (centre >= window_right[2]) && (centre >= window_left[1]);
   assign after_ok = (centre > window_right[1]) && (centre > window_left[0]) &&
                     (centre > window_centre[0]) && (centre > window_right[0]);
+  assign height_ok = (centre >= peak_min);
 
   // rank position (d(y) + 14) * 29 + (d(x) + 14)
   assign offset_y = test_row - 5'd2;
@@ -309,7 +313,7 @@
       found_valid <= 1'b0;
       found_last <= 1'b0;
     end else begin
-      found_valid <= test_valid && before_ok && after_ok;
+      found_valid <= test_valid && before_ok && after_ok && height_ok;
       found_last <= test_valid && test_last;
     end
   end
diff -ruN a/rtl/me_reg_port.sv b/rtl/me_reg_port.sv
--- a/rtl/me_reg_port.sv
+++ b/rtl/me_reg_port.sv
@@ -1,7 +1,8 @@
 // Register port. A transfer completes on the edge where reg_req and reg_ack
 // are both high. reg_ack is registered and stays high for one cycle, so a
-// request held high is acknowledged every second cycle. FLOOR and SCRATCH keep
-// their values through BIST, and the counter restarts with the core.
+// request held high is acknowledged every second cycle. FLOOR, SCRATCH and
+// PEAK_MIN keep their values through BIST, and the counter restarts with the
+// core.
 module me_reg_port (
   input  logic        clk,
   input  logic        rst,
@@ -14,6 +15,7 @@
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
   output logic [31:0] floor,
+  output logic [15:0] peak_min,
   input  logic        busy,
   input  logic        bist_running,
   input  logic        fifo_nonempty,
@@ -28,9 +30,11 @@
   localparam logic [7:0] ADDR_BLOCKS   = 8'h0C;
   localparam logic [7:0] ADDR_LAST_TAG = 8'h10;
   localparam logic [7:0] ADDR_SCRATCH  = 8'h14;
+  localparam logic [7:0] ADDR_PEAK_MIN = 8'h18;
 
   localparam logic [31:0] ID_VALUE    = 32'h4D4B4D45;
   localparam logic [31:0] FLOOR_RESET = 32'h00000100;
+  localparam logic [15:0] PEAK_MIN_RESET = 16'h8000;
 
   logic        ack_q;
   logic        transfer;
@@ -65,6 +69,15 @@
     end
   end
 
+  // Peak threshold, signed, in bits 15:0
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      peak_min <= PEAK_MIN_RESET;
+    end else if (transfer && reg_write && (reg_addr == ADDR_PEAK_MIN)) begin
+      peak_min <= reg_wdata[15:0];
+    end
+  end
+
   // Block counter
   always_ff @(posedge clk) begin
     if (rst || bist_hold) begin
@@ -83,6 +96,7 @@
       ADDR_BLOCKS:   read_value = {16'd0, blocks};
       ADDR_LAST_TAG: read_value = {16'd0, last_tag};
       ADDR_SCRATCH:  read_value = scratch;
+      ADDR_PEAK_MIN: read_value = {16'd0, peak_min};
       default:       read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/me_transform_ctrl.sv b/rtl/me_transform_ctrl.sv
--- a/rtl/me_transform_ctrl.sv
+++ b/rtl/me_transform_ctrl.sv
@@ -12,6 +12,7 @@
   input  logic              rst,
   input  logic              scan_en,
   input  logic [31:0]       floor,
+  input  logic [15:0]       peak_min,
   input  logic [1:0]        bank_loaded,
   input  logic [15:0]       bank_tag0,
   input  logic [15:0]       bank_tag1,
@@ -111,6 +112,7 @@
   logic        block_bank;
   logic [15:0] block_tag;
   logic [31:0] floor_sample;
+  logic [15:0] peak_min_sample;
   logic        result_bank;
   logic [15:0] result_tag;
 
@@ -201,6 +203,16 @@
     end
   end
 
+  // The peak threshold is sampled with FLOOR, for the block whose tile-B
+  // column pass begins
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      peak_min_sample <= '0;
+    end else if (begin_pass && (next_pass == PASS_COLUMNS_B)) begin
+      peak_min_sample <= peak_min;
+    end
+  end
+
   // Read sources of the passes
   logic       issue_tile;
   logic       issue_transpose;
@@ -925,6 +937,7 @@
     .in_x      (out_transform_q),
     .in_y      (picker_in_y),
     .in_done   (picker_in_done),
+    .peak_min  (peak_min_sample),
     .mem_ce    (picker_mem_ce),
     .mem_we    (picker_mem_we),
     .mem_addr  (picker_mem_addr),
diff -ruN a/rtl/mikkeli_me.sv b/rtl/mikkeli_me.sv
--- a/rtl/mikkeli_me.sv
+++ b/rtl/mikkeli_me.sv
@@ -149,6 +149,7 @@
 
   // Transform, normalizer, peak picker and fit
   logic [31:0]        floor_value;
+  logic [15:0]        peak_min_value;
   logic [3:0]         tr_ce;
   logic [3:0]         tr_we;
   logic [3:0][7:0]    tr_addr;
@@ -172,6 +173,7 @@
     .rst        (core_rst),
     .scan_en    (scan_en),
     .floor      (floor_value),
+    .peak_min   (peak_min_value),
     .bank_loaded(bank_loaded),
     .bank_tag0  (bank_tag[0]),
     .bank_tag1  (bank_tag[1]),
@@ -265,6 +267,7 @@
     .reg_ack      (reg_ack),
     .reg_rdata    (reg_rdata),
     .floor        (floor_value),
+    .peak_min     (peak_min_value),
     .busy         (xform_busy | assign_busy),
     .bist_running (bist_running),
     .fifo_nonempty(fifo_nonempty),
diff -ruN a/tb/me_vector_sink.sv b/tb/me_vector_sink.sv
--- a/tb/me_vector_sink.sv
+++ b/tb/me_vector_sink.sv
@@ -29,6 +29,16 @@
   int last_progress_cycle = 0;
   int progress_limit = 100000;
 
+  // CRC-32 of every word taken, in order, to compare runs
+  logic [31:0] checksum = 32'hFFFF_FFFF;
+
+  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [63:0] word);
+    for (int i = 0; i < 64; i++) begin
+      crc = (crc >> 1) ^ (((crc[0] ^ word[i]) == 1'b1) ? 32'hEDB8_8320 : 32'h0);
+    end
+    return crc;
+  endfunction
+
   // Flow control
   int ready_percent = 100;
   int stall_permille = 0;
@@ -101,6 +111,7 @@
       end
       position = position + 1;
       received = received + 1;
+      checksum = crc_step(checksum, vec_data);
       last_progress_cycle = cycle;
       if ((position - segment_first) % BLOCK_VECTORS == 0) begin
         if (blocks_done < MAX_BLOCKS) begin
diff -ruN a/tb/mikkeli_me_tb.sv b/tb/mikkeli_me_tb.sv
--- a/tb/mikkeli_me_tb.sv
+++ b/tb/mikkeli_me_tb.sv
@@ -12,6 +12,8 @@
   localparam int SPARE_BEATS = 520;
   localparam int LOG_SIZE = 65536;
   localparam logic [31:0] NO_FLOOR = 32'hFFFF_FFFF;
+  localparam logic [31:0] NO_WRITE = 32'hFFFF_FFFF;
+  localparam int MAX_WRITES = 8;
 
   // Register map
   localparam logic [7:0] REG_ID = 8'h00;
@@ -20,8 +22,10 @@
   localparam logic [7:0] REG_BLOCKS = 8'h0C;
   localparam logic [7:0] REG_LAST_TAG = 8'h10;
   localparam logic [7:0] REG_SCRATCH = 8'h14;
+  localparam logic [7:0] REG_PEAK_MIN = 8'h18;
   localparam logic [31:0] ID_VALUE = 32'h4D4B_4D45;
   localparam logic [31:0] FLOOR_RESET = 32'h0000_0100;
+  localparam logic [31:0] PEAK_MIN_RESET = 32'h0000_8000;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE = 4'h1;
@@ -238,7 +242,12 @@
   int segment_beat = 0;
   int segment_vector = 0;
   logic [31:0] case_floor = NO_FLOOR;
-  logic [31:0] case_words [0:15];
+  logic [31:0] case_peak_min = NO_WRITE;
+  int case_writes = 0;
+  logic [31:0] write_word [0:MAX_WRITES-1];
+  int write_after [0:MAX_WRITES-1];
+  int write_delay [0:MAX_WRITES-1];
+  logic [31:0] case_words [0:31];
 
   function automatic int count_lines(input string path);
     int fd;
@@ -262,8 +271,10 @@
     string folder;
     int beat_lines;
     int vector_lines;
+    int header_lines;
     folder = {"tests/cases/", name, "/"};
-    if (count_lines({folder, "case.hex"}) < 6) begin
+    header_lines = count_lines({folder, "case.hex"});
+    if (header_lines < 6) begin
       fail($sformatf("case %s is missing or short: %scase.hex (run from the repository root)", name, folder));
     end
     beat_lines = count_lines({folder, "beats.hex"});
@@ -275,7 +286,7 @@
       fail($sformatf("case %s is missing %svectors.hex", name, folder));
     end
 
-    for (int i = 0; i < 16; i++) begin
+    for (int i = 0; i < 32; i++) begin
       case_words[i] = 32'h0;
     end
     $readmemh({folder, "case.hex"}, case_words);
@@ -286,6 +297,22 @@
     segment_vector = case_words[4];
     case_blocks = case_words[5];
 
+    // PEAK_MIN before the traffic and writes during it, in cases that set the threshold
+    case_peak_min = NO_WRITE;
+    case_writes = 0;
+    if (header_lines > 6) begin
+      case_peak_min = case_words[6];
+      case_writes = case_words[7];
+      if (case_writes > MAX_WRITES || header_lines != 8 + 3 * case_writes) begin
+        fail($sformatf("case %s: %0d lines in case.hex for %0d PEAK_MIN writes", name, header_lines, case_writes));
+      end
+      for (int i = 0; i < case_writes; i++) begin
+        write_word[i] = case_words[8 + 3 * i];
+        write_after[i] = case_words[9 + 3 * i];
+        write_delay[i] = case_words[10 + 3 * i];
+      end
+    end
+
     if (beat_lines != case_beats || vector_lines != case_vectors) begin
       fail($sformatf("case %s: %0d beat lines and %0d vector lines, case.hex gives %0d and %0d",
                      name, beat_lines, vector_lines, case_beats, case_vectors));
@@ -297,8 +324,8 @@
     end
     source.load({folder, "beats.hex"}, case_beats);
     sink.load({folder, "vectors.hex"}, case_vectors);
-    $display("case %s: %0d beats, %0d blocks, floor %h, segment 2 from beat %0d and vector %0d",
-             name, case_beats, case_blocks, case_floor, segment_beat, segment_vector);
+    $display("case %s: %0d beats, %0d blocks, floor %h, peak_min %h with %0d writes, segment 2 from beat %0d and vector %0d",
+             name, case_beats, case_blocks, case_floor, case_peak_min, case_writes, segment_beat, segment_vector);
   endtask
 
   task automatic need_one_segment(input string name);
@@ -329,6 +356,105 @@
     end
   endtask
 
+  function automatic logic [31:0] peak_min_read(input logic [31:0] word);
+    return {16'h0, word[15:0]};
+  endfunction
+
+  task automatic write_peak_min();
+    if (case_peak_min != NO_WRITE) begin
+      registers.write(REG_PEAK_MIN, case_peak_min);
+      registers.read_expect(REG_PEAK_MIN, peak_min_read(case_peak_min), "PEAK_MIN");
+    end
+  endtask
+
+  // Edge 0 of the first STATUS read that shows the first pass of the case's first block, and of the
+  // read before it
+  int first_pass_read = -1;
+  int idle_read = -1;
+
+  // STATUS reads back to back from the edge that takes beat 510, so that the first pass, which
+  // needs all 512 beats, begins after the first read
+  task automatic find_first_pass();
+    bit seen;
+    int started;
+    wait (source.next >= BLOCK_BEATS - 1);
+    started = cycle;
+    seen = 1'b0;
+    idle_read = -1;
+    first_pass_read = -1;
+    while (!seen) begin
+      registers.acquire();
+      for (int i = 0; i < 16; i++) begin
+        registers.add(1'b0, REG_STATUS, 32'h0);
+      end
+      registers.run(1'b0);
+      for (int i = 0; i < 16 && !seen; i++) begin
+        if (registers.slot_rdata[i][0]) begin
+          seen = 1'b1;
+          first_pass_read = registers.slot_done_cycle[i] - 1;
+        end else begin
+          idle_read = registers.slot_done_cycle[i] - 1;
+        end
+      end
+      registers.release_list();
+      if (!seen && cycle - started > 4000) begin
+        fail("STATUS bit 0 did not rise within 4000 cycles of the last beats of the first block");
+      end
+    end
+    if (idle_read < 0 || first_pass_read - idle_read != 2) begin
+      fail($sformatf("the first pass is bounded only by STATUS reads at edges %0d and %0d, not two edges apart",
+                     idle_read, first_pass_read));
+    end
+    $display("first pass of block 0 begins at edge %0d or %0d (STATUS reads at %0d and %0d)", idle_read,
+             first_pass_read - 1, idle_read, first_pass_read);
+  endtask
+
+  // A write placed from the first pass: its transfer edge is the delay after the first read that
+  // showed the pass
+  task automatic write_from_first_pass(input int i);
+    int planned;
+    if (first_pass_read < 0) begin
+      find_first_pass();
+    end
+    planned = first_pass_read + write_delay[i];
+    if (cycle > planned - 2) begin
+      fail($sformatf("PEAK_MIN write %0d planned for edge %0d, already at %0d", i, planned, cycle));
+    end
+    wait (cycle == planned - 2);
+    registers.write(REG_PEAK_MIN, write_word[i]);
+    $display("PEAK_MIN %h written at clk edge %0d, %0d cycles after the read at %0d", write_word[i],
+             registers.slot_done_cycle[0], registers.slot_done_cycle[0] - first_pass_read, first_pass_read);
+    if (registers.slot_done_cycle[0] != planned) begin
+      fail($sformatf("PEAK_MIN write %0d took effect at edge %0d, planned %0d", i, registers.slot_done_cycle[0],
+                     planned));
+    end
+  endtask
+
+  // The case's writes during traffic, each once its word has been taken and its delay has passed, or
+  // at its edge from the first pass when it names no word
+  task automatic run_peak_min_writes();
+    int taken_cycle;
+    first_pass_read = -1;
+    for (int i = 0; i < case_writes; i++) begin
+      if (write_after[i] == 0) begin
+        write_from_first_pass(i);
+        registers.read_expect(REG_PEAK_MIN, peak_min_read(write_word[i]), "PEAK_MIN after a write during traffic");
+        continue;
+      end
+      wait (sink.position >= sink.segment_first + write_after[i]);
+      taken_cycle = cycle;
+      wait_cycles(write_delay[i]);
+      registers.write(REG_PEAK_MIN, write_word[i]);
+      $display("PEAK_MIN %h written at clk edge %0d, %0d cycles after word %0d was taken", write_word[i],
+               registers.slot_done_cycle[0], registers.slot_done_cycle[0] - taken_cycle, write_after[i]);
+      if (registers.slot_done_cycle[0] - taken_cycle > write_delay[i] + 8) begin
+        fail($sformatf("PEAK_MIN write %0d took effect %0d cycles after its word, planned %0d", i,
+                       registers.slot_done_cycle[0] - taken_cycle, write_delay[i]));
+      end
+      registers.read_expect(REG_PEAK_MIN, peak_min_read(write_word[i]), "PEAK_MIN after a write during traffic");
+    end
+  endtask
+
   task automatic read_status(output logic [31:0] status, output int done_cycle);
     registers.acquire();
     registers.add(1'b0, REG_STATUS, 32'h0);
@@ -1010,7 +1136,7 @@
     registers.read_expect(REG_SCRATCH, 32'h0, "SCRATCH after reset");
 
     // Unmapped addresses read 0 and take no write
-    unmapped = '{8'h18, 8'h1C, 8'h20, 8'h40, 8'h80, 8'hFC};
+    unmapped = '{8'h1B, 8'h1C, 8'h20, 8'h40, 8'h80, 8'hFC};
     foreach (unmapped[i]) begin
       registers.write(unmapped[i], 32'hFFFF_FFFF);
     end
@@ -1105,6 +1231,149 @@
     finish_checks(case_blocks);
   endtask
 
+  // PEAK_MIN: register, then each threshold case streamed in turn
+  task automatic test_peak_min();
+    logic [31:0] patterns [0:3];
+    string cases [0:8];
+    int blocks;
+
+    // Reset value, bits 31:16 read 0, and no other register shares its decode
+    registers.read_expect(REG_PEAK_MIN, PEAK_MIN_RESET, "PEAK_MIN after reset");
+    registers.write(REG_PEAK_MIN, 32'hFFFF_FFFF);
+    registers.read_expect(REG_PEAK_MIN, 32'h0000_FFFF, "PEAK_MIN after writing FFFFFFFF");
+    registers.read_expect(REG_FLOOR, FLOOR_RESET, "FLOOR after a PEAK_MIN write");
+    registers.read_expect(REG_SCRATCH, 32'h0, "SCRATCH after a PEAK_MIN write");
+    registers.read_expect(8'h1C, 32'h0, "unmapped address 0x1C after a PEAK_MIN write");
+    patterns = '{32'h1234_5678, 32'hA5A5_5A5A, 32'h0000_7FFF, 32'hFFFF_0001};
+    foreach (patterns[i]) begin
+      registers.write(REG_PEAK_MIN, patterns[i]);
+      registers.write(REG_SCRATCH, ~patterns[i]);
+      registers.write(8'h1C, ~patterns[i]);
+      registers.write(8'h19, ~patterns[i]);
+      registers.read_expect(REG_PEAK_MIN, peak_min_read(patterns[i]), "PEAK_MIN");
+      registers.read_expect(REG_SCRATCH, ~patterns[i], "SCRATCH beside PEAK_MIN");
+      registers.read_expect(8'h19, 32'h0, "unaligned address 0x19");
+    end
+    registers.write(REG_PEAK_MIN, PEAK_MIN_RESET);
+
+    // peak_hollow writes FLOOR, which the other cases take at its reset value, so it runs last
+    cases = '{"peak_some", "peak_all", "peak_equal", "peak_negative", "peak_write", "peak_before", "peak_at",
+              "peak_after", "peak_hollow"};
+    blocks = 0;
+    foreach (cases[i]) begin
+      load_case(cases[i]);
+      need_one_segment(cases[i]);
+      set_watchdog(case_blocks, 0);
+      write_floor();
+      write_peak_min();
+      stage = {"case ", cases[i]};
+      start_traffic(0, case_beats, 0, case_vectors);
+      fork
+        run_peak_min_writes();
+        wait_all_vectors();
+      join
+      blocks += case_blocks;
+      finish_checks(blocks);
+    end
+  endtask
+
+  // PEAK_MIN through rst_n (restored), BIST (kept) and trst_n (kept), each alone in mid-traffic
+  task automatic test_peak_min_resets();
+    string how;
+    logic [31:0] data;
+    int trst_edge;
+    int blocks_after_bist;
+
+    load_case("peak_reset");
+    need_two_segments("peak_reset");
+    set_watchdog(case_blocks, 0);
+    write_floor();
+    write_peak_min();
+    stage = "peak_reset segment 1";
+    start_traffic(0, segment_beat, 0, segment_vector);
+    wait_mid_traffic(how);
+    assert_core_reset();
+    stage = "core reset with PEAK_MIN set";
+    $display("rst_n asserted at %0.3f ns with %s", $realtime, how);
+    wait_cycles(4);
+    start_segment_2();
+    wait_cycles(16);
+
+    // A read of PEAK_MIN starts in the first cycle after release
+    registers.acquire();
+    registers.add(1'b0, REG_PEAK_MIN, 32'h0);
+    registers.launch(1'b1);
+    release_core_reset();
+    registers.finish();
+    data = registers.slot_rdata[0];
+    registers.release_list();
+    if (registers.request_start_cycle != release_edge) begin
+      fail($sformatf("the PEAK_MIN read started at edge %0d, not at the first edge %0d after rst_n rose",
+                     registers.request_start_cycle, release_edge));
+    end
+    if (data !== PEAK_MIN_RESET) begin
+      fail($sformatf("PEAK_MIN read in the first cycle after rst_n gives %h, expected the reset value %h", data, PEAK_MIN_RESET));
+    end
+    write_floor();
+    wait_cycles(8);
+    sink.hold_check = 1'b1;
+    stage = "peak_reset segment 2 at the reset value";
+    wait_all_vectors();
+    finish_checks(case_blocks - segment_vector / BLOCK_VECTORS);
+
+    load_case("peak_bist");
+    need_two_segments("peak_bist");
+    set_watchdog(case_blocks + 1, 100000);
+    write_floor();
+    write_peak_min();
+    stage = "peak_bist segment 1";
+    start_traffic(0, segment_beat, 0, segment_vector);
+    wait_mid_traffic(how);
+    sink.hold_check = 1'b0;
+    $display("BIST started through the TAP at %0.3f ns with %s", $realtime, how);
+    run_bist(1'b1);
+    registers.read_expect(REG_PEAK_MIN, peak_min_read(case_peak_min), "PEAK_MIN after BIST");
+    sink.hold_check = 1'b1;
+    stage = "peak_bist segment 2 after BIST";
+    wait_all_vectors();
+    blocks_after_bist = case_blocks - segment_vector / BLOCK_VECTORS;
+    finish_checks(blocks_after_bist);
+
+    load_case("peak_some");
+    need_one_segment("peak_some");
+    set_watchdog(case_blocks, 100000);
+    write_floor();
+    write_peak_min();
+    stage = "peak_some with trst_n";
+    start_traffic(0, case_beats, 0, case_vectors);
+    wait_mid_traffic(how);
+    #(3217ps);
+    tap.assert_trst();
+    $display("trst_n asserted at %0.3f ns with %s", $realtime, how);
+    registers.read_expect(REG_PEAK_MIN, peak_min_read(case_peak_min), "PEAK_MIN while trst_n is low");
+    #(100ns);
+
+    // A read of PEAK_MIN offered at the first clk edge after trst_n rises
+    registers.acquire();
+    registers.add(1'b0, REG_PEAK_MIN, 32'h0);
+    tap.release_trst_before_edge();
+    trst_edge = cycle;
+    registers.run(1'b0);
+    data = registers.slot_rdata[0];
+    registers.release_list();
+    if (registers.request_start_cycle != trst_edge) begin
+      fail($sformatf("the PEAK_MIN read started at edge %0d, not at the first edge %0d after trst_n rose",
+                     registers.request_start_cycle, trst_edge));
+    end
+    if (data !== peak_min_read(case_peak_min)) begin
+      fail($sformatf("PEAK_MIN read in the first cycle after trst_n gives %h, expected %h as written", data,
+                     peak_min_read(case_peak_min)));
+    end
+    read_idcode_after_reset("trst_n");
+    wait_all_vectors();
+    finish_checks(blocks_after_bist + case_blocks);
+  endtask
+
   initial begin : main
     string test_name;
     int seed;
@@ -1128,8 +1397,11 @@
       "reset_tap":  test_reset_tap();
       "bist":       test_bist();
       "regs":       test_regs();
+      "peak_min":   test_peak_min();
+      "peak_min_resets": test_peak_min_resets();
       default:      fail($sformatf("unknown test '%s'", test_name));
     endcase
+    $display("vector checksum %08h over %0d words", ~sink.checksum, sink.received);
     $display("BENCH PASS");
     $finish;
   end
