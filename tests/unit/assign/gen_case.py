#!/usr/bin/env python3
"""Writes the stimulus and expected vector words of one assignment test case."""

import argparse
import importlib.util
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import assign_ref  # noqa: E402

MODEL = os.path.join(HERE, "..", "..", "..", "model", "mikkeli_model.py")


def project_model():
    """The project model, if it already provides assign() and CandidateStore."""
    if not os.path.exists(MODEL):
        return None
    spec = importlib.util.spec_from_file_location("mikkeli_model", MODEL)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    if hasattr(module, "assign") and hasattr(module, "CandidateStore"):
        return module
    return None


def texture(rng, size):
    """Random texture smoothed once, so that sub-pixel shifts matter."""
    raw = [[rng.randrange(256) for _ in range(size)] for _ in range(size)]
    out = [[0] * size for _ in range(size)]
    for y in range(size):
        for x in range(size):
            total = 0
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    total += raw[(y + dy) % size][(x + dx) % size]
            out[y][x] = total // 9
    return out


def tile_pair(rng, motions, noise):
    """Tile A, and tile B moved by one of the motions in each quarter of the tile."""
    big = texture(rng, 128)
    tile_a = [[big[32 + y][32 + x] for x in range(64)] for y in range(64)]
    tile_b = [[0] * 64 for _ in range(64)]
    for y in range(64):
        for x in range(64):
            dx, dy = motions[(y // 32) * 2 + (x // 32)]
            value = big[32 + y - dy][32 + x - dx] + rng.randint(-noise, noise)
            tile_b[y][x] = min(255, max(0, value))
    return tile_a, tile_b


def tile_words(tile):
    words = []
    for y in range(64):
        for w in range(4):
            value = 0
            for k in range(16):
                value |= tile[y][16 * w + k] << (8 * k)
            words.append(value)
    return words


def random_vector(rng, limit=232):
    return rng.randint(-limit, limit), rng.randint(-limit, limit)


def case_blocks(name, rng):
    """Tags and own candidates of each block of a case."""
    def tag(col, row, frame=False, last=False):
        return col | (row << 6) | (int(frame) << 11) | (int(last) << 12) | (1 << 13)

    blocks = []
    if name == "zero":
        blocks.append((tag(0, 0, frame=True), [(0, 0)] * 4, [(0, 0)] * 4))
        blocks.append((tag(1, 0), [(0, 0)] * 4, [(0, 0)] * 4))
    elif name == "limits":
        own_sets = [
            [(224, 224), (-224, -224), (224, -224), (-224, 224)],
            [(232, 232), (-232, -232), (232, -232), (-232, 232)],
            [(231, -233 + 16), (-231, 217), (8, -8), (-1, 1)],
            [(232, 0), (0, -232), (-232, 0), (0, 232)],
        ]
        for n, own in enumerate(own_sets):
            motions = [(v[0] >> 4, v[1] >> 4) for v in own]
            blocks.append((tag(n, 0, frame=(n == 0), last=(n == 3)), own, motions))
    elif name == "rows":
        columns = 4
        for frame in range(2):
            rows = 2 if frame == 0 else 1
            for row in range(rows):
                for col in range(columns if frame == 0 else 2):
                    own = [random_vector(rng, 200) for _ in range(4)]
                    own[rng.randrange(4)] = (rng.choice([-16, 0, 16, 32]), rng.choice([-16, 0, 16]))
                    motions = []
                    for k in range(4):
                        vx, vy = own[rng.randrange(4)]
                        motions.append((vx >> 4, vy >> 4))
                    first = row == 0 and col == 0
                    blocks.append((tag(col, row, frame=first, last=(col == columns - 1)), own, motions))
    elif name == "random":
        for n in range(3):
            own = [random_vector(rng) for _ in range(4)]
            motions = [(v[0] >> 4, v[1] >> 4) for v in own]
            blocks.append((tag(5 + n, 3, frame=(n == 0), last=(n == 2)), own, motions))
    else:
        raise SystemExit("unknown case " + name)
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    model = project_model()
    reference = model if model is not None else assign_ref
    store = reference.CandidateStore()
    check_store = assign_ref.CandidateStore()

    os.makedirs(args.folder, exist_ok=True)
    tiles = []
    block_lines = []
    expect = []
    for n, (tag, own, motions) in enumerate(case_blocks(args.case, rng)):
        tile_a, tile_b = tile_pair(rng, motions, noise=3)
        cands = store.candidates(tag, own)
        result = reference.assign(tile_a, tile_b, cands)
        check_cands = check_store.candidates(tag, own)
        if model is not None:
            if check_cands != cands or assign_ref.assign(tile_a, tile_b, cands) != result:
                raise SystemExit("project model and local reference disagree on block %d" % n)
        wins = store.finish(tag, own, result)
        check_wins = check_store.finish(tag, own, result)
        if model is not None and (wins != check_wins or store.left != check_store.left):
            raise SystemExit("project model and local reference disagree on the store after block %d" % n)
        tiles += tile_words(tile_a) + tile_words(tile_b)
        bank = n % 2
        line = 0
        for k, (vx, vy) in enumerate(own):
            line |= (vx & 511) << (9 * k)
            line |= (vy & 511) << (36 + 9 * k)
        line |= bank << 72
        line |= tag << 80
        block_lines.append(line)
        for p, (index, err, vx, vy) in enumerate(result):
            word = reference.vector_word(tag, p % 32, p // 32, index, err, vx, vy)
            if word != assign_ref.vector_word(tag, p % 32, p // 32, index, err, vx, vy):
                raise SystemExit("vector word formats disagree")
            expect.append(word)
        present = "".join("x" if c is None else str(k) for k, c in enumerate(cands))
        wins = [sum(1 for e in result if e[0] == k) for k in range(8)]
        print("block %d tag %04x list %s wins %s" % (n, tag, present, wins))

    with open(os.path.join(args.folder, "tiles.hex"), "w") as out:
        out.writelines("%032x\n" % w for w in tiles)
    with open(os.path.join(args.folder, "blocks.hex"), "w") as out:
        out.writelines("%024x\n" % w for w in block_lines)
    with open(os.path.join(args.folder, "expect.hex"), "w") as out:
        out.writelines("%016x\n" % w for w in expect)
    with open(os.path.join(args.folder, "count"), "w") as out:
        out.write("%d\n" % len(block_lines))
    print("reference:", "project model" if model is not None else "local reference")


if __name__ == "__main__":
    main()
