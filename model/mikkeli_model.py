"""Bit-accurate reference model of the Mikkeli-ME datapath.

Each function follows the arithmetic of the specification exactly, so the RTL,
the unit benches and the top-level bench can compare every bit against it.
Arrays are indexed [row][column], i.e. [y][x].
"""

import math

import numpy as np

N = 64
SEARCH = 14
FLOOR_RESET = 0x100
PEAK_MIN_RESET = -32768


def round_half_up(value):
    return int(math.floor(value + 0.5))


# Tables

WINDOW = [round_half_up(1023 * math.sin(math.pi * i / N) ** 2) for i in range(N)]
TWIDDLE_RE = [round_half_up(16384 * math.cos(2 * math.pi * m / N)) for m in range(N)]
TWIDDLE_IM = [-round_half_up(16384 * math.sin(2 * math.pi * m / N)) for m in range(N)]
RSQRT = {i: round_half_up(8192 / math.sqrt((i + 0.5) / 64)) for i in range(4, 32)}


def digrev(t):
    return ((t & 3) << 4) | (t & 12) | ((t >> 4) & 3)


def sat16(value):
    return np.clip(value, -32768, 32767)


# Window

def windowed_tile(tile):
    w = np.array(WINDOW, dtype=np.int64)
    ww = (w[:, None] * w[None, :]) >> 10
    return (np.asarray(tile, dtype=np.int64) * ww) >> 3


# FFT engine

def _rotate(re, im, e):
    """Multiply by (-j)^e for an integer array e."""
    e = e % 4
    out_re = np.where(e == 0, re, np.where(e == 1, im, np.where(e == 2, -re, -im)))
    out_im = np.where(e == 0, im, np.where(e == 1, -re, np.where(e == 2, -im, re)))
    return out_re, out_im


def _twiddle(re, im, m):
    wr = np.array(TWIDDLE_RE, dtype=np.int64)[m % N]
    wi = np.array(TWIDDLE_IM, dtype=np.int64)[m % N]
    return (re * wr - im * wi) >> 16, (re * wi + im * wr) >> 16


def fft64_rows(re, im, inverse=False):
    """Transform every row (last axis, natural order) of int arrays.

    Returns outputs in natural frequency order X[..., k]; the engine sends
    them in the order X[digrev(t)].
    """
    re = np.asarray(re, dtype=np.int64) * 64
    im = np.asarray(im, dtype=np.int64) * 64
    if inverse:
        im = -im
    lead = re.shape[:-1]
    idx = np.arange(4)

    # stage 0: n = 16*n1 + n', butterfly over n1 for each k1
    x_re = re.reshape(lead + (4, 16))
    x_im = im.reshape(lead + (4, 16))
    b_re = np.zeros(lead + (4, 16), dtype=np.int64)
    b_im = np.zeros(lead + (4, 16), dtype=np.int64)
    nprime = np.arange(16)
    for k1 in range(4):
        acc_re = np.zeros(lead + (16,), dtype=np.int64)
        acc_im = np.zeros(lead + (16,), dtype=np.int64)
        for n1 in range(4):
            r_re, r_im = _rotate(x_re[..., n1, :], x_im[..., n1, :], np.full(16, n1 * k1))
            acc_re += r_re
            acc_im += r_im
        b_re[..., k1, :], b_im[..., k1, :] = _twiddle(acc_re, acc_im, nprime * k1)

    # stage 1: n' = 4*n2 + n3, butterfly over n2 for each k2
    b_re = b_re.reshape(lead + (4, 4, 4))
    b_im = b_im.reshape(lead + (4, 4, 4))
    d_re = np.zeros(lead + (4, 4, 4), dtype=np.int64)
    d_im = np.zeros(lead + (4, 4, 4), dtype=np.int64)
    for k2 in range(4):
        acc_re = np.zeros(lead + (4, 4), dtype=np.int64)
        acc_im = np.zeros(lead + (4, 4), dtype=np.int64)
        for n2 in range(4):
            r_re, r_im = _rotate(b_re[..., n2, :], b_im[..., n2, :], np.full(4, n2 * k2))
            acc_re += r_re
            acc_im += r_im
        m = np.broadcast_to(4 * idx * k2, acc_re.shape)
        d_re[..., k2, :], d_im[..., k2, :] = _twiddle(acc_re, acc_im, m)

    # stage 2: butterfly over n3 for each k3, no twiddle
    y_re = np.zeros(lead + (4, 4, 4), dtype=np.int64)
    y_im = np.zeros(lead + (4, 4, 4), dtype=np.int64)
    for k3 in range(4):
        acc_re = np.zeros(lead + (4, 4), dtype=np.int64)
        acc_im = np.zeros(lead + (4, 4), dtype=np.int64)
        for n3 in range(4):
            r_re, r_im = _rotate(d_re[..., n3], d_im[..., n3], np.full(4, n3 * k3))
            acc_re += r_re
            acc_im += r_im
        y_re[..., k3] = acc_re
        y_im[..., k3] = acc_im
    if inverse:
        y_im = -y_im

    # y[k1][k2][k3] is X[k1 + 4*k2 + 16*k3]
    out_re = sat16((y_re + 128) >> 8).transpose(*range(len(lead)), -1, -2, -3).reshape(lead + (N,))
    out_im = sat16((y_im + 128) >> 8).transpose(*range(len(lead)), -1, -2, -3).reshape(lead + (N,))
    return out_re, out_im


