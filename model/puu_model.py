#!/usr/bin/env python3
"""Bit-exact reference model of the PUU, from its interface specification."""

import math
from dataclasses import dataclass, field

TILE_SIDE = 32
TILE_PIXELS = TILE_SIDE * TILE_SIDE
OUT_BEATS = TILE_PIXELS // 2
BUCKETS = 16

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
PDV_RECIPROCAL = {2: 16384, 3: 7282, 4: 4096, 6: 1820, 9: 809}

MASK_BIT = 1 << 24
CLOSING_WORD = 0x0100_0000


@dataclass
class Config:
    steps: int = 4
    threshold: int = 0
    scale: int = 1024
    select: int = 0
    sin: list = field(default_factory=lambda: [0, -16384, 0, 16384, 0, 0, 0, 0])
    cos: list = field(default_factory=lambda: [16384, 0, -16384, 0, 0, 0, 0, 0])


def standard_config():
    return Config()


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed16(value):
    return wrap16(value)


def _field(config, name, index):
    if isinstance(config, dict):
        return config[name]
    if isinstance(config, (tuple, list)):
        return config[index]
    return getattr(config, name)


def as_config(config):
    if isinstance(config, Config):
        return config
    names = ("steps", "threshold", "scale", "select", "sin", "cos")
    values = [_field(config, name, index) for index, name in enumerate(names)]
    return Config(*values[:4], list(values[4]) + [0] * 8, list(values[5]) + [0] * 8)


# Phase extraction

def cordic(x0, y0):
    if x0 < 0:
        x, y, z = -x0, -y0, 32768
    else:
        x, y, z = x0, y0, 0
    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        z &= 0xFFFF
    return z, x


def extract_pixel(samples, config):
    """Returns (phase, modulation, key_modulation, masked) of one pixel."""
    config = as_config(config)
    steps = config.steps
    sine = sum(samples[k] * signed16(config.sin[k]) for k in range(steps))
    cosine = sum(samples[k] * signed16(config.cos[k]) for k in range(steps))

    # normalization
    magnitude = max(abs(sine), abs(cosine))
    length = magnitude.bit_length()
    shift = length - 16
    if shift >= 0:
        x0, y0 = cosine >> shift, sine >> shift
    else:
        x0, y0 = cosine << -shift, sine << -shift

    phase, magnitude_out = cordic(x0, y0)

    # modulation, rescaled by the normalization
    rescale = length - 32
    if rescale >= 0:
        modulation = min(65535, magnitude_out << rescale)
    else:
        modulation = min(65535, magnitude_out >> -rescale)

    masked = modulation < config.threshold
    key = min(255, (modulation * config.scale) >> 16)
    return phase, modulation, key, masked


def pdv_keys(phases, scale):
    """PDV quality of every pixel of a tile, from its 1,024 wrapped phases."""
    def at(x, y):
        return phases[TILE_SIDE * y + x]

    horizontal = {}
    vertical = {}
    for y in range(TILE_SIDE):
        for x in range(TILE_SIDE):
            if x <= 30:
                horizontal[x, y] = wrap16(at(x + 1, y) - at(x, y)) >> 4
            if y <= 30:
                vertical[x, y] = wrap16(at(x, y + 1) - at(x, y)) >> 4

    def variance(differences, x, y):
        values = []
        for wy in range(y - 1, y + 2):
            for wx in range(x - 1, x + 2):
                if (wx, wy) in differences:
                    values.append(differences[wx, wy])
        count = len(values)
        total = sum(values)
        squares = sum(v * v for v in values)
        return ((count * squares - total * total) * PDV_RECIPROCAL[count]) >> 16

    keys = []
    for y in range(TILE_SIDE):
        for x in range(TILE_SIDE):
            spread = variance(horizontal, x, y) + variance(vertical, x, y)
            keys.append(255 - min(255, (spread * scale) >> 16))
    return keys


# Unwrapping

def neighbours(pixel):
    x, y = pixel % TILE_SIDE, pixel // TILE_SIDE
    candidates = [
        (x ^ 1, y),
        (x, y ^ 1),
        (x - 1 if x % 2 == 0 else x + 1, y),
        (x, y - 1 if y % 2 == 0 else y + 1),
    ]
    return [TILE_SIDE * cy + cx for cx, cy in candidates
            if 0 <= cx < TILE_SIDE and 0 <= cy < TILE_SIDE]


def wrap_step(phase_from, phase_to):
    difference = wrap16(phase_to - phase_from)
    total = phase_from + difference
    if total >= 65536:
        return 1
    if total < 0:
        return -1
    return 0


