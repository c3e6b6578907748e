#!/usr/bin/env python3
"""Writes the unwrap engine testbench's tiles and expected pixel words."""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import puu_model as model  # noqa: E402

SIDE = model.TILE_SIDE
PIXELS = model.TILE_PIXELS

# Per-tile handshake behaviour: load gaps, unload back-pressure
STEADY = 0
GAPS = 1
BACKPRESSURE = 2
BOTH = 3


def fringe(fx, fy, offset=0):
    return [round(offset + fx * (i % SIDE) + fy * (i // SIDE)) & 0xFFFF for i in range(PIXELS)]


def random_tile(rng, mask_share):
    phase = [rng.randrange(65536) for _ in range(PIXELS)]
    key = [rng.randrange(256) for _ in range(PIXELS)]
    mask = [rng.random() < mask_share for _ in range(PIXELS)]
    return phase, key, mask


def steep_uniform(rng, aperture=None):
    phase = fringe(rng.uniform(9000, 15000), rng.uniform(-14000, -8000), rng.randrange(65536))
    key = [0x80] * PIXELS
    mask = [False] * PIXELS if aperture is None else aperture
    return phase, key, mask


def circle_aperture(radius, holes=()):
    mask = []
    for i in range(PIXELS):
        x, y = i % SIDE - 15.5, i // SIDE - 15.5
        inside = math.hypot(x, y) <= radius
        for hx, hy, hr in holes:
            if math.hypot(i % SIDE - hx, i // SIDE - hy) <= hr:
                inside = False
        mask.append(not inside)
    return mask


def ranked_fringe(rng, mask):
    """Smooth fringe whose key falls off from a peak, with noise, so every bucket is used."""
    phase = fringe(rng.uniform(-6000, 6000), rng.uniform(-6000, 6000), rng.randrange(65536))
    px, py = rng.randrange(SIDE), rng.randrange(SIDE)
    key = []
    for i in range(PIXELS):
        distance = math.hypot(i % SIDE - px, i // SIDE - py)
        key.append(max(0, min(255, round(255 - 6 * distance + rng.gauss(0, 12)))))
    return phase, key, mask


def half_wave_start(start, rng):
    """A start pixel with the best key whose neighbours all lie exactly half a wave away."""
    phase = [rng.randrange(65536) for _ in range(PIXELS)]
    key = [rng.randrange(200) for _ in range(PIXELS)]
    mask = [False] * PIXELS
    key[start] = 255
    phase[start] = rng.randrange(65536)
    for neighbour in model.neighbours(start):
        phase[neighbour] = (phase[start] + 0x8000) & 0xFFFF
        key[neighbour] = 250
    return phase, key, mask


def split_tile(rng):
    """A masked column cuts the tile in two, so the half without the start pixel is never reached."""
    phase, key, _ = random_tile(rng, 0.0)
    mask = [i % SIDE == 13 for i in range(PIXELS)]
    for i in range(PIXELS):
        if i % SIDE < 13:
            key[i] = min(key[i], 100)
    return phase, key, mask


def few_keys(rng):
    phase = fringe(rng.uniform(12000, 16000), rng.uniform(12000, 16000))
    key = [rng.choice((0x12, 0x7F, 0x80, 0xF3)) for _ in range(PIXELS)]
    mask = [rng.random() < 0.05 for _ in range(PIXELS)]
    return phase, key, mask


def tiles(rng):
    yield "random keys, no mask", random_tile(rng, 0.0), STEADY
    yield "steep fringe, uniform key", steep_uniform(rng), STEADY
    yield "random keys, 20% masked", random_tile(rng, 0.2), BOTH
    yield "steep fringe, uniform key, aperture", steep_uniform(rng, circle_aperture(14.5, [(20, 10, 3)])), GAPS
    yield "all masked", (fringe(900, 700), [0] * PIXELS, [True] * PIXELS), BACKPRESSURE
    yield "half wave around start 0", half_wave_start(0, rng), STEADY
    yield "half wave around start 531", half_wave_start(531, rng), STEADY
    yield "random keys, 50% masked", random_tile(rng, 0.5), BOTH
    yield "ranked fringe, edge aperture", ranked_fringe(rng, circle_aperture(16.5, [(8, 22, 2.5)])), STEADY
    yield "ranked fringe, no mask", ranked_fringe(rng, [False] * PIXELS), STEADY
    yield "masked column", split_tile(rng), GAPS
    yield "four keys, steep fringe", few_keys(rng), STEADY
    yield "random phase, uniform key", (random_tile(rng, 0.0)[0], [0x33] * PIXELS, [False] * PIXELS), STEADY
    yield "steep fringe, uniform key, inner holes", steep_uniform(
        rng, circle_aperture(30, [(5, 5, 2), (25, 20, 4), (16, 16, 1)])), BACKPRESSURE
    for n in range(4):
        yield "random keys, 10%% masked, run %d" % n, random_tile(rng, 0.1), STEADY


def start_of(key, mask):
    unmasked = [i for i in range(PIXELS) if not mask[i]]
    if not unmasked:
        return 0, 1
    best = max(key[i] for i in unmasked)
    return min(i for i in unmasked if key[i] == best), 0


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "unit", "engine")
    os.makedirs(out, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 20251)
    pixel_lines, tile_lines, expected_lines, names = [], [], [], []

    for number, (name, (phase, key, mask), handshake) in enumerate(tiles(rng)):
        start, none = start_of(key, mask)
        error = number % 3 == 1
        words = model.unwrap_tile(phase, key, mask)
        for i in range(PIXELS):
            pixel_lines.append("%07x" % ((int(mask[i]) << 24) | (key[i] << 16) | phase[i]))
        tile_lines.append("%04x" % ((handshake << 12) | (int(error) << 11) | (none << 10) | start))
        expected_lines.extend("%08x" % word for word in words)
        reached = sum(1 for word in words if not word & model.MASK_BIT)
        names.append("%2d  %5d reached  %s" % (number, reached, name))

    for file_name, lines in (("pixels.hex", pixel_lines), ("tiles.hex", tile_lines),
                             ("expected.hex", expected_lines), ("count.hex", ["%04x" % len(tile_lines)])):
        with open(os.path.join(out, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "tiles.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    print("\n".join(names))


if __name__ == "__main__":
    main()
