#!/usr/bin/env python3
"""Hand-worked cases for the reference model; run with python3."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tmu_model import (State, Texture, Unit, apply_luminance, axis_coordinate,  # noqa: E402
                       bilinear_weights, bump_filter, env_filter, footprint, line_address,
                       luminance, pack_beat, round_half_even, shade, shade_trace, transform)

ONE = 1 << 20


def bump_word(du, dv, lum):
    return (du & 255) | (dv & 255) << 8 | (lum & 255) << 16


def rgba(red, green, blue, alpha):
    return red | green << 8 | blue << 16 | alpha << 24


def fill(memory, tex, texel):
    """Write texel(x, y) for every texel of the texture."""
    for y in range(1 << tex.log2h):
        for x in range(1 << tex.log2w):
            line = memory.setdefault(line_address(tex, x >> 2, y >> 2), [0] * 16)
            line[(y & 3) * 4 + (x & 3)] = texel(x, y)


def flat_setup(bump_texel, env_texel):
    state = State(bump=Texture(base=0x100), env=Texture(base=0x200, log2w=4, log2h=4))
    memory = {}
    fill(memory, state.bump, lambda x, y: bump_texel)
    fill(memory, state.env, lambda x, y: env_texel)
    return state, memory


def test_line_address():
    tex = Texture(base=0x1000, log2w=5, log2h=3)
    assert line_address(tex, 0, 0) == 0x1000
    assert line_address(tex, 3, 1) == 0x1000 + 8 + 3
    wrap = Texture(base=0xFFFF_FFFF, log2w=11)
    assert line_address(wrap, 1, 511) == 0xFFFF_FFFF + 511 * 512 + 1


def test_identity_flat():
    state, memory = flat_setup(bump_word(0, 0, 255), rgba(10, 20, 30, 40))
    beat = pack_beat(ONE // 3, ONE // 5, ONE // 2, ONE // 7)
    trace = shade_trace(state, memory, beat)
    assert trace.lum == 4096
    assert trace.env_s == ONE // 2 and trace.env_t == ONE // 7
    assert trace.result == 0x281E140A
    assert shade(state, memory, beat | 1 << 110) == 0x281E140A


def test_identity_offset():
    # du = 64/128 = 0.5, dv = -32/128 = -0.25 under the identity matrix
    state, memory = flat_setup(bump_word(64, -32, 128), rgba(200, 100, 50, 255))
    trace = shade_trace(state, memory, pack_beat(0, 0, ONE // 4, ONE // 4))
    assert trace.env_s == ONE // 4 + ONE // 2
    assert trace.env_t == ONE // 4 - ONE // 4
    assert trace.lum == 2064  # 129/256 of 4096 is 2064 exactly
    assert trace.result == rgba(101, 50, 25, 255)


def test_round_half_even():
    assert [round_half_even(k << 14, 15) for k in (1, 3, 5, -1, -3, -5)] == [0, 2, 2, 0, -2, -2]
    assert round_half_even((1 << 14) + 1, 15) == 1
    assert round_half_even(-(1 << 14) - 1, 15) == -1


def test_transform_tie():
    # bump s = 0.1875 on a 4-wide map gives f = 64, so w10 = 2^14: F_du = 2^14 * du1
    state = State(m00=1, m11=0)
    fp = footprint(state.bump, 3 << 16, 1 << 17)
    assert (fp.x0, fp.x1, fp.frac_s, fp.frac_t) == (0, 1, 64, 0)
    expected = {1: 0, 3: 2, 5: 2, -1: 0, -3: -2}
    for du1, off_s in expected.items():
        texels = [bump_word(0, 0, 0), bump_word(du1, 0, 0), 0, 0]
        sum_du, sum_dv, _ = bump_filter(texels, fp.frac_s, fp.frac_t)
        assert sum_du == du1 << 14
        assert transform(state, sum_du, sum_dv) == (off_s, 0)


def test_repeat_and_clamp_edges():
    # s = 0 sits half a texel left of texel 0
    assert axis_coordinate(0, 2, False) == (3, 0, 128)
    assert axis_coordinate(0, 2, True) == (0, 0, 0)
    # s = 1.0 sits half a texel right of the last texel
    assert axis_coordinate(ONE, 2, False) == (3, 0, 128)
    assert axis_coordinate(ONE, 2, True) == (3, 3, 0)
    # inside, clamp and repeat agree
    assert axis_coordinate(ONE // 2, 3, False) == (3, 4, 128)
    assert axis_coordinate(ONE // 2, 3, True) == (3, 4, 128)
    # the first texel centre: no weight on the neighbour
    assert axis_coordinate(ONE // 8, 2, True) == (0, 1, 0)


def test_negative_coordinates():
    assert axis_coordinate(-ONE // 4, 2, False) == (2, 3, 128)
    assert axis_coordinate(-ONE // 4, 2, True) == (0, 0, 0)
    # s = -3.0 repeats onto s = 0
    assert axis_coordinate(-3 * ONE, 4, False) == axis_coordinate(0, 4, False)
    # 2^-20 below zero on a 2048 map
    assert axis_coordinate(-1, 11, False) == (2047, 0, 127)


def test_weights():
    assert bilinear_weights(0, 0) == (65536, 0, 0, 0)
    assert bilinear_weights(64, 192) == (192 * 64, 64 * 64, 192 * 192, 64 * 192)
    assert sum(bilinear_weights(37, 211)) == 65536


def test_s5_20_overflow():
    # entries 4.5, du = dv = 127/128, env s = t = 0.5: the offset is 8.93, so s' = 9.43
    state = State(env=Texture(base=0x400, log2w=4, log2h=4), m00=0x4800, m01=0x4800,
                  m10=0x4800, m11=0x4800)
    memory = {}
    fill(memory, state.bump, lambda x, y: bump_word(127, 127, 255))
    fill(memory, state.env, lambda x, y: rgba(x, y, 0, 255))
    beat = pack_beat(0, 0, ONE // 2, ONE // 2)

    trace = shade_trace(state, memory, beat)
    assert trace.env_s == ONE // 2 + 9363456
    assert trace.env_s >= 8 * ONE
    assert (trace.env.x0, trace.env.x1, trace.env.frac_s) == (6, 7, 96)
    assert (trace.env.y0, trace.env.y1, trace.env.frac_t) == (6, 7, 96)
    assert trace.result == rgba(6, 6, 0, 255)

    state.env.clamp_s = True
    state.env.clamp_t = True
    trace = shade_trace(state, memory, beat)
    assert (trace.env.x0, trace.env.x1, trace.env.frac_s) == (15, 15, 0)
    assert trace.result == rgba(15, 15, 0, 255)


def test_luminance_range():
    full = 256 << 16
    assert luminance(State(), full) == 4096
    assert luminance(State(lum_scale=0x2000), full) == 4096
    assert luminance(State(lum_offset=0xF000), full) == 0
    assert luminance(State(lum_scale=0xE000), full) == 0
    assert luminance(State(lum_offset=0x0800), 0) == 2048
    # half up: F_L = 2^23 gives 0.5 of a step
    assert luminance(State(lum_scale=1), 1 << 23) == 1
    assert luminance(State(lum_scale=1), (1 << 23) - 1) == 0
    assert luminance(State(lum_scale=1, lum_offset=0xFFFF), 3 << 23) == 1


def test_env_rounding():
    assert apply_luminance([1 << 16, 0, 0, 0], 2048) == 1
    assert apply_luminance([1 << 16, 0, 0, 0], 2047) == 0
    assert apply_luminance([255 << 16] * 4, 4096) == 0xFFFFFFFF
    sums = env_filter([rgba(0, 0, 0, 0), rgba(0, 0, 0, 1), 0, 0], 128, 0)
    assert sums == [0, 0, 0, 1 << 15]
    assert apply_luminance(sums, 0) == 1 << 24
    sums = env_filter([rgba(0, 0, 0, 0), rgba(0, 0, 0, 1), 0, 0], 127, 0)
    assert apply_luminance(sums, 0) == 0


def test_uncovered():
    state, memory = flat_setup(bump_word(0, 0, 255), rgba(10, 20, 30, 40))
    assert shade(state, memory, pack_beat(0, 0, 0, 0, covered=False)) == 0


def test_absent_lines_read_zero():
    assert shade(State(), {}, pack_beat(0, 0, 0, 0)) == 0


def test_registers_and_sequence():
    unit = Unit()
    assert unit.read(0x000) == 0x544D5501
    assert unit.read(0x014) == 0x022
    assert unit.read(0x030) == 0x1000 and unit.read(0x034) == 0x1000_0000
    unit.write(0x014, 0x3FF)
    assert unit.read(0x014) == 0x3BB
    unit.write(0x024, 0x100)
    assert unit.read(0x026) == 0x122
    unit.write(0x040, 1)
    assert unit.read(0x040) == 0

    quads = [unit.pixel(pack_beat(0, 0, 0, 0, quad=q))[0] for q in (0, 0, 0, 0, 5, 5, 5, 5)]
    assert quads == [0] * 4 + [1] * 4
    assert unit.read(0x004, quads_in_flight=2) == 0x201
    unit.write(0x004, 1)
    assert unit.read(0x004) == 0


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
