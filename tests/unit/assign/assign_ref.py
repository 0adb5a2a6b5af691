"""Second reference for the assignment unit test, written apart from the project model.

The test takes its expected words from the project model and stops if this reference disagrees.
Without the model's assign() and CandidateStore it stands in for them.
"""


def split(v):
    """Integer and 1/16 fraction of a 9-bit vector component."""
    return v >> 4, v & 15


def assign(tile_a, tile_b, cands):
    """Best candidate of every center pixel, raster order, as (index, err, vx, vy)."""
    best = [None] * 1024
    for k, cand in enumerate(cands):
        if cand is None:
            continue
        vx, vy = cand
        ix, fx = split(vx)
        iy, fy = split(vy)
        for py in range(16, 48):
            for px in range(16, 48):
                err = 0
                for oy in (-1, 0, 1):
                    for ox in (-1, 0, 1):
                        a = tile_a[py + oy][px + ox]
                        bx = px + ox + ix
                        by = py + oy + iy
                        v0 = (16 - fy) * tile_b[by][bx] + fy * tile_b[by + 1][bx]
                        v1 = (16 - fy) * tile_b[by][bx + 1] + fy * tile_b[by + 1][bx + 1]
                        b = ((16 - fx) * v0 + fx * v1 + 128) >> 8
                        err += abs(a - b)
                p = (py - 16) * 32 + (px - 16)
                if best[p] is None or err < best[p][1]:
                    best[p] = (k, err)
    return [(k, e, cands[k][0], cands[k][1]) for k, e in best]


class CandidateStore:
    """Previous block row's candidates and the left and upper-left registers."""

    def __init__(self):
        self.words = [(0, 0)] * 256
        self.valid = [False] * 64
        self.left = None
        self.upper_left = None
        self.upper_read = None

    def candidates(self, tag, own):
        col = tag & 63
        frame_start = (tag >> 11) & 1
        last_col = (tag >> 12) & 1
        if frame_start:
            self.valid = [False] * 64
        cands = list(own)
        left = self.left if col != 0 and not frame_start else None
        upper_left = self.upper_left if col != 0 and not frame_start else None
        upper = self.words[4 * col] if self.valid[col] else None
        upper_right = None
        if not last_col and col < 63 and self.valid[col + 1]:
            upper_right = self.words[4 * (col + 1)]
        self.upper_read = upper
        return cands + [left, upper_left, upper, upper_right]

    def finish(self, tag, own, result):
        col = tag & 63
        wins = [0] * 4
        for index, _, _, _ in result:
            if index < 4:
                wins[index] += 1
        order = sorted(range(4), key=lambda k: (-wins[k], k))
        for rank, k in enumerate(order):
            self.words[4 * col + rank] = own[k]
        self.valid[col] = True
        self.left = own[order[0]]
        self.upper_left = self.upper_read
        return wins


def vector_word(tag, px, py, index, err, vx, vy):
    word = vx & 511
    word |= (vy & 511) << 9
    word |= index << 18
    word |= err << 21
    word |= px << 33
    word |= py << 38
    word |= (tag & 63) << 43
    word |= ((tag >> 6) & 31) << 49
    word |= ((tag >> 11) & 1) << 54
    return word
