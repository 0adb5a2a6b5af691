#!/usr/bin/env python3
"""Tile pairs and expected surfaces and candidates for the transform unit bench."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import mikkeli_model as model  # noqa: E402

N = 64


def shifted_pair(texture, dx, dy):
    """A from the texture, B the same content moved by (+dx, +dy)."""
    y0 = 32
    x0 = 32
    tile_a = texture[y0:y0 + N, x0:x0 + N]
    tile_b = texture[y0 - dy:y0 - dy + N, x0 - dx:x0 - dx + N]
    return tile_a, tile_b


def smooth_texture(rng, size):
    noise = rng.integers(0, 256, (size, size)).astype(np.float64)
    kernel = np.array([1, 4, 6, 4, 1], dtype=np.float64) / 16
    for axis in (0, 1):
        noise = np.apply_along_axis(lambda v: np.convolve(v, kernel, mode="same"), axis, noise)
    low = noise.min()
    high = noise.max()
    return (noise - low) * 255 / (high - low)


def build_cases(rng):
    cases = []

    texture = rng.integers(0, 256, (128, 128))
    tile_a, tile_b = shifted_pair(texture, 3, 2)
    cases.append(("random texture moved by (+3,+2)", tile_a, tile_b, 0x100))

    texture = rng.integers(0, 256, (128, 128))
    tile_a, tile_b = shifted_pair(texture, 5, -3)
    cases.append(("random texture moved by (+5,-3)", tile_a, tile_b, 0x100))

    smooth = smooth_texture(rng, 128)
    moved = (smooth[:, 1:] + smooth[:, :-1]) / 2
    tile_a = np.rint(smooth[32:96, 32:96]).astype(np.int64)
    tile_b = np.rint(moved[32:96, 31:95]).astype(np.int64)
    cases.append(("smooth texture moved by half a pixel in x", tile_a, tile_b, 0x100))

    zero = np.zeros((N, N), dtype=np.int64)
    cases.append(("all-zero tiles", zero, zero, 0x100))

    tile_a = rng.integers(0, 256, (N, N))
    tile_b = rng.integers(0, 256, (N, N))
    cases.append(("unrelated noise, floor cutting half the bins", tile_a, tile_b, 0x800))

    texture = rng.integers(0, 256, (128, 128))
    tile_a, tile_b = shifted_pair(texture, -14, 13)
    cases.append(("random texture moved by (-14,+13)", tile_a, tile_b, 0))

    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    cases = build_cases(rng)

    tiles = []
    surfaces = []
    candidates = []
    setup = []
    for index, (name, tile_a, tile_b, floor) in enumerate(cases):
        tile_a = np.asarray(tile_a, dtype=np.int64)
        tile_b = np.asarray(tile_b, dtype=np.int64)
        surface = model.surface(tile_a, tile_b, floor)
        peaks = model.pick_peaks(surface)
        own = model.fit(peaks)
        tag = (index * 37 + 5) & 0x07FF
        tiles.extend(int(v) for v in tile_a.flatten())
        tiles.extend(int(v) for v in tile_b.flatten())
        surfaces.extend(int(v) & 0xFFFF for v in np.asarray(surface).flatten())
        for vx, vy in own:
            candidates.append(model.to_unsigned(vx, 9))
            candidates.append(model.to_unsigned(vy, 9))
        setup.append(floor)
        setup.append(tag)
        listed = ", ".join(f"({vx},{vy})" for vx, vy in own)
        print(f"case {index}: {name}: {len(peaks)} peaks, candidates {listed}")

    with open(os.path.join(args.build, "tiles.hex"), "w") as handle:
        handle.writelines(f"{v:02x}\n" for v in tiles)
    with open(os.path.join(args.build, "surface.hex"), "w") as handle:
        handle.writelines(f"{v:04x}\n" for v in surfaces)
    with open(os.path.join(args.build, "candidates.hex"), "w") as handle:
        handle.writelines(f"{v:03x}\n" for v in candidates)
    with open(os.path.join(args.build, "setup.hex"), "w") as handle:
        handle.writelines(f"{v:08x}\n" for v in setup)
    with open(os.path.join(args.build, "count.txt"), "w") as handle:
        handle.write(f"{len(cases)}\n")


if __name__ == "__main__":
    main()
