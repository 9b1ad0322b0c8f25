#!/usr/bin/env python3
"""Lapua-TMU reference model: bit-exact results of the bump-environment texture unit."""

import argparse
import json
import sys
from dataclasses import dataclass, field

LINE_MASK = (1 << 40) - 1
ID_VALUE = 0x544D_5501


# Fixed-point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# State

@dataclass
class Texture:
    base: int = 0
    log2w: int = 2
    log2h: int = 2
    clamp_s: bool = False
    clamp_t: bool = False


@dataclass
class State:
    bump: Texture = field(default_factory=Texture)
    env: Texture = field(default_factory=Texture)
    m00: int = 0x1000
    m01: int = 0
    m10: int = 0
    m11: int = 0x1000
    lum_scale: int = 0x1000
    lum_offset: int = 0


@dataclass
class Pixel:
    bump_s: int
    bump_t: int
    env_s: int
    env_t: int
    quad: int
    covered: bool


def unpack_beat(beat):
    return Pixel(
        bump_s=signed(beat, 24),
        bump_t=signed(beat >> 24, 24),
        env_s=signed(beat >> 48, 24),
        env_t=signed(beat >> 72, 24),
        quad=(beat >> 96) & 31,
        covered=bool((beat >> 101) & 1),
    )


def pack_beat(bump_s, bump_t, env_s, env_t, quad=0, covered=True):
    mask = (1 << 24) - 1
    return ((bump_s & mask)
            | (bump_t & mask) << 24
            | (env_s & mask) << 48
            | (env_t & mask) << 72
            | (quad & 31) << 96
            | int(bool(covered)) << 101)


# Texture memory

def line_address(tex, bx, by):
    return (tex.base + (by << (tex.log2w - 2)) + bx) & LINE_MASK


def fetch_texel(tex, memory, x, y):
    line = memory.get(line_address(tex, x >> 2, y >> 2))
    if line is None:
        return 0
    return line[(y & 3) * 4 + (x & 3)] & 0xFFFF_FFFF


# Texel coordinates, one axis

def axis_coordinate(coord, log2size, clamp):
    """Return (i0, i1, weight) for a coordinate with 20 fraction bits."""
    position = (coord << log2size) - (1 << 19)
    integer = position >> 20
    weight = (position >> 12) & 255
    last = (1 << log2size) - 1
    if clamp:
        first = min(max(integer, 0), last)
        second = min(max(integer + 1, 0), last)
        if first == second:
            weight = 0
    else:
        first = integer & last
        second = (integer + 1) & last
    return first, second, weight


@dataclass
class Footprint:
    x0: int
    x1: int
    y0: int
    y1: int
    frac_s: int
    frac_t: int


def footprint(tex, s, t):
    x0, x1, frac_s = axis_coordinate(s, tex.log2w, tex.clamp_s)
    y0, y1, frac_t = axis_coordinate(t, tex.log2h, tex.clamp_t)
    return Footprint(x0, x1, y0, y1, frac_s, frac_t)


def bilinear_weights(frac_s, frac_t):
    """Weights of T00, T10, T01, T11; they sum to 65536."""
    return ((256 - frac_s) * (256 - frac_t),
            frac_s * (256 - frac_t),
            (256 - frac_s) * frac_t,
            frac_s * frac_t)


def fetch_footprint(tex, memory, fp):
    return [fetch_texel(tex, memory, fp.x0, fp.y0),
            fetch_texel(tex, memory, fp.x1, fp.y0),
            fetch_texel(tex, memory, fp.x0, fp.y1),
            fetch_texel(tex, memory, fp.x1, fp.y1)]


# Bump filter, transform, luminance

def expand_luminance(code):
    return code + (code >> 7)


def bump_filter(texels, frac_s, frac_t):
    """Return (F_du, F_dv, F_L): weighted sums of du, dv codes and expanded L."""
    weights = bilinear_weights(frac_s, frac_t)
    sum_du = sum(w * signed(texel, 8) for w, texel in zip(weights, texels))
    sum_dv = sum(w * signed(texel >> 8, 8) for w, texel in zip(weights, texels))
    sum_l = sum(w * expand_luminance((texel >> 16) & 255) for w, texel in zip(weights, texels))
    return sum_du, sum_dv, sum_l


def transform(state, sum_du, sum_dv):
    """Offsets (off_s, off_t) in units of 2^-20."""
    x_s = signed(state.m00, 16) * sum_du + signed(state.m01, 16) * sum_dv
    x_t = signed(state.m10, 16) * sum_du + signed(state.m11, 16) * sum_dv
    return round_half_even(x_s, 15), round_half_even(x_t, 15)


def shifted_coordinates(state, pixel, sum_du, sum_dv):
    """Environment coordinates after the offset, S5.20 codes as signed ints."""
    off_s, off_t = transform(state, sum_du, sum_dv)
    env_s = pixel.env_s + off_s
    env_t = pixel.env_t + off_t

    # |value| stays below 24, so 26 bits always hold it.
    assert -(1 << 25) <= env_s < (1 << 25)
    assert -(1 << 25) <= env_t < (1 << 25)
    return env_s, env_t


def luminance(state, sum_l):
    """Luminance in units of 2^-12, 0..4096."""
    total = sum_l * signed(state.lum_scale, 16) + (signed(state.lum_offset, 16) << 24)
    return min(max((total + (1 << 23)) >> 24, 0), 4096)


