"""Reference arithmetic for the normalizer, peak picker and sub-pixel fit."""

import math

RSQRT_TABLE = {i: round(8192 / math.sqrt((i + 0.5) / 64)) for i in range(4, 32)}


def normalize(br, bi, ar, ai, floor):
    pr_full = br * ar + bi * ai
    pi_full = bi * ar - br * ai
    m = max(abs(pr_full), abs(pi_full))
    if m == 0 or m < floor:
        return 0, 0
    shift = m.bit_length() - 15
    if shift >= 0:
        pr = pr_full >> shift
        pi = pi_full >> shift
    else:
        pr = pr_full << -shift
        pi = pi_full << -shift
    q = pr * pr + pi * pi
    # both components at -2^15 give q = 2^31, which takes the last entry
    y0 = RSQRT_TABLE[min(q >> 26, 31)]
    t1 = y0 * y0
    t2 = ((q >> 16) * t1) >> 16
    t3 = 3 * 2**26 - t2
    y1 = (y0 * t3) >> 27
    return (pr * y1) >> 15, (pi * y1) >> 15


def displacement(i):
    return i if i < 32 else i - 64


def rank_key(value, x, y):
    position = (displacement(y) + 14) * 29 + (displacement(x) + 14)
    return value * 1024 + (1023 - position)


def pick_peaks(surface):
    """surface[y][x], 64x64 signed values; returns up to four peaks by rank."""
    found = []
    for y in range(64):
        if abs(displacement(y)) > 14:
            continue
        for x in range(64):
            if abs(displacement(x)) > 14:
                continue
            c = surface[y][x]

            def s(dy, dx):
                return surface[(y + dy) % 64][(x + dx) % 64]

            before = [s(-1, -1), s(-1, 0), s(-1, 1), s(0, -1)]
            after = [s(0, 1), s(1, -1), s(1, 0), s(1, 1)]
            if all(c >= v for v in before) and all(c > v for v in after):
                found.append(dict(value=c, x=x, y=y, up=s(-1, 0), down=s(1, 0),
                                  left=s(0, -1), right=s(0, 1)))
    found.sort(key=lambda p: rank_key(p["value"], p["x"], p["y"]), reverse=True)
    return found[:4]


def fit_axis(lo, centre, hi):
    # the vertex moves towards the larger neighbour
    num = hi - lo
    den = 2 * centre - lo - hi
    if den == 0:
        return 0
    f = (16 * abs(num) + den) // (2 * den)
    return -f if num < 0 else f


def fit(peaks):
    vectors = []
    for k in range(4):
        if k >= len(peaks):
            vectors.append((0, 0))
            continue
        p = peaks[k]
        vx = 16 * displacement(p["x"]) + fit_axis(p["left"], p["value"], p["right"])
        vy = 16 * displacement(p["y"]) + fit_axis(p["up"], p["value"], p["down"])
        vectors.append((vx, vy))
    return vectors
