"""Writes the top-level bench cases into tests/cases/ from the reference model.

Usage: python3 model/gen_cases.py [OUTDIR]   (default tests/cases)
Each case folder holds beats.hex, vectors.hex and case.hex, in the format the
bench reads; the files are generated and committed together with this script.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mikkeli_model as model  # noqa: E402

DEFAULT_FLOOR = 0x100
NO_WRITE = 0xFFFFFFFF

TAG_FRAME_START = 1 << 11
TAG_LAST_COLUMN = 1 << 12
TAG_FIRST_BEAT = 1 << 13


def texture(rng, height, width, smooth):
    noise = rng.integers(0, 256, (height + 2 * smooth, width + 2 * smooth)).astype(np.float64)
    out = np.zeros((height, width))
    for dy in range(2 * smooth + 1):
        for dx in range(2 * smooth + 1):
            out += noise[dy:dy + height, dx:dx + width]
    out /= (2 * smooth + 1) ** 2
    out = (out - out.mean()) * (110.0 / max(out.std(), 1e-9)) / 2.0 + 128
    return np.clip(np.rint(out), 0, 255).astype(np.int64)


def moved(frame, dx, dy):
    """Content moves by (+dx, +dy): B(x) = A(x - d)."""
    return np.roll(np.roll(frame, dy, axis=0), dx, axis=1)


def scene(rng, columns, rows, pan, objects=(), smooth=1):
    height = 32 * rows + 96
    width = 32 * columns + 96
    prev = texture(rng, height, width, smooth)
    cur = moved(prev, *pan)
    for (ox, oy, size, vx, vy) in objects:
        patch = texture(rng, size, size, smooth)
        prev[oy:oy + size, ox:ox + size] = patch
        cur[oy + vy:oy + vy + size, ox + vx:ox + vx + size] = patch
    return prev, cur


def frame_blocks(prev, cur, columns, rows, origin=(16, 16)):
    blocks = []
    for row in range(rows):
        for column in range(columns):
            tag = column | (row << 6)
            if row == 0 and column == 0:
                tag |= TAG_FRAME_START
            if column == columns - 1:
                tag |= TAG_LAST_COLUMN
            y0 = origin[1] + 32 * row
            x0 = origin[0] + 32 * column
            blocks.append((tag, prev[y0:y0 + 64, x0:x0 + 64], cur[y0:y0 + 64, x0:x0 + 64]))
    return blocks


def beats(tag, tile_a, tile_b):
    lines = []
    for number, tile in enumerate((tile_a, tile_b)):
        for i in range(256):
            y = i // 4
            x0 = 16 * (i % 4)
            data = 0
            for k in range(16):
                data |= int(tile[y][x0 + k]) << (8 * k)
            beat_tag = tag | (TAG_FIRST_BEAT if (number == 0 and i == 0) else 0)
            lines.append("%04x%032x" % (beat_tag, data))
    return lines


def run_segment(blocks, floor):
    store = model.CandidateStore()
    beat_lines = []
    vector_lines = []
    for tag, tile_a, tile_b in blocks:
        beat_lines += beats(tag, tile_a, tile_b)
        result = model.process_block(store, tag, tile_a, tile_b, floor)
        vector_lines += ["%016x" % w for w in result["words"]]
    return beat_lines, vector_lines


def write_case(outdir, name, segments, floor=DEFAULT_FLOOR, write_floor=False):
    path = os.path.join(outdir, name)
    os.makedirs(path, exist_ok=True)
    beat_lines = []
    vector_lines = []
    split_beat = None
    split_vector = None
    blocks = 0
    for number, segment in enumerate(segments):
        if number == 1:
            split_beat = len(beat_lines)
            split_vector = len(vector_lines)
        b, v = run_segment(segment, floor)
        beat_lines += b
        vector_lines += v
        blocks += len(segment)
    if split_beat is None:
        split_beat = len(beat_lines)
        split_vector = len(vector_lines)
    with open(os.path.join(path, "beats.hex"), "w") as f:
        f.write("\n".join(beat_lines) + "\n")
    with open(os.path.join(path, "vectors.hex"), "w") as f:
        f.write("\n".join(vector_lines) + "\n")
    header = [len(beat_lines), len(vector_lines), floor if write_floor else NO_WRITE,
              split_beat, split_vector, blocks]
    with open(os.path.join(path, "case.hex"), "w") as f:
        f.write("\n".join("%08x" % h for h in header) + "\n")
    print("%-10s %3d blocks %6d beats %6d vectors" % (name, blocks, len(beat_lines), len(vector_lines)))


def main():
    outdir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    rng = np.random.default_rng(20261220)

    # sustained high-detail stream: pan with a faster object crossing two blocks
    prev, cur = scene(rng, 3, 2, (3, -2), objects=[(60, 40, 40, -7, 4)], smooth=0)
    write_case(outdir, "workload", [frame_blocks(prev, cur, 3, 2)])

    # two block rows with a frame's corners and last column, then a new frame
    prev, cur = scene(rng, 3, 2, (-4, 2), objects=[(20, 20, 36, 6, -5), (90, 60, 30, -2, -9)])
    first = frame_blocks(prev, cur, 3, 2)
    prev, cur = scene(rng, 2, 1, (1, 7))
    second = frame_blocks(prev, cur, 2, 1)
    write_case(outdir, "frame", [first + second])

    # pans of 14 and 20 pixels
    prev, cur = scene(rng, 2, 1, (14, -14))
    pan14 = frame_blocks(prev, cur, 2, 1)
    prev, cur = scene(rng, 2, 1, (20, 3))
    pan20 = frame_blocks(prev, cur, 2, 1)
    write_case(outdir, "pans", [pan14 + pan20])

    # known shift, half-pixel shift, all-zero tiles
    prev, cur = scene(rng, 1, 1, (5, -3), smooth=2)
    shift = frame_blocks(prev, cur, 1, 1)[0]
    prev, _ = scene(rng, 1, 1, (0, 0), smooth=2)
    half = (prev + np.roll(prev, 1, axis=1) + 1) // 2
    half_block = frame_blocks(prev, half, 1, 1)[0]
    zero = np.zeros((64, 64), dtype=np.int64)
    blocks = [
        (shift[0] & ~TAG_LAST_COLUMN, shift[1], shift[2]),
        (1, half_block[1], half_block[2]),
        (2 | TAG_LAST_COLUMN, zero, zero),
    ]
    write_case(outdir, "shift", [blocks])

    # disruption: a first segment, then a clean restart at a frame start
    prev, cur = scene(rng, 3, 1, (2, 5))
    seg1 = frame_blocks(prev, cur, 3, 1)
    prev, cur = scene(rng, 3, 1, (-6, -1))
    seg2 = frame_blocks(prev, cur, 3, 1)
    write_case(outdir, "disrupt", [seg1, seg2])

    # random stalls
    prev, cur = scene(rng, 2, 2, (-9, 11), objects=[(30, 30, 30, 4, 4)])
    write_case(outdir, "stalls", [frame_blocks(prev, cur, 2, 2)])

    # every bin under the floor: flat surface, zero candidates
    prev, cur = scene(rng, 1, 1, (4, 4))
    write_case(outdir, "floor", [frame_blocks(prev, cur, 1, 1)], floor=0x7FFFFFFF, write_floor=True)


if __name__ == "__main__":
    main()
