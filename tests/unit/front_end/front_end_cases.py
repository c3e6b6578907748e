#!/usr/bin/env python3
"""Writes the front-end unit test's input beats and expected pixels into the build folder."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import puu_model as model  # noqa: E402

PIXELS = model.TILE_PIXELS


# Expected front-end output per tile

def tile_pixels(words, config, revision, flagged):
    """(phase, key, mask, last, error) of every pixel of one tile."""
    config = model.as_config(config)
    steps = config.steps
    samples = []
    for word in words:
        samples.extend((word >> (16 * k)) & 0xFFFF for k in range(8))
    complete = min(PIXELS, len(samples) // steps)
    stacks = [samples[steps * i:steps * (i + 1)] for i in range(complete)]
    stacks += [[0] * steps] * (PIXELS - complete)

    phases, keys, masks = [], [], []
    for index, stack in enumerate(stacks):
        phase, _, key, masked = model.extract_pixel(stack, config)
        phases.append(phase)
        keys.append(key)
        masks.append(masked or index >= complete)
    if revision == "final" and config.select & 1:
        keys = model.pdv_keys(phases, config.scale)

    pixels = []
    for index in range(PIXELS):
        last = index == PIXELS - 1
        pixels.append((phases[index], keys[index], masks[index], last, bool(flagged) and last))
    return pixels


def expected_pixels(beats, revision):
    """Runs the model's stream parser and keeps each tile's pixels ahead of unwrapping."""
    tiles = []
    build_tile = model._build_tile

    # The model's parser hands every finished tile to _build_tile, which we borrow to see the
    # front end's pixels instead of the unwrapped words.
    def capture(words, config, tile_revision, flagged):
        tiles.append(tile_pixels(words, config, tile_revision, flagged))
        return [], flagged

    model._build_tile = capture
    try:
        model.process_stream(beats, revision)
    finally:
        model._build_tile = build_tile
    return [pixel for tile in tiles for pixel in tile]


# Stream builders

def random_config(rng, steps):
    sine = [rng.randint(-32768, 32767) for _ in range(8)]
    cosine = [rng.randint(-32768, 32767) for _ in range(8)]
    return model.Config(steps, rng.randint(0, 400), rng.randint(0, 65535), rng.randint(0, 1), sine, cosine)


def fringe_config(rng, steps):
    return model.fringe_config(steps, threshold=rng.randint(100, 3000),
                               scale=rng.choice([16, 256, 1024, 4096, 65535]), select=rng.randint(0, 1))


def random_stacks(rng, steps):
    return [[rng.randint(0, 65535) for _ in range(steps)] for _ in range(PIXELS)]


def fringe_stacks(rng, steps):
    stacks = []
    for index in range(PIXELS):
        x, y = index % 32, index // 32
        phase = (2300 * x + 1700 * y + rng.randint(0, 200)) & 0xFFFF
        amplitude = rng.choice([0, 3, 40, 900, 12000, 30000])
        bias = rng.randint(amplitude, 65535 - amplitude) if amplitude < 32768 else 32768
        stacks.append(model.fringe_samples(phase, steps, bias, amplitude))
    return stacks


def extreme_stacks(rng, steps):
    choices = [0, 1, 2, 3, 0x7FFF, 0x8000, 0x8001, 0xFFFE, 0xFFFF]
    return [[rng.choice(choices) for _ in range(steps)] for _ in range(PIXELS)]


def tile(stacks):
    return list(model.tile_beats(stacks))


def config_packet(config):
    return list(model.config_beats(config))


def with_last(beats, index, last):
    word, _, user = beats[index]
    beats[index] = (word, int(last), user)
    return beats


def raw_config(steps, rng):
    """A configuration packet whose step field is written as given, valid or not."""
    beats = config_packet(random_config(rng, 3))
    word, last, user = beats[0]
    beats[0] = ((word & ~0xF) | (steps & 0xF), last, user)
    return beats


def main_stream(rng, lanes):
    beats = []
    steps_now = 4

    def good_tile(steps):
        kind = rng.choice([random_stacks, fringe_stacks, extreme_stacks])
        return tile(kind(rng, steps))

    # standard configuration after reset, then back-to-back changes of every step count
    beats += tile(random_stacks(rng, 4))
    for steps in [8, 3, 5, 6, 7, 4, 8, 3]:
        config = random_config(rng, steps) if rng.random() < 0.5 else fringe_config(rng, steps)
        beats += config_packet(config)
        beats += good_tile(steps)
        steps_now = steps

    # full-scale weights and samples
    config = model.Config(8, 0, 65535, 0, [-32768] * 8, [32767, -32768] * 4)
    beats += config_packet(config) + tile([[65535] * 8] * PIXELS)
    beats += tile(extreme_stacks(rng, 8))
    steps_now = 8

    # bad step counts and bad packet lengths, each followed by a good tile
    for steps in [2, 9, 0, 15]:
        beats += raw_config(steps, rng) + good_tile(steps_now)
    packet = config_packet(fringe_config(rng, 5))
    beats += with_last(packet[:2], 1, True) + good_tile(steps_now)
    beats += [with_last(packet[:1], 0, True)[0]] + good_tile(steps_now)
    long_packet = packet + [(0x1234, 1, 1)]
    long_packet[2] = (long_packet[2][0], 0, 1)
    beats += long_packet + good_tile(steps_now)

    # a packet cut by a data beat after one and after two beats
    beats += packet[:1] + good_tile(steps_now)
    beats += packet[:2] + good_tile(steps_now)

    # early TLAST at the first beat, inside a pixel, and one beat short
    config = random_config(rng, 5)
    beats += config_packet(config)
    steps_now = 5
    for cut in [1, 37, 128 * 5 - 1]:
        short = good_tile(steps_now)[:cut]
        beats += with_last(short, cut - 1, True)
    beats += good_tile(steps_now)

    # late TLAST, ended by its TLAST and by a configuration packet
    extra = [(rng.getrandbits(128), 0, 0) for _ in range(5)]
    late = good_tile(steps_now)
    late = with_last(late, len(late) - 1, False) + extra
    beats += with_last(late, len(late) - 1, True)
    beats += good_tile(steps_now)
    late = good_tile(steps_now)
    beats += with_last(late, len(late) - 1, False) + extra[:2]
    config = fringe_config(rng, 7)
    beats += config_packet(config) + good_tile(7)
    steps_now = 7

    # a configuration packet inside a tile ends the tile and applies to the next
    config = random_config(rng, 4)
    beats += good_tile(steps_now)[:300] + config_packet(config) + good_tile(4)
    steps_now = 4

    # two packets right after a tile: the second waits for the first tile's bank
    first = random_config(rng, 6)
    second = random_config(rng, 3)
    beats += config_packet(first) + config_packet(second) + good_tile(3)
    beats += good_tile(3)[:10] + config_packet(first) + config_packet(second) + good_tile(3)

    # a two-beat packet that filled part of the idle bank, then a good packet
    beats += with_last(raw_config(8, rng)[:2], 1, True) + config_packet(random_config(rng, 8))
    beats += good_tile(8)

    # a packet that runs into the next one becomes one long packet, discarded
    beats += raw_config(6, rng)[:2] + config_packet(random_config(rng, 8)) + good_tile(8)
    return beats, 0


def throughput_stream(rng, lanes):
    """Six tiles of one configuration, and the cycles a tile may take at the output."""
    steps = max(3, min(5, lanes))
    beats = config_packet(random_config(rng, steps))
    for _ in range(6):
        beats += tile(random_stacks(rng, steps))
    return beats, PIXELS * -(-steps // lanes)


def write(path_prefix, beats, pixels, tile_cycles):
    with open(path_prefix + "_beats.hex", "w") as stream:
        for word, last, user in beats:
            stream.write(f"{(int(user) << 129) | (int(last) << 128) | word:033x}\n")
    with open(path_prefix + "_pixels.hex", "w") as stream:
        for phase, key, mask, last, error in pixels:
            value = (int(error) << 26) | (int(last) << 25) | (int(mask) << 24) | (key << 16) | phase
            stream.write(f"{value:07x}\n")
    with open(path_prefix + "_counts.hex", "w") as stream:
        stream.write(f"{len(beats):08x}\n{len(pixels):08x}\n{tile_cycles:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--revision", default="base")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)
    for name, builder in (("main", main_stream), ("throughput", throughput_stream)):
        beats, tile_cycles = builder(rng, arguments.lanes)
        pixels = expected_pixels(beats, arguments.revision)
        write(os.path.join(arguments.out, f"{name}_seed{arguments.seed}"), beats, pixels, tile_cycles)
        print(f"{name}: {len(beats)} beats, {len(pixels)} pixels")


if __name__ == "__main__":
    main()