def fft64(re, im, inverse=False):
    """One 64-point transform; returns (re, im) lists in natural order X[0..63]."""
    out_re, out_im = fft64_rows(np.array([re]), np.array([im]), inverse)
    return [int(v) for v in out_re[0]], [int(v) for v in out_im[0]]


# Normalizer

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
    idx = min(q >> 26, 31)
    y0 = RSQRT[idx]
    t1 = y0 * y0
    t2 = ((q >> 16) * t1) >> 16
    t3 = 3 * (1 << 26) - t2
    y1 = (y0 * t3) >> 27
    return (pr * y1) >> 15, (pi * y1) >> 15


def normalize_array(b_re, b_im, a_re, a_im, floor):
    r_re = np.zeros(b_re.shape, dtype=np.int64)
    r_im = np.zeros(b_re.shape, dtype=np.int64)
    for pos in np.ndindex(b_re.shape):
        r_re[pos], r_im[pos] = normalize(int(b_re[pos]), int(b_im[pos]),
                                         int(a_re[pos]), int(a_im[pos]), floor)
    return r_re, r_im


# 2-D transforms

def spectrum(tile):
    s = windowed_tile(tile)
    rows_re, rows_im = fft64_rows(s, np.zeros_like(s))
    cols_re, cols_im = fft64_rows(rows_re.T, rows_im.T)
    return cols_re.T, cols_im.T


def surface(tile_a, tile_b, floor):
    a_re, a_im = spectrum(tile_a)
    b_re, b_im = spectrum(tile_b)
    r_re, r_im = normalize_array(b_re, b_im, a_re, a_im, floor)
    rows_re, rows_im = fft64_rows(r_re, r_im, inverse=True)
    cols_re, _ = fft64_rows(rows_re.T, rows_im.T, inverse=True)
    return cols_re.T


# Peak picker and fit

def displacement(i):
    return i if i < N // 2 else i - N


def pick_peaks(surf, peak_min=PEAK_MIN_RESET):
    surf = np.asarray(surf, dtype=np.int64)
    window = [i for i in range(N) if abs(displacement(i)) <= SEARCH]
    found = []
    for y in window:
        for x in window:
            c = int(surf[y][x])

            def at(dy, dx):
                return int(surf[(y + dy) % N][(x + dx) % N])

            before = [at(-1, -1), at(-1, 0), at(-1, 1), at(0, -1)]
            after = [at(0, 1), at(1, -1), at(1, 0), at(1, 1)]
            if c >= peak_min and all(c >= v for v in before) and all(c > v for v in after):
                order = (displacement(y) + SEARCH) * 29 + (displacement(x) + SEARCH)
                found.append({
                    "key": c * 1024 + (1023 - order),
                    "value": c, "x": x, "y": y,
                    "up": at(-1, 0), "down": at(1, 0), "left": at(0, -1), "right": at(0, 1),
                })
    found.sort(key=lambda p: p["key"], reverse=True)
    return found[:4]


def fit_axis(lo, center, hi):
    num = hi - lo
    den = 2 * center - lo - hi
    if den == 0:
        return 0
    mag = (16 * abs(num) + den) // (2 * den)
    return mag if num >= 0 else -mag


def fit(peaks):
    out = []
    for p in peaks:
        fx = fit_axis(p["left"], p["value"], p["right"])
        fy = fit_axis(p["up"], p["value"], p["down"])
        out.append((16 * displacement(p["x"]) + fx, 16 * displacement(p["y"]) + fy))
    while len(out) < 4:
        out.append((0, 0))
    return out


# Setup registers

