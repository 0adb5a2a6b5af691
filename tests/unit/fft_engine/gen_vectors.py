#!/usr/bin/env python3
"""Stimulus and expected outputs for the FFT engine unit bench.

Usage: gen_vectors.py OUTDIR [--seed N] [--random N]

Writes OUTDIR/stimulus.txt (transform count, then per transform a line
"gap inverse" and 64 lines "re im" in natural order) and OUTDIR/expected.txt
(64 lines "re im" per transform in output order, X[digrev(t)]). Expected values
come from fft64 of the reference model; a direct evaluation of the stage
equations is computed as well and must agree with it.
"""

import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import mikkeli_model as model  # noqa: E402

FULL_POS = 32767
FULL_NEG = -32768
LONG_GAP = 150


def rotate(value, exponent):
    """Multiply a complex integer pair by (-j)^exponent."""
    re, im = value
    e = exponent % 4
    if e == 0:
        return re, im
    if e == 1:
        return im, -re
    if e == 2:
        return -re, -im
    return -im, re


def twiddle(value, m):
    re, im = value
    wr = round_half_up(16384 * math.cos(2 * math.pi * m / 64))
    wi = -round_half_up(16384 * math.sin(2 * math.pi * m / 64))
    return (re * wr - im * wi) >> 16, (re * wi + im * wr) >> 16


def round_half_up(value):
    return int(math.floor(value + 0.5))


def butterfly_sum(values, k):
    re = 0
    im = 0
    for n, value in enumerate(values):
        r_re, r_im = rotate(value, n * k)
        re += r_re
        im += r_im
    return re, im


def direct_fft(re, im, inverse):
    """Stage equations written out index by index, natural order result."""
    x = [(int(r) * 64, int(i) * 64) for r, i in zip(re, im)]
    if inverse:
        x = [(r, -i) for r, i in x]
    b = {}
    for k1 in range(4):
        for n_low in range(16):
            a = butterfly_sum([x[16 * n1 + n_low] for n1 in range(4)], k1)
            b[k1, n_low] = twiddle(a, (n_low * k1) % 64)
    d = {}
    for k1 in range(4):
        for n3 in range(4):
            for k2 in range(4):
                c = butterfly_sum([b[k1, 4 * n2 + n3] for n2 in range(4)], k2)
                d[k1, k2, n3] = twiddle(c, (4 * n3 * k2) % 64)
    out_re = [0] * 64
    out_im = [0] * 64
    for k1 in range(4):
        for k2 in range(4):
            for k3 in range(4):
                y_re, y_im = butterfly_sum([d[k1, k2, n3] for n3 in range(4)], k3)
                if inverse:
                    y_im = -y_im
                k = k1 + 4 * k2 + 16 * k3
                out_re[k] = min(max((y_re + 128) >> 8, -32768), 32767)
                out_im[k] = min(max((y_im + 128) >> 8, -32768), 32767)
    return out_re, out_im


def full(sign):
    return FULL_POS if sign >= 0 else FULL_NEG


def corner_cases():
    cases = []
    zero = [0] * 64
    cases.append((zero, zero))
    cases.append(([FULL_POS] * 64, zero))
    cases.append(([FULL_NEG] * 64, [FULL_NEG] * 64))
    cases.append(([FULL_NEG] * 64, [FULL_POS] * 64))
    cases.append(([FULL_POS] * 64, [FULL_NEG] * 64))
    for position in (0, 1, 15, 16, 17, 63):
        for value in (FULL_POS, FULL_NEG):
            impulse = [0] * 64
            impulse[position] = value
            cases.append((impulse, impulse))
            cases.append((impulse, zero))
    cases.append(([full(1 - 2 * (n % 2)) for n in range(64)], zero))
    cases.append(([full(1 - 2 * (n % 2)) for n in range(64)], [full(2 * (n % 2) - 1) for n in range(64)]))
    for k in (0, 1, 5, 13, 16, 32, 47, 63):
        angles = [2 * math.pi * n * k / 64 for n in range(64)]
        # inputs aligned with bin k, real and imaginary part of X[k] driven to both saturation limits
        for sign in (1, -1):
            cases.append(([full(sign * math.cos(a)) for a in angles], [full(sign * math.sin(a)) for a in angles]))
            cases.append(([full(-sign * math.sin(a)) for a in angles], [full(sign * math.cos(a)) for a in angles]))
        cases.append(([round_half_up(32767 * math.cos(a)) for a in angles],
                      [round_half_up(-32767 * math.sin(a)) for a in angles]))
    return cases


def random_case(rng):
    kind = rng.integers(0, 5)
    if kind == 0:
        re = rng.integers(-32768, 32768, 64)
        im = rng.integers(-32768, 32768, 64)
    elif kind == 1:
        re = rng.choice([FULL_NEG, FULL_POS], 64)
        im = rng.choice([FULL_NEG, FULL_POS], 64)
    elif kind == 2:
        re = rng.integers(-100, 101, 64)
        im = rng.integers(-100, 101, 64)
    elif kind == 3:
        re = rng.integers(0, 32577, 64)
        im = np.zeros(64, dtype=np.int64)
    else:
        scale = int(rng.integers(1, 32768))
        re = rng.integers(-scale, scale, 64)
        im = rng.integers(-scale, scale, 64)
    return [int(v) for v in re], [int(v) for v in im]


def random_gap(rng):
    kind = rng.integers(0, 10)
    if kind < 4:
        return 0
    if kind < 6:
        return int(rng.integers(1, 4))
    if kind < 8:
        return int(rng.integers(4, 90))
    return int(rng.integers(LONG_GAP, LONG_GAP + 60))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=2000)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    transforms = []
    for re, im in corner_cases():
        for inverse in (False, True):
            transforms.append((random_gap(rng), inverse, re, im))
    # back to back pairs with opposite directions, then a drain
    for inverse in (False, True):
        re, im = random_case(rng)
        transforms.append((LONG_GAP, inverse, re, im))
        re, im = random_case(rng)
        transforms.append((0, not inverse, re, im))
    for _ in range(args.random):
        re, im = random_case(rng)
        transforms.append((random_gap(rng), bool(rng.integers(0, 2)), re, im))

    os.makedirs(args.outdir, exist_ok=True)
    order = [model.digrev(t) for t in range(64)]
    checked = 0
    with open(os.path.join(args.outdir, "stimulus.txt"), "w") as stim, \
         open(os.path.join(args.outdir, "expected.txt"), "w") as expect:
        stim.write("%d\n" % len(transforms))
        for gap, inverse, re, im in transforms:
            out_re, out_im = model.fft64(re, im, inverse)
            if (out_re, out_im) != direct_fft(re, im, inverse):
                sys.exit("reference model and stage equations differ")
            checked += 1
            stim.write("%d %d\n" % (gap, int(inverse)))
            for r, i in zip(re, im):
                stim.write("%d %d\n" % (r, i))
            for k in order:
                expect.write("%d %d\n" % (out_re[k], out_im[k]))
    print("%d transforms written to %s, model and stage equations agree on all" % (checked, args.outdir))


if __name__ == "__main__":
    main()
