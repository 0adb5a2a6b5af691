"""Surfaces, delivery order and expected peak lists for the peak picker testbench."""

import random

from expected import fit, pick_peaks


def digit_reverse(t):
    return ((t & 3) << 4) | (t & 12) | (t >> 4)


def flat(value=0):
    return [[value] * 64 for _ in range(64)]


def put(surface, dx, dy, value):
    surface[dy % 64][dx % 64] = value


def bump(surface, dx, dy, height, spread=4):
    for oy in range(-2, 3):
        for ox in range(-2, 3):
            distance = ox * ox + oy * oy
            value = height // (1 + spread * distance)
            y, x = (dy + oy) % 64, (dx + ox) % 64
            surface[y][x] = max(surface[y][x], value)


def clip16(v):
    return max(-32768, min(32767, v))


def surfaces(rng):
    named = []

    named.append(("all zero", flat()))
    named.append(("all equal negative", flat(-1234)))

    s = flat()
    put(s, 0, 0, 16384)
    named.append(("single sharp peak at zero", s))

    s = flat()
    bump(s, 5, -3, 16000)
    named.append(("single peak at (5,-3)", s))

    s = [[rng.randint(-40, 40) for _ in range(64)] for _ in range(64)]
    bump(s, -9, 11, 12000)
    named.append(("peak on noise", s))

    s = flat()
    bump(s, 3, 2, 9000)
    put(s, 3, 2, 9000)
    put(s, 4, 2, 9000)
    named.append(("half-pixel pair in x", s))

    s = flat()
    put(s, -6, 7, 8000)
    put(s, -6, 8, 8000)
    named.append(("half-pixel pair in y", s))

    s = flat()
    put(s, 1, 1, 7000)
    put(s, 2, 2, 7000)
    put(s, 10, -10, 7000)
    put(s, 9, -9, 7000)
    named.append(("diagonal equal pairs", s))

    s = flat()
    for dx, dy in ((14, 0), (-14, 3), (0, 14), (5, -14), (14, 14), (-14, -14)):
        put(s, dx, dy, 5000 + 10 * dx + dy)
    for dx, dy in ((15, 0), (0, -15), (15, 15), (-15, 4), (16, 2), (2, 31), (32, 32)):
        put(s, dx, dy, 30000)
    named.append(("window edge and just outside", s))

    s = flat()
    put(s, 14, 5, 6000)
    put(s, 15, 5, 6001)
    put(s, -3, -14, 6000)
    put(s, -3, -15, 6000)
    put(s, 7, 14, 6000)
    put(s, 8, 15, 6001)
    named.append(("edge peaks beaten from outside", s))

    s = flat()
    put(s, 0, 0, 9000)
    put(s, -1, 0, 9000)
    put(s, 0, -1, 8999)
    put(s, -1, -1, 100)
    put(s, 1, 63, 9000)
    named.append(("wrap-around neighbours at zero", s))

    s = flat()
    put(s, 63, 0, 5000)
    put(s, 0, 0, 5000)
    put(s, 0, 63, 4000)
    put(s, 63, 63, 4000)
    put(s, 63, 1, 3000)
    named.append(("wrap-around ties across 63/0", s))

    s = flat()
    for dy in range(-12, 13, 4):
        for dx in range(-12, 13, 4):
            put(s, dx, dy, 2500)
    named.append(("many equal maxima", s))

    s = flat(-5)
    for k in range(6):
        put(s, rng.randint(-14, 14), rng.randint(-14, 14), 700)
    named.append(("six equal maxima on a negative floor", s))

    s = flat()
    for y in range(64):
        for x in range(64):
            s[y][x] = 32767 if (x + y) % 2 else -32768
    named.append(("extremes checkerboard", s))

    for k in range(6):
        s = [[rng.randint(-32768, 32767) for _ in range(64)] for _ in range(64)]
        named.append(("random full range %d" % k, s))
    for k in range(6):
        s = [[rng.randint(0, 2) for _ in range(64)] for _ in range(64)]
        named.append(("random small range %d" % k, s))
    for k in range(4):
        s = [[rng.randint(-300, 300) for _ in range(64)] for _ in range(64)]
        for _ in range(rng.randint(1, 6)):
            bump(s, rng.randint(-16, 16), rng.randint(-16, 16), rng.randint(2000, 20000), rng.randint(1, 8))
        named.append(("random bumps %d" % k, s))

    # strong values only outside the tested band
    s = [[rng.randint(-100, 100) for _ in range(64)] for _ in range(64)]
    for y in range(64):
        for x in range(64):
            if 16 <= x <= 48 or 16 <= y <= 48:
                s[y][x] = clip16(s[y][x] + 30000)
    named.append(("large values outside the band", s))

    return named


def delivery(rng, mode):
    """Sample order of one surface: (x, y, gap before the sample)."""
    order = []
    for x in range(64):
        if mode == "natural":
            rows = list(range(64))
        elif mode == "random":
            rows = list(range(64))
            rng.shuffle(rows)
        else:
            rows = [digit_reverse(t) for t in range(64)]
        for y in rows:
            if mode == "bubbles":
                gap = rng.choice((0, 0, 0, 1, 2)) if rng.random() < 0.3 else 0
            else:
                gap = 0
            order.append((x, y, gap))
    return order


def hex16(v):
    return format(v & 0xFFFF, "04x")


def write(path, seed):
    rng = random.Random(seed)
    named = surfaces(rng)
    modes = ["digit-reversed", "natural", "random", "bubbles"]
    with open(path, "w") as out:
        out.write("%d\n" % len(named))
        for index, (name, s) in enumerate(named):
            mode = modes[index % len(modes)]
            done_delay = (1, 3, 17)[index % 3]
            out.write("%d\n" % done_delay)
            for x, y, gap in delivery(rng, mode):
                out.write("%02x %02x %s %x\n" % (x, y, hex16(s[y][x]), gap))
            peaks = pick_peaks(s)
            for k in range(4):
                if k < len(peaks):
                    p = peaks[k]
                    fields = [1, hex16(p["value"]), "%02x" % p["x"], "%02x" % p["y"], hex16(p["up"]),
                              hex16(p["down"]), hex16(p["left"]), hex16(p["right"])]
                else:
                    fields = [0, "0000", "00", "00", "0000", "0000", "0000", "0000"]
                out.write(" ".join(str(f) for f in fields) + "\n")
            vectors = fit(peaks)
            out.write(" ".join(format(v & 0x1FF, "03x") for pair in vectors for v in pair) + "\n")
    return [name for name, _ in named]