def signed16(word):
    value = word & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class SetupRegisters:
    """FLOOR and PEAK_MIN as the register port holds them. A block takes both with sample() when
    its forward column pass of tile B begins, and the picker uses that copy."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.floor = FLOOR_RESET
        self.peak_min = PEAK_MIN_RESET

    def write_floor(self, word):
        self.floor = word & 0xFFFFFFFF

    def write_peak_min(self, word):
        self.peak_min = signed16(word)

    def sample(self):
        return self.floor, self.peak_min


# Assignment

def block_errors(tile_a, tile_b, vx, vy):
    """3x3 errors of the 32x32 center pixels for one candidate, [py][px]."""
    a = np.asarray(tile_a, dtype=np.int64)
    b = np.asarray(tile_b, dtype=np.int64)
    ix, fx = vx >> 4, vx & 15
    iy, fy = vy >> 4, vy & 15
    center = np.arange(16, 48)
    err = np.zeros((32, 32), dtype=np.int64)
    for oy in (-1, 0, 1):
        for ox in (-1, 0, 1):
            ya = center[:, None] + oy
            xa = center[None, :] + ox
            by = ya + iy
            bx = xa + ix
            v0 = (16 - fy) * b[by, bx] + fy * b[by + 1, bx]
            v1 = (16 - fy) * b[by, bx + 1] + fy * b[by + 1, bx + 1]
            interp = ((16 - fx) * v0 + fx * v1 + 128) >> 8
            err += np.abs(a[ya, xa] - interp)
    return err


def assign(tile_a, tile_b, cands):
    """cands: 8 entries, (vx, vy) or None. Returns [(index, err, vx, vy)] in raster order."""
    best_err = None
    best_idx = None
    for index, cand in enumerate(cands):
        if cand is None:
            continue
        err = block_errors(tile_a, tile_b, cand[0], cand[1])
        if best_err is None:
            best_err = err
            best_idx = np.full((32, 32), index, dtype=np.int64)
        else:
            better = err < best_err
            best_err = np.where(better, err, best_err)
            best_idx = np.where(better, index, best_idx)
    out = []
    for py in range(32):
        for px in range(32):
            index = int(best_idx[py][px])
            vx, vy = cands[index]
            out.append((index, int(best_err[py][px]), vx, vy))
    return out


# Candidate store

class CandidateStore:
    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = [False] * 64
        self.slots = [[(0, 0)] * 4 for _ in range(64)]
        self.left = None
        self.upper_left = None
        self.previous = False

    def candidates(self, tag, own):
        column = tag & 63
        frame_start = (tag >> 11) & 1
        last_column = (tag >> 12) & 1
        if frame_start:
            self.valid = [False] * 64
        left = None
        upper_left = None
        if column != 0 and not frame_start:
            if self.previous:
                left = self.left
            upper_left = self.upper_left
        upper = self.slots[column][0] if self.valid[column] else None
        upper_right = None
        if not last_column and column < 63 and self.valid[column + 1]:
            upper_right = self.slots[column + 1][0]
        self._upper = upper
        return list(own) + [left, upper_left, upper, upper_right]

    def finish(self, tag, own, result):
        column = tag & 63
        wins = [0, 0, 0, 0]
        for index, _, _, _ in result:
            if index < 4:
                wins[index] += 1
        ranked = sorted(range(4), key=lambda k: (-wins[k], k))
        self.slots[column] = [own[k] for k in ranked]
        self.valid[column] = True
        self.left = own[ranked[0]]
        self.upper_left = self._upper
        self.previous = True
        return wins


# Vector words

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def vector_word(tag, px, py, index, err, vx, vy):
    word = to_unsigned(vx, 9)
    word |= to_unsigned(vy, 9) << 9
    word |= index << 18
    word |= err << 21
    word |= px << 33
    word |= py << 38
    word |= (tag & 63) << 43
    word |= ((tag >> 6) & 31) << 49
    word |= ((tag >> 11) & 1) << 54
    return word


def process_block(store, tag, tile_a, tile_b, floor, peak_min=PEAK_MIN_RESET):
    surf = surface(tile_a, tile_b, floor)
    peaks = pick_peaks(surf, peak_min)
    own = fit(peaks)
    cands = store.candidates(tag, own)
    result = assign(tile_a, tile_b, cands)
    store.finish(tag, own, result)
    words = []
    for n, (index, err, vx, vy) in enumerate(result):
        words.append(vector_word(tag, n % 32, n // 32, index, err, vx, vy))
    return {"surface": surf, "peaks": peaks, "own": own, "cands": cands, "words": words}
