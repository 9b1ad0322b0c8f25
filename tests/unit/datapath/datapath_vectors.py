#!/usr/bin/env python3
"""Random and edge-case vectors for the datapath unit testbench, checked by the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from tmu_model import (Pixel, State, Texture, apply_luminance, bump_filter,  # noqa: E402
                       env_filter, footprint, luminance, shifted_coordinates)

# Each vector line is one hex word {state, input, expected}, every part
# right-aligned in its own field. The widths match tb_datapath_unit.sv.
STATE_WIDTH = 96
INPUT_WIDTH = 168
OUTPUT_WIDTH = 116

UNITS = ("addr1", "bump", "addr2", "env")


def pack(fields):
    """Concatenate (value, width) pairs, first pair in the most significant bits."""
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def vector_word(state, inputs, expected):
    word = pack([(state, STATE_WIDTH), (inputs, INPUT_WIDTH), (expected, OUTPUT_WIDTH)])
    return f"{word:0{(STATE_WIDTH + INPUT_WIDTH + OUTPUT_WIDTH) // 4}x}"


def token(rng):
    return rng.randrange(32), rng.randrange(4), int(rng.random() < 0.9)


# Coordinates

def edge_coordinate(rng, log2size, width):
    """A coordinate whose texel index lands near 0 or the last texel (or one size away)."""
    size = 1 << log2size
    index = rng.choice([-2 * size, -size - 1, -size, -2, -1, 0, 1, size - 2, size - 1, size, size + 1, 2 * size - 1])
    position = (index << 20) + (1 << 19) + rng.choice([0, 1, -1, 1 << 11, (1 << 12) - 1, (1 << 20) - 1, -(1 << 12)])
    coord = position >> log2size
    limit = 1 << (width - 1)
    return max(-limit, min(limit - 1, coord))


def random_coordinate(rng, log2size, width):
    limit = 1 << (width - 1)
    pick = rng.random()
    if pick < 0.3:
        return rng.randrange(-limit, limit)
    if pick < 0.4:
        return rng.choice([-limit, -limit + 1, limit - 1, limit - 2, 0, -1, 1])
    if pick < 0.7:
        return edge_coordinate(rng, log2size, width)
    # within a few repeats of the texture
    return rng.randrange(-(3 << 20), 3 << 20) if width > 24 else rng.randrange(-(2 << 20), 2 << 20)


def random_texture(rng):
    def size():
        return rng.choice([2, 2, 11, 11, rng.randint(2, 11)])
    return Texture(log2w=size(), log2h=size(), clamp_s=rng.random() < 0.5, clamp_t=rng.random() < 0.5)


def texture_state(tex):
    return pack([(tex.log2w, 4), (tex.log2h, 4), (int(tex.clamp_s), 1), (int(tex.clamp_t), 1)])


def addr_vectors(rng, count, width):
    lines = []
    tex = random_texture(rng)
    for index in range(count):
        if index % 64 == 0:
            tex = random_texture(rng)
        quad, pixel, covered = token(rng)
        s = random_coordinate(rng, tex.log2w, width)
        t = random_coordinate(rng, tex.log2h, width)
        fp = footprint(tex, s, t)
        coords = [(fp.x0, 11), (fp.x1, 11), (fp.y0, 11), (fp.y1, 11), (fp.frac_s, 8), (fp.frac_t, 8)]
        if width == 24:
            env_s = rng.randrange(1 << 24)
            env_t = rng.randrange(1 << 24)
            inputs = pack([(quad, 5), (pixel, 2), (covered, 1), (s, 24), (t, 24), (env_s, 24), (env_t, 24)])
            expected = pack([(quad, 5), (pixel, 2), (covered, 1)] + coords + [(env_s, 24), (env_t, 24)])
        else:
            lum = rng.randrange(4097)
            inputs = pack([(quad, 5), (pixel, 2), (covered, 1), (s, 26), (t, 26), (lum, 13)])
            expected = pack([(quad, 5), (pixel, 2), (covered, 1)] + coords + [(lum, 13)])
        lines.append(vector_word(texture_state(tex), inputs, expected))
    return lines


# Bump filter and transform

MATRIX_EDGES = [0x0000, 0x1000, 0xF000, 0x7FFF, 0x8000, 0x8001, 0xFFFF, 0x0001,
                0x4000, 0xC000, 0x2000, 0xE000, 0x6000, 0xA000]


def random_entry(rng):
    return rng.choice(MATRIX_EDGES) if rng.random() < 0.4 else rng.randrange(1 << 16)


def random_bump_state(rng):
    state = State()
    state.m00, state.m01, state.m10, state.m11 = (random_entry(rng) for _ in range(4))
    pick = rng.random()
    if pick < 0.3:
        state.lum_scale, state.lum_offset = 0x1000, 0
    elif pick < 0.6:
        state.lum_scale = random_entry(rng)
        state.lum_offset = rng.choice([0x0000, 0xF000, 0x1000, 0xF800, 0x0800, 0xFFFF, 0x0001])
    else:
        state.lum_scale = rng.randrange(1 << 16)
        state.lum_offset = rng.randrange(1 << 16)
    return state


def random_fraction(rng):
    pick = rng.random()
    if pick < 0.25:
        return rng.choice([0, 255, 128, 1, 127])
    if pick < 0.5:
        return rng.randrange(1, 256, 2)
    return rng.randrange(256)


def random_bump_texel(rng):
    pick = rng.random()
    if pick < 0.2:
        return rng.choice([0x000000, 0xFF7F7F, 0xFF8080, 0x808080, 0x7F7F7F, 0xFF0000, 0x00FFFF])
    if pick < 0.3:
        byte = [0x00, 0x7F, 0x80, 0xFF, 0x01, 0x81]
        return rng.choice(byte) | rng.choice(byte) << 8 | rng.choice(byte) << 16
    return rng.randrange(1 << 24)


def bump_vectors(rng, count):
    lines = []
    state = random_bump_state(rng)
    ties = 0
    for index in range(count):
        if index % 32 == 0:
            state = random_bump_state(rng)
        quad, pixel, covered = token(rng)
        frac_s = random_fraction(rng)
        frac_t = random_fraction(rng)
        texels = [random_bump_texel(rng) for _ in range(4)]
        if rng.random() < 0.2:
            env_s, env_t = (rng.choice([-(1 << 23), (1 << 23) - 1, 0, -1]) for _ in range(2))
        else:
            env_s, env_t = (rng.randrange(-(1 << 23), 1 << 23) for _ in range(2))

        sum_du, sum_dv, sum_l = bump_filter(texels, frac_s, frac_t)
        pixel_record = Pixel(bump_s=0, bump_t=0, env_s=env_s, env_t=env_t, quad=quad, covered=bool(covered))
        out_s, out_t = shifted_coordinates(state, pixel_record, sum_du, sum_dv)
        lum = luminance(state, sum_l)

        for row in ((state.m00, state.m01), (state.m10, state.m11)):
            product = sum(((m ^ 0x8000) - 0x8000) * f for m, f in zip(row, (sum_du, sum_dv)))
            ties += (product & 0x7FFF) == 0x4000

        matrix = pack([(state.m00, 16), (state.m01, 16), (state.m10, 16), (state.m11, 16),
                       (state.lum_scale, 16), (state.lum_offset, 16)])
        inputs = pack([(quad, 5), (pixel, 2), (covered, 1), (frac_s, 8), (frac_t, 8)]
                      + [(texel, 24) for texel in texels] + [(env_s, 24), (env_t, 24)])
        expected = pack([(quad, 5), (pixel, 2), (covered, 1), (out_s, 26), (out_t, 26), (lum, 13)])
        lines.append(vector_word(matrix, inputs, expected))
    return lines, ties


# Environment filter and luminance apply

def random_env_texel(rng):
    channels = []
    for _ in range(4):
        pick = rng.random()
        channels.append(rng.choice([0, 255]) if pick < 0.3 else rng.randrange(256))
    return channels[0] | channels[1] << 8 | channels[2] << 16 | channels[3] << 24


def random_lum(rng):
    pick = rng.random()
    if pick < 0.2:
        return rng.choice([0, 1, 2048, 4095, 4096])
    if pick < 0.3:
        # beyond 1.0 only to reach the saturation logic
        return rng.randrange(4097, 1 << 13)
    return rng.randrange(4097)


def env_vectors(rng, count):
    lines = []
    saturated = 0
    for _ in range(count):
        quad, pixel, covered = token(rng)
        frac_s = random_fraction(rng)
        frac_t = random_fraction(rng)
        if rng.random() < 0.1:
            texels = [0xFFFFFFFF] * 4
        else:
            texels = [random_env_texel(rng) for _ in range(4)]
        lum = random_lum(rng)
        sums = env_filter(texels, frac_s, frac_t)
        data = apply_luminance(sums, lum) if covered else 0
        saturated += covered and any((total * lum + (1 << 27)) >> 28 > 255 for total in sums[:3])
        inputs = pack([(quad, 5), (pixel, 2), (covered, 1), (frac_s, 8), (frac_t, 8)]
                      + [(texel, 32) for texel in texels] + [(lum, 13)])
        expected = pack([(quad, 5), (pixel, 2), (data, 32)])
        lines.append(vector_word(0, inputs, expected))
    return lines, saturated


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=UNITS)
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    note = ""
    if args.unit == "addr1":
        lines = addr_vectors(rng, args.count, 24)
    elif args.unit == "addr2":
        lines = addr_vectors(rng, args.count, 26)
    elif args.unit == "bump":
        lines, ties = bump_vectors(rng, args.count)
        note = f", {ties} rounding ties"
    else:
        lines, saturated = env_vectors(rng, args.count)
        note = f", {saturated} saturated"

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.unit}: {len(lines)} vectors{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