def unwrap_tile(phase, key, mask):
    """Pixel words of a tile (bits 15:0 phase, 23:16 wrap count, 24 mask)."""
    visited = [bool(m) for m in mask]
    wrap = [0] * TILE_PIXELS
    unmasked = [i for i in range(TILE_PIXELS) if not mask[i]]

    if unmasked:
        best = max(key[i] for i in unmasked)
        start = min(i for i in unmasked if key[i] == best)
        visited[start] = True
        buckets = [[] for _ in range(BUCKETS)]

        pending = [start]
        while pending:
            pixel = pending.pop()
            for neighbour in neighbours(pixel):
                if visited[neighbour]:
                    continue
                visited[neighbour] = True
                step = wrap_step(phase[pixel], phase[neighbour])
                wrap[neighbour] = (wrap[pixel] + step) & 0xFF
                buckets[key[neighbour] >> 4].append(neighbour)
            pending = []
            for bucket in reversed(buckets):
                if bucket:
                    pending = [bucket.pop()]
                    break

    reached = set()
    if unmasked:
        reached = {i for i in range(TILE_PIXELS) if visited[i] and not mask[i]}

    words = []
    for i in range(TILE_PIXELS):
        if i in reached:
            words.append((phase[i] & 0xFFFF) | (wrap[i] << 16))
        else:
            words.append((phase[i] & 0xFFFF) | MASK_BIT)
    return words


def tile_words(pixel_samples, config, revision="final", padded=()):
    """Pixel words of a tile from each pixel's samples; padded pixels are masked."""
    config = as_config(config)
    phases, keys, masks = [], [], []
    padded = set(padded)
    for index, samples in enumerate(pixel_samples):
        phase, _, key, masked = extract_pixel(samples, config)
        phases.append(phase)
        keys.append(key)
        masks.append(masked or index in padded)
    if revision == "final" and config.select & 1:
        keys = pdv_keys(phases, config.scale)
    return unwrap_tile(phases, keys, masks)


def output_beats(words):
    return [words[2 * k] | (words[2 * k + 1] << 32) for k in range(OUT_BEATS)]


# Input stream

def config_beats(config):
    """The three beats (tdata, tlast, tuser) of a configuration packet."""
    config = as_config(config)
    first = ((config.steps & 0xF) | ((config.threshold & 0xFFFF) << 16)
             | ((config.scale & 0xFFFF) << 32) | ((config.select & 1) << 48))
    sine = 0
    cosine = 0
    for k in range(8):
        sine |= (config.sin[k] & 0xFFFF) << (16 * k)
        cosine |= (config.cos[k] & 0xFFFF) << (16 * k)
    return [(first, 0, 1), (sine, 0, 1), (cosine, 1, 1)]


def pack_samples(samples):
    """Beats (tdata, tlast, tuser) carrying a flat list of samples, eight a beat."""
    beats = []
    for start in range(0, len(samples), 8):
        word = 0
        for k, sample in enumerate(samples[start:start + 8]):
            word |= (sample & 0xFFFF) << (16 * k)
        beats.append([word, 0, 0])
    if beats:
        beats[-1][1] = 1
    return [tuple(b) for b in beats]


def tile_beats(pixel_samples):
    flat = [s for stack in pixel_samples for s in stack]
    return pack_samples(flat)


def _decode_config(words):
    first, sine, cosine = words
    steps = first & 0xF
    config = Config(
        steps=steps,
        threshold=(first >> 16) & 0xFFFF,
        scale=(first >> 32) & 0xFFFF,
        select=(first >> 48) & 1,
        sin=[signed16(sine >> (16 * k)) for k in range(8)],
        cos=[signed16(cosine >> (16 * k)) for k in range(8)],
    )
    return config if 3 <= steps <= 8 else None


