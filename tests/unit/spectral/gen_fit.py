"""Peak lists and expected vectors for the sub-pixel fit testbench."""

import random

from expected import fit


def hex16(v):
    return format(v & 0xFFFF, "04x")


def hex9(v):
    return format(v & 0x1FF, "03x")


def axis_values(rng, kind):
    """(lo, centre, hi) with lo <= centre and hi < centre, as the picker gives them."""
    if kind == "extreme":
        return rng.choice(((-32768, 32767, -32768), (32767, 32767, 32766), (-32768, 32767, 32766),
                           (32766, 32767, -32768), (0, 1, 0), (-32768, -32767, -32768)))
    if kind == "half":
        c = rng.randint(-32000, 32767)
        return c, c, c - rng.randint(1, 200)
    if kind == "near":
        c = rng.randint(-32000, 32767)
        return c - rng.randint(0, 50), c, c - rng.randint(1, 50)
    c = rng.randint(-32767, 32767)
    return rng.randint(-32768, c), c, rng.randint(-32768, c - 1)


def peak(rng, kind):
    dx = rng.randint(-14, 14)
    dy = rng.randint(-14, 14)
    left, c, right = axis_values(rng, kind)
    up, c2, down = axis_values(rng, kind)
    # both axes share the centre value
    shift = c - c2
    up = max(-32768, min(c, up + shift))
    down = max(-32768, min(c - 1, down + shift))
    if kind == "zero-den":
        left = right = up = down = c
    return dict(value=c, x=dx % 64, y=dy % 64, up=up, down=down, left=left, right=right)


def garbage(rng):
    r = lambda: rng.randint(-32768, 32767)
    return dict(value=r(), x=rng.randint(0, 63), y=rng.randint(0, 63), up=r(), down=r(), left=r(), right=r())


def cases(rng, count):
    kinds = ["random", "near", "half", "extreme"]
    for n in range(count):
        valid = rng.choice((0, 1, 2, 3, 4, 4, 4, 4))
        kind = kinds[n % len(kinds)]
        peaks = [peak(rng, kind) for _ in range(valid)]
        if n % 25 == 0 and valid:
            peaks[rng.randrange(valid)] = peak(rng, "zero-den")
        yield peaks


def write(path, seed, count):
    rng = random.Random(seed)
    n = 0
    with open(path, "w") as out:
        for peaks in cases(rng, count):
            for k in range(4):
                if k < len(peaks):
                    p, valid = peaks[k], 1
                else:
                    p, valid = garbage(rng), 0
                out.write(" ".join([str(valid), hex16(p["value"]), "%02x" % p["x"], "%02x" % p["y"],
                                    hex16(p["up"]), hex16(p["down"]), hex16(p["left"]),
                                    hex16(p["right"])]) + "\n")
            vectors = fit(peaks)
            out.write(" ".join(hex9(v) for pair in vectors for v in pair) + "\n")
            n += 1
    return n
