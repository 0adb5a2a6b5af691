"""Stimulus and expected results for the normalizer testbench."""

import random

from expected import normalize


def word(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % (bits // 4))


def cross_max(br, bi, ar, ai):
    return max(abs(br * ar + bi * ai), abs(bi * ar - br * ai))


def samples(rng, count):
    s16 = lambda: rng.randint(-32768, 32767)

    # corners, floor 0 so that every nonzero product is normalized
    corner_values = [0, 1, -1, 2, -2, 32767, -32768, 16384, -16384, 255, -256]
    for br in corner_values:
        for bi in corner_values:
            for ar in (0, 1, -1, 32767, -32768, 3):
                for ai in (0, -1, 32767, -32768, 5):
                    yield br, bi, ar, ai, 0

    # both shifted components at -2^15 (power 2^31)
    for scale in (1, -1):
        yield 11565 * scale, -19275 * scale, 1, 4, 0
        yield -19275, 11565, 4, 1, 0

    # every bit length of the larger component, both signs
    for bits in range(1, 32):
        for _ in range(20):
            sign = rng.choice((1, -1))
            if bits <= 15:
                br = rng.randint(1 << (bits - 1), (1 << bits) - 1) * sign
                ar = rng.choice((1, -1))
                ai = 0
            elif bits <= 30:
                br = rng.randint(1 << 14, 32767) * sign
                ar = (1 << (bits - 15)) if bits < 30 else -32768
                ai = 0
            else:
                br = rng.randint(1 << 14, 32767) * sign
                ar = -32768
                ai = -32768
            bi = rng.randint(-abs(br), abs(br)) if ai == 0 else rng.randint(1 << 14, 32767) * sign
            yield br, bi, ar, ai, 0

    # small operands (left shifts)
    for _ in range(count // 10):
        yield tuple(rng.randint(-6, 6) for _ in range(4)) + (0,)

    # random, reset floor value and floor 0
    for _ in range(count):
        yield s16(), s16(), s16(), s16(), 256
    for _ in range(count // 4):
        yield s16(), s16(), s16(), s16(), 0

    # floor boundary: floor equal to the larger component, and one either side
    for _ in range(60):
        v = (s16() >> rng.randint(0, 15), s16(), s16() >> rng.randint(0, 15), s16())
        m = cross_max(*v)
        for floor in (max(m - 1, 0), m, m + 1, 0xFFFFFFFF):
            yield v + (floor,)

    # random floors, a few samples each
    for _ in range(40):
        floor = rng.randint(0, 1 << rng.randint(0, 31))
        for _ in range(20):
            yield (s16() >> rng.randint(0, 15), s16() >> rng.randint(0, 15), s16(), s16(), floor)


def write(path, seed, count):
    rng = random.Random(seed)
    lines = 0
    with open(path, "w") as out:
        for br, bi, ar, ai, floor in samples(rng, count):
            rr, ri = normalize(br, bi, ar, ai, floor)
            out.write(" ".join([word(br, 16), word(bi, 16), word(ar, 16), word(ai, 16),
                                word(floor, 32), word(rr, 16), word(ri, 16)]) + "\n")
            lines += 1
    return lines