def _build_tile(words, config, revision, flagged):
    steps = config.steps
    samples = []
    for word in words:
        samples.extend((word >> (16 * k)) & 0xFFFF for k in range(8))
    complete = min(TILE_PIXELS, len(samples) // steps)
    stacks = [samples[steps * i:steps * (i + 1)] for i in range(complete)]
    stacks += [[0] * steps] * (TILE_PIXELS - complete)
    words_out = tile_words(stacks, config, revision, padded=range(complete, TILE_PIXELS))
    return output_beats(words_out), bool(flagged)


def process_stream(beats, revision="final"):
    """Output tiles [(512 beats of 64 bits, tuser)] for input beats (tdata, tlast, tuser)."""
    newest = standard_config()
    error_pending = False
    tiles = []

    state = "idle"
    packet = []
    packet_long = False
    tile = []
    tile_config = None
    tile_flag = False

    def start_tile(word, last):
        nonlocal state, tile, tile_config, tile_flag, error_pending
        tile = [word]
        tile_config = newest
        tile_flag = error_pending
        error_pending = False
        state = "tile"
        check_tile_end(last)

    def check_tile_end(last):
        nonlocal state, tile_flag
        expected = 128 * tile_config.steps
        if len(tile) == expected:
            if not last:
                tile_flag = True
                state = "drop"
            else:
                state = "idle"
            tiles.append(_build_tile(tile, tile_config, revision, tile_flag))
        elif last:
            tiles.append(_build_tile(tile, tile_config, revision, True))
            state = "idle"

    def start_packet(word, last):
        nonlocal state, packet, packet_long
        packet = [word]
        packet_long = False
        state = "config"
        check_packet_end(last)

    def check_packet_end(last):
        nonlocal state, newest, error_pending, packet_long
        if not last:
            if len(packet) >= 3:
                packet_long = True
            return
        state = "idle"
        if len(packet) == 3 and not packet_long:
            accepted = _decode_config(packet)
            if accepted is not None:
                newest = accepted
                return
        error_pending = True

    for word, last, user in beats:
        last = bool(last)
        user = bool(user)
        if state == "idle":
            if user:
                start_packet(word, last)
            else:
                start_tile(word, last)
        elif state == "config":
            if not user:
                error_pending = True
                start_tile(word, last)
            else:
                packet.append(word)
                check_packet_end(last)
        elif state == "tile":
            if user:
                tiles.append(_build_tile(tile, tile_config, revision, True))
                start_packet(word, last)
            else:
                tile.append(word)
                check_tile_end(last)
        elif state == "drop":
            if user:
                start_packet(word, last)
            elif last:
                state = "idle"
    return tiles


# Fringe synthesis for tests

def fringe_config(steps, threshold=0, scale=1024, select=0, weight=16384):
    """Weights that recover phi from samples bias + amplitude cos(phi + 2 pi k / steps)."""
    sine = [0] * 8
    cosine = [0] * 8
    for k in range(steps):
        angle = 2 * math.pi * k / steps
        sine[k] = -round(weight * math.sin(angle))
        cosine[k] = round(weight * math.cos(angle))
    return Config(steps, threshold, scale, select, sine, cosine)


def fringe_samples(phase_units, steps, bias, amplitude):
    """One pixel's samples for a phase in units of 2 pi / 65536."""
    phi = 2 * math.pi * phase_units / 65536
    stack = []
    for k in range(steps):
        value = round(bias + amplitude * math.cos(phi + 2 * math.pi * k / steps))
        stack.append(max(0, min(65535, value)))
    return stack


# Self-check

def _self_check():
    # unsigned samples, four steps at 45 degrees
    samples = fringe_samples(8192, 4, 32768, 10000)
    assert samples == [39839, 25697, 25697, 39839], samples
    phase, modulation, key, masked = extract_pixel(samples, standard_config())
    assert abs(phase - 8192) <= 4, phase
    assert not masked
    print(f"45 degrees: phase {phase}, modulation {modulation}, key {key}")

    # padding pixels
    phase, modulation, key, masked = extract_pixel([0] * 4, standard_config())
    assert (phase, modulation, key) == (sum(ATAN_TABLE) & 0xFFFF, 0, 0)

    # a smooth ramp unwraps to a plane
    config = fringe_config(5)
    ramp = [(1500 * (i % 32) + 900 * (i // 32)) for i in range(TILE_PIXELS)]
    stacks = [fringe_samples(value, 5, 30000, 20000) for value in ramp]
    words = tile_words(stacks, config, "base")
    for i, word in enumerate(words):
        assert not word & MASK_BIT
        unwrapped = word & 0xFFFFFF
        assert abs(unwrapped - ramp[i]) <= 8, (i, unwrapped, ramp[i])
    print("ramp unwraps to a plane, range", max(ramp) / 65536, "waves")

    # the same fringe at two intensities a factor 100 apart
    bright = extract_pixel(fringe_samples(20000, 5, 30000, 25000), config)
    faint = extract_pixel(fringe_samples(20000, 5, 300, 250), config)
    ratio = bright[1] / faint[1]
    assert abs(ratio - 100) < 2, ratio
    assert abs(bright[0] - faint[0]) < 64
    print(f"intensity: modulation {bright[1]} and {faint[1]}, ratio {ratio:.2f}")

    # the stream: a configuration, a good tile, an early TLAST, then a good tile
    beats = config_beats(config) + tile_beats(stacks)
    early = tile_beats(stacks)[:300]
    early[-1] = (early[-1][0], 1, 0)
    beats += early + tile_beats(stacks)
    tiles = process_stream(beats, "final")
    assert len(tiles) == 3
    assert [flag for _, flag in tiles] == [False, True, False]
    assert tiles[0][0] == tiles[2][0]
    padded_from = 300 * 8 // 5
    assert all(tiles[1][0][b] >> 24 & 1 == (2 * b >= padded_from) for b in range(OUT_BEATS))

    # PDV of a plane is zero variance
    keys = pdv_keys([p & 0xFFFF for p in ramp], 1024)
    assert min(keys) >= 254, min(keys)
    print("self-check passed")


if __name__ == "__main__":
    _self_check()