# Environment filter, luminance apply

def env_filter(texels, frac_s, frac_t):
    """Return [F_r, F_g, F_b, F_a]."""
    weights = bilinear_weights(frac_s, frac_t)
    return [sum(w * ((texel >> (8 * channel)) & 255) for w, texel in zip(weights, texels))
            for channel in range(4)]


def apply_luminance(sums, lum):
    red, green, blue = (min(255, (total * lum + (1 << 27)) >> 28) for total in sums[:3])
    alpha = (sums[3] + (1 << 15)) >> 16
    return red | green << 8 | blue << 16 | alpha << 24


# One pixel

@dataclass
class Trace:
    bump: Footprint = None
    bump_sums: tuple = None
    env_s: int = None
    env_t: int = None
    lum: int = None
    env: Footprint = None
    env_sums: list = None
    result: int = 0


def shade_trace(state, memory, beat):
    pixel = unpack_beat(beat)
    trace = Trace()
    if not pixel.covered:
        return trace

    trace.bump = footprint(state.bump, pixel.bump_s, pixel.bump_t)
    bump_texels = fetch_footprint(state.bump, memory, trace.bump)
    trace.bump_sums = bump_filter(bump_texels, trace.bump.frac_s, trace.bump.frac_t)
    sum_du, sum_dv, sum_l = trace.bump_sums
    trace.env_s, trace.env_t = shifted_coordinates(state, pixel, sum_du, sum_dv)
    trace.lum = luminance(state, sum_l)

    trace.env = footprint(state.env, trace.env_s, trace.env_t)
    env_texels = fetch_footprint(state.env, memory, trace.env)
    trace.env_sums = env_filter(env_texels, trace.env.frac_s, trace.env.frac_t)
    trace.result = apply_luminance(trace.env_sums, trace.lum)
    return trace


def shade(state, memory, beat):
    return shade_trace(state, memory, beat).result


# Registers and quad sequence

def _log2_field(value):
    return min(max(value & 15, 2), 11)


def _format_read(tex):
    return tex.log2w | tex.log2h << 4 | int(tex.clamp_s) << 8 | int(tex.clamp_t) << 9


def _format_write(tex, value):
    tex.log2w = _log2_field(value)
    tex.log2h = _log2_field(value >> 4)
    tex.clamp_s = bool((value >> 8) & 1)
    tex.clamp_t = bool((value >> 9) & 1)


class Unit:
    """Register map and quad-ID sequence around shade(); results in arrival order."""

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else {}
        self.reset()

    def reset(self):
        self.state = State()
        self.sequence_error = False
        self.expected_quad = 0
        self.beat_in_quad = 0

    def write(self, address, value):
        address &= 0xFFFC
        value &= 0xFFFF_FFFF
        state = self.state
        if address == 0x004:
            if value & 1:
                self.sequence_error = False
        elif address == 0x010:
            state.bump.base = value
        elif address == 0x014:
            _format_write(state.bump, value)
        elif address == 0x020:
            state.env.base = value
        elif address == 0x024:
            _format_write(state.env, value)
        elif address == 0x030:
            state.m00 = value & 0xFFFF
            state.m01 = value >> 16
        elif address == 0x034:
            state.m10 = value & 0xFFFF
            state.m11 = value >> 16
        elif address == 0x038:
            state.lum_scale = value & 0xFFFF
            state.lum_offset = value >> 16

    def read(self, address, quads_in_flight=0):
        address &= 0xFFFC
        state = self.state
        registers = {
            0x000: ID_VALUE,
            0x004: int(self.sequence_error) | (quads_in_flight & 63) << 8,
            0x010: state.bump.base,
            0x014: _format_read(state.bump),
            0x020: state.env.base,
            0x024: _format_read(state.env),
            0x030: state.m00 | state.m01 << 16,
            0x034: state.m10 | state.m11 << 16,
            0x038: state.lum_scale | state.lum_offset << 16,
        }
        return registers.get(address, 0)

    def pixel(self, beat):
        """Return (quad, pixel, result) for one beat."""
        if self.beat_in_quad == 0:
            if (beat >> 96) & 31 != self.expected_quad:
                self.sequence_error = True
            self.quad = self.expected_quad
            self.expected_quad = (self.expected_quad + 1) & 31
        index = self.beat_in_quad
        self.beat_in_quad = (self.beat_in_quad + 1) & 3
        return self.quad, index, shade(self.state, self.memory, beat)


# Command line: one JSON case in, one result per line out

def _number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def run_case(case):
    memory = {_number(line): [_number(word) for word in words]
              for line, words in case.get("memory", {}).items()}
    unit = Unit(memory)
    results = []
    for address, value in case.get("writes", []):
        unit.write(_number(address), _number(value))
    for beat in case.get("beats", []):
        results.append(unit.pixel(_number(beat))[2])
    return results, unit.sequence_error


def main(argv=None):
    parser = argparse.ArgumentParser(description="Lapua-TMU reference model")
    parser.add_argument("case", help="JSON case: writes [[addr, data]], memory {line: [16 words]}, beats")
    args = parser.parse_args(argv)
    with open(args.case) as handle:
        case = json.load(handle)
    results, sequence_error = run_case(case)
    for result in results:
        print(f"{result:08x}")
    print(f"sequence_error {int(sequence_error)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
