#!/usr/bin/env python3
"""Writes the testbench case files in tests/cases/ with results from the reference model."""

import argparse
import copy
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import tmu_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
RESET_STATE = model.State()
REGISTER_ADDRESSES = (0x010, 0x014, 0x020, 0x024, 0x030, 0x034, 0x038)


# Texture memory

class TextureMemory(dict):
    """Line image that gives every line the model reads its content on first use.

    The image written to the case file is exactly what the model read, so the
    unit and the model always see the same data.
    """

    def __init__(self, rng):
        super().__init__()
        self.rng = rng
        self.regions = []

    def region(self, tex, texel):
        count = (1 << (tex.log2w - 2)) * (1 << (tex.log2h - 2))
        self.regions.append((tex.base, count, texel))

    def get(self, line, default=None):
        if line not in self:
            texel = random_word
            for base, count, region_texel in self.regions:
                if base <= line < base + count:
                    texel = region_texel
            self[line] = [texel(self.rng) for _ in range(16)]
        return self[line]

    def fill(self, tex):
        count = (1 << (tex.log2w - 2)) * (1 << (tex.log2h - 2))
        for line in range(tex.base, tex.base + count):
            self.get(line)


def random_word(rng):
    return rng.getrandbits(32)


def bump_texel(du_range, dv_range=None):
    dv_range = dv_range or du_range

    def texel(rng):
        du = rng.randint(*du_range) & 255
        dv = rng.randint(*dv_range) & 255
        return du | dv << 8 | rng.getrandbits(8) << 16 | rng.getrandbits(8) << 24
    return texel


# Coordinates

def coord(position, frac, log2size):
    """S3.20 code whose footprint starts at texel `position` with second-texel weight `frac`."""
    code = ((position << 20) + (frac << 12) + (1 << 19)) >> log2size
    assert -(1 << 23) <= code < (1 << 23), (position, frac, log2size)
    first, _, weight = model.axis_coordinate(code, log2size, False)
    assert (first, weight) == (position % (1 << log2size), frac), (position, frac, log2size)
    return code


def random_coord(rng):
    return rng.randrange(-(1 << 23), 1 << 23)


def beat(bump_xy, env_xy, bump, env, rng, covered=True):
    """Beat whose bump footprint starts at texel bump_xy and, with a zero matrix, env footprint at env_xy."""
    return model.pack_beat(coord(bump_xy[0], rng.getrandbits(8), bump.log2w),
                           coord(bump_xy[1], rng.getrandbits(8), bump.log2h),
                           coord(env_xy[0], rng.getrandbits(8), env.log2w),
                           coord(env_xy[1], rng.getrandbits(8), env.log2h),
                           covered=covered)


def inside(block, rng):
    """A texel whose 2x2 footprint stays inside one block."""
    return 4 * block[0] + rng.randint(0, 2), 4 * block[1] + rng.randint(0, 2)


def corner(block):
    """A texel whose footprint covers block and its right, lower and diagonal neighbours."""
    return 4 * block[0] + 3, 4 * block[1] + 3


def quads_of(beats):
    assert len(beats) % 4 == 0, len(beats)
    return [beats[index:index + 4] for index in range(0, len(beats), 4)]


def pad(beats, filler):
    while len(beats) % 4:
        beats.append(filler())
    return beats


# Case files

def registers(state):
    def fmt(tex):
        return tex.log2w | tex.log2h << 4 | int(tex.clamp_s) << 8 | int(tex.clamp_t) << 9
    return [state.bump.base, fmt(state.bump), state.env.base, fmt(state.env),
            state.m00 | state.m01 << 16, state.m10 | state.m11 << 16,
            state.lum_scale | state.lum_offset << 16]


def state_of(values):
    unit = model.Unit()
    for address, value in zip(REGISTER_ADDRESSES, values):
        unit.write(address, value)
    return unit.state


def texture(base, log2w, log2h, clamp_s=False, clamp_t=False):
    return model.Texture(base=base, log2w=log2w, log2h=log2h, clamp_s=clamp_s, clamp_t=clamp_t)


def state(bump, env, matrix=(0, 0, 0, 0), lum=(0x1000, 0)):
    return model.State(bump=bump, env=env, m00=matrix[0] & 0xFFFF, m01=matrix[1] & 0xFFFF,
                       m10=matrix[2] & 0xFFFF, m11=matrix[3] & 0xFFFF,
                       lum_scale=lum[0] & 0xFFFF, lum_offset=lum[1] & 0xFFFF)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.memory = TextureMemory(self.rng)
        self.segments = []

    def segment(self, label, values, quads, drains=(), requests=None):
        """values: the seven state registers as written (BUMP_BASE .. LUMINANCE). drains: indices of the
        quads after which the bench waits for the unit to drain. requests: line -> L2 requests that one
        pass of the segment must make for that line, starting from an empty second cache."""
        if isinstance(values, model.State):
            values = registers(values)
        self.segments.append((label, list(values), [list(quad) for quad in quads], set(drains),
                              dict(requests or {})))

    def write(self, path):
        results = []
        for label, values, quads, _, _ in self.segments:
            current = state_of(values)
            results.append([[model.shade(current, self.memory, b) for b in quad] for quad in quads])
        lines = [f"# Lapua-TMU testbench cases '{self.name}', generated by tests/gen_cases.py "
                 f"(seed {self.seed}) from the reference model; do not edit"]
        for line in sorted(self.memory):
            words = " ".join(f"{word:08x}" for word in self.memory[line])
            lines.append(f"mem {line:010x} {words}")
        for (label, values, quads, drains, requests), expected in zip(self.segments, results):
            lines.append(f"seg {label}")
            lines.append("state " + " ".join(f"{value:08x}" for value in values))
            for index, (quad, outputs) in enumerate(zip(quads, expected)):
                lines.append("quad " + " ".join(f"{b:028x}" for b in quad) + " "
                             + " ".join(f"{r:08x}" for r in outputs))
                if index in drains:
                    lines.append("drain")
            for line in sorted(requests):
                lines.append(f"req {line:010x} {requests[line]}")
        lines.append("end")
        path.write_text("\n".join(lines) + "\n")
        return len(self.memory), sum(len(segment[2]) for segment in self.segments)


# Common pieces

def random_quads(case, count, spread=1 << 14, covered=1.0):
    """Quads of nearby pixels at random places, as a rasterizer sends them."""
    rng = case.rng
    quads = []
    for _ in range(count):
        centre = [random_coord(rng) for _ in range(4)]
        quad = []
        for _ in range(4):
            fields = [(value + rng.randint(-spread, spread)) for value in centre]
            fields = [max(-(1 << 23), min((1 << 23) - 1, value)) for value in fields]
            quad.append(model.pack_beat(*fields, covered=rng.random() < covered))
        quads.append(quad)
    return quads


def reset_segment(case, count):
    """Quads for the state right after a core reset: both 4x4 textures at line 0."""
    case.segment("reset", RESET_STATE, random_quads(case, count))


def general_state(case, bump_base, env_base):
    bump = texture(bump_base, 5, 5)
    env = texture(env_base, 5, 5)
    case.memory.region(bump, bump_texel((-64, 64)))
    return state(bump, env, (0x0C00, 0x0200, -0x0300, 0x0A00), (0x1100, -0x0080))


# Tests

def gen_workload(case):
    bump = texture(0x1000, 4, 3)
    env = texture(0x2000, 5, 4)
    case.memory.region(bump, bump_texel((-100, 100)))
    case.memory.fill(bump)
    case.memory.fill(env)
    current = state(bump, env, (0x0800, 0x0300, -0x0300, 0x0800), (0x1100, -0x0080))
    case.segment("warm", current, random_quads(case, 128, spread=1 << 12))


def class_pool(parity, count_x, count_y, step=2):
    return [(step * i + parity[0], step * j + parity[1]) for j in range(count_y) for i in range(count_x)]


def reuse_sequence(rng, pool, length, ways=4):
    """Blocks in the order pixels need them: a new block followed by a resident one, and repeated misses."""
    resident = []
    fresh = [block for block in pool]
    rng.shuffle(fresh)
    order = []

    def touch(block):
        if block in resident:
            resident.remove(block)
        resident.append(block)
        del resident[:-ways]
        order.append(block)

    def new_block():
        candidates = [block for block in pool if block not in resident]
        return rng.choice(candidates)

    for block in pool[:ways]:
        touch(block)
    while len(order) < length:
        kind = rng.random()
        if kind < 0.45 and resident:
            old = rng.choice(resident)
            touch(new_block())
            touch(old)
        elif kind < 0.75:
            block = new_block()
            touch(block)
            touch(block)
        elif kind < 0.9:
            block = new_block()
            touch(block)
            touch(rng.choice(resident[:-1]) if len(resident) > 1 else block)
            touch(block)
        else:
            touch(rng.choice(resident))
    return order[:length]


def first_cache_pools(count_x, count_y):
    """Blocks of each parity class."""
    return [class_pool((cx, cy), count_x, count_y) for cy in (0, 1) for cx in (0, 1)]


def second_cache_pools():
    """Blocks of each set of each class in a map 16 blocks wide and high."""
    return [class_pool((cx + 2 * sx, cy + 2 * sy), 4, 4, step=4)
            for cy in (0, 1) for cx in (0, 1) for sy in (0, 1) for sx in (0, 1)]


# Counted sequences: one-block footprints in single sets of the second cache

class CountedSequence:
    """Quads whose pixels each use one block of the environment map, with the L2 requests that any correct
    second cache makes for them when the sequence starts with the cache empty. A drain ends a group, so
    no reference is held from one group into the next. The sequence draws from its own generator, which
    leaves the texel contents of the case's other segments as they were."""

    def __init__(self, case, bump, env):
        self.case = case
        self.rng = random.Random(case.seed * 1000 + env.base)
        self.bump = bump
        self.env = env
        self.quads = []
        self.drains = []
        self.requests = {}
        self.pools = {}
        for by in range(1 << (env.log2h - 2)):
            for bx in range(1 << (env.log2w - 2)):
                key = ((by & 1) << 1 | (bx & 1), (by & 2) | (bx >> 1 & 1))
                self.pools.setdefault(key, []).append((bx, by))
        for key in sorted(self.pools):
            self.rng.shuffle(self.pools[key])

    def keys(self):
        """(class, set) pairs: class {by[0], bx[0]}, set {by[1], bx[1]}."""
        return sorted(self.pools)

    def fresh(self, key):
        block = self.pools[key].pop()
        self.request(block)
        return block

    def request(self, block):
        line = model.line_address(self.env, *block)
        self.requests[line] = self.requests.get(line, 0) + 1

    def quad(self, blocks, drain=False):
        rng = self.rng
        self.quads.append([beat(inside((0, 0), rng), inside(block, rng), self.bump, self.env, rng)
                           for block in blocks])
        if drain:
            self.drains.append(len(self.quads) - 1)

    def take(self, block):
        """A given block, which no later fresh() returns."""
        for pool in self.pools.values():
            if block in pool:
                pool.remove(block)
        self.request(block)
        return block

    def texel_quad(self, texels, drain=False):
        """A quad whose environment footprints start at the given texels."""
        rng = self.rng
        self.quads.append([beat(inside((0, 0), rng), texel, self.bump, self.env, rng) for texel in texels])
        if drain:
            self.drains.append(len(self.quads) - 1)

    def segment(self, label, lum):
        self.case.segment(label, state(self.bump, self.env, lum=lum), self.quads, self.drains, self.requests)


def recent_rounds(sequence, key, rounds, steps):
    """Four misses fill the set, then every step misses on a new block between two uses of the block
    used last.

    The four misses come in one quad and keep their references until their slow fills, so they take all
    four ways. The pseudo-LRU victim is never the most recently used way while another way is free, and
    after a drain every way is free, so the block used last survives each miss and every block is
    requested once. Over the rounds the first step uses each of the four fills in turn.
    """
    for index in range(rounds):
        fills = [sequence.fresh(key) for _ in range(4)]
        sequence.quad(fills, drain=True)
        recent = fills[index % 4]
        for step in range(steps):
            new = sequence.fresh(key)
            if step % 2 == 0:
                sequence.quad([recent, new, recent, new], drain=True)
                recent = new
            else:
                sequence.quad([new, recent, new, recent], drain=True)


def release_rounds(sequence, key, rounds):
    """Four misses fill the set. Behind a slow miss in another class, three of the four blocks are hit
    by three, two and one waiting pixels, so the only free way is the fourth block's and a new block must
    take it. The fourth block, used again, is requested again and waits until the waiting pixels release
    a way. The next round's four misses need every way free again after the drain.
    """
    rng = sequence.rng
    for index in range(rounds):
        fills = [sequence.fresh(key) for _ in range(4)]
        sequence.quad(fills, drain=True)
        spared = fills[index % 4]
        held = [block for block in fills if block != spared]
        rng.shuffle(held)
        blocker = sequence.fresh(((key[0] + rng.randint(1, 3)) % 4, rng.randrange(4)))
        new = sequence.fresh(key)
        sequence.quad([blocker, held[0], held[0], held[0]])
        sequence.quad([held[1], held[1], held[2], new])
        sequence.request(spared)
        sequence.quad([spared, new, spared, new], drain=True)


def held_pair_rounds(sequence, rounds):
    """A pixel held for a way in two classes whose ways free in successive cycles, with a pixel that needs
    the same two blocks waiting behind it.

    Blocks A1 to A4 fill one set, and B1 to B4, each the right neighbour of its A, fill the set of the
    neighbouring class. Behind a slow miss in a third class, pixels on A1, then B1, then on the pairs
    A2 B2, A3 B3 and A4 B4 hold every way of both sets. Pixel P, on a new pair A5 B5, waits for a way in both classes. The pixels
    on A1 and B1 read in successive cycles, so P takes A1's way and then B1's in the next cycle, while
    the pixel behind it, on A5 B5 as well, waits in the input skid. It must see both new ways as hits,
    so A5 and B5 are requested once.
    """
    rng = sequence.rng
    for index in range(rounds):
        column = rng.randrange(3)
        row = index % 4

        def fresh_pair(block):
            return all(any(b in pool for pool in sequence.pools.values()) for b in (block, (block[0] + 1, block[1])))

        firsts = [(column + 4 * k, row + 4 * j) for k in range(4) for j in range(4)
                  if fresh_pair((column + 4 * k, row + 4 * j))]
        firsts = rng.sample(firsts, 5)
        pairs = [(sequence.take(first), sequence.take((first[0] + 1, first[1]))) for first in firsts]
        new = pairs.pop()
        sequence.quad([pair[0] for pair in pairs], drain=True)
        sequence.quad([pair[1] for pair in pairs], drain=True)
        blocker = sequence.fresh(((row & 1 ^ 1) << 1 | rng.randrange(2), rng.randrange(4)))

        def pair_texel(pair):
            return 4 * pair[0][0] + 3, 4 * pair[0][1] + rng.randint(0, 2)

        sequence.texel_quad([inside(blocker, rng), inside(pairs[0][0], rng), inside(pairs[0][1], rng),
                             pair_texel(pairs[1])])
        sequence.texel_quad([pair_texel(pairs[2]), pair_texel(pairs[3]), pair_texel(new), pair_texel(new)],
                            drain=True)


def gen_victim_reuse(case):
    rng = case.rng

    # first cache, every class of a 64x64 bump map; environment always in one block
    bump = texture(0x0100, 6, 6)
    env = texture(0x0800, 4, 4)
    blocks = [block for pool in first_cache_pools(8, 8) for block in reuse_sequence(rng, pool, 56)]
    beats = [beat(inside(block, rng), inside((1, 1), rng), bump, env, rng) for block in blocks]
    case.segment("first", state(bump, env, lum=(0x0E00, 0x0100)), quads_of(beats))

    # second cache, every set of every class
    bump = texture(0x0100, 2, 2)
    env = texture(0x2000, 6, 6)
    blocks = [block for pool in second_cache_pools() for block in reuse_sequence(rng, pool, 24)]
    beats = [beat(inside((0, 0), rng), inside(block, rng), bump, env, rng) for block in blocks]
    case.segment("second", state(bump, env, lum=(0x1000, 0)), quads_of(beats))

    # both at once
    bump = texture(0x0100, 6, 6)
    first = [block for pool in first_cache_pools(8, 8) for block in reuse_sequence(rng, pool, 40)]
    second = [block for pool in second_cache_pools()[::2] for block in reuse_sequence(rng, pool, 20)]
    beats = [beat(inside(b1, rng), inside(b2, rng), bump, env, rng) for b1, b2 in zip(first, second)]
    case.segment("both", state(bump, env, lum=(0x0C00, 0x0080)), quads_of(beats))

    # second cache: the block used last survives the next miss, in every set of every class
    sequence = CountedSequence(case, texture(0x0100, 2, 2), texture(0x4000, 7, 7))
    for key in sequence.keys():
        recent_rounds(sequence, key, 4, 2)
    sequence.segment("recent", (0x1000, 0x0040))


def full_set_rounds(pools, rounds):
    """Pixels for rounds of four misses that fill one set, then a corner pixel on a fifth block of that
    set whose other classes hit (preloaded a round earlier) and miss. The rounds visit the pools in turn.
    Returns (kind, block) pairs."""
    uses = [0] * len(pools)
    plans = []
    for index in range(rounds):
        pool = pools[index % len(pools)]
        use = uses[index % len(pools)]
        uses[index % len(pools)] += 1
        plans.append(([pool[(5 * use + k) % len(pool)] for k in range(4)], pool[(5 * use + 4) % len(pool)]))
    order = [("preload", plans[0][1])]
    for index, (fills, head) in enumerate(plans):
        if index + 1 < rounds:
            order.append(("preload", plans[index + 1][1]))
        order.extend(("inside", block) for block in fills)
        order.append(("corner", head))
        order.append(("inside", (head[0] + 1, head[1])))
        order.append(("inside", (head[0] + 1, head[1])))
    return order


def round_texel(kind, block, rng):
    if kind == "inside":
        return inside(block, rng)
    if kind == "corner":
        return corner(block)
    return 4 * block[0] + 5, 4 * block[1] + 3


def gen_set_full_hold(case):
    rng = case.rng

    # second cache: each set of each class of a 64x64 environment map in turn
    bump = texture(0x0100, 2, 2)
    env = texture(0x4000, 6, 6)
    beats = [beat(inside((0, 0), rng), round_texel(kind, block, rng), bump, env, rng)
             for kind, block in full_set_rounds(second_cache_pools(), 48)]
    pad(beats, lambda: beat(inside((0, 0), rng), inside((1, 0), rng), bump, env, rng))
    case.segment("second", state(bump, env, lum=(0x1000, 0x0040)), quads_of(beats))

    # first cache: each class of a 128x128 bump map in turn, twenty blocks a class
    bump = texture(0x0800, 7, 7)
    env = texture(0x0200, 2, 2)
    pools = first_cache_pools(5, 4)
    for pool in pools:
        rng.shuffle(pool)
    beats = [beat(round_texel(kind, block, rng), inside((0, 0), rng), bump, env, rng)
             for kind, block in full_set_rounds(pools, 24)]
    pad(beats, lambda: beat(inside((1, 1), rng), inside((0, 0), rng), bump, env, rng))
    case.segment("first", state(bump, env, lum=(0x0F00, 0)), quads_of(beats))

    # second cache: counts of one to three on three ways, a new block on the fourth, in every set
    sequence = CountedSequence(case, texture(0x0100, 2, 2), texture(0x8000, 7, 7))
    for key in sequence.keys():
        release_rounds(sequence, key, 3)
    sequence.segment("release", (0x1000, 0))

    # second cache: a held pixel taking ways in two classes in successive cycles, a beat in the skid
    sequence = CountedSequence(case, texture(0x0100, 2, 2), texture(0xC000, 6, 6))
    held_pair_rounds(sequence, 8)
    sequence.segment("held_pair", (0x1000, 0x0020))


def gen_park_records(case):
    rng = case.rng

    # equal in-block offsets, first blocks in different classes, all misses
    bump = texture(0x0100, 7, 7)
    env = texture(0x0800, 2, 2)
    fresh = class_pool((0, 0), 31, 31, step=1)
    rng.shuffle(fresh)
    used = {(0, 0), (1, 0), (0, 1), (1, 1), (2, 0), (2, 1)}

    def take(parity):
        for block in fresh:
            near = {(block[0] + dx, block[1] + dy) for dx in (0, 1) for dy in (0, 1)}
            if (block[0] & 1, block[1] & 1) == parity and not near & used:
                used.update(near)
                fresh.remove(block)
                return block
        raise RuntimeError("no fresh block left")

    texels = [(5, 1), (1, 1)]
    parities = [(0, 0), (1, 0), (0, 1), (1, 1)]
    while len(texels) < 64:
        offset = (rng.randint(0, 3), rng.randint(0, 3))
        for parity in rng.sample(parities, 2):
            block = take(parity)
            texels.append((4 * block[0] + offset[0], 4 * block[1] + offset[1]))
    beats = [beat(texel, inside((0, 0), rng), bump, env, rng) for texel in texels]
    case.segment("offsets", state(bump, env, lum=(0x1000, 0x0100)), quads_of(beats))

    # clamped 16-wide maps: footprints at columns 7 and 15 (and the left edge) in both caches
    columns = [7, 15, 3, 11, -1, 15, 7, 20, 15, 0]
    bump = texture(0x1000, 4, 7, clamp_s=True)
    env = texture(0x0800, 2, 2)
    rows = list(range(128))
    rng.shuffle(rows)
    texels = [(columns[index % len(columns)], rows[index % len(rows)]) for index in range(128)]
    beats = [beat(texel, inside((0, 0), rng), bump, env, rng) for texel in texels]
    case.segment("clamp_bump", state(bump, env, lum=(0x1000, 0)), quads_of(beats))

    bump = texture(0x0100, 2, 2)
    env = texture(0x2000, 4, 7, clamp_s=True)
    rng.shuffle(rows)
    texels = [(columns[index % len(columns)], rows[index % len(rows)]) for index in range(128)]
    beats = [beat(inside((0, 0), rng), texel, bump, env, rng) for texel in texels]
    case.segment("clamp_env_s", state(bump, env, lum=(0x1000, 0)), quads_of(beats))

    env = texture(0x3000, 7, 4, clamp_t=True)
    rng.shuffle(rows)
    texels = [(rows[index % len(rows)], columns[index % len(columns)]) for index in range(80)]
    beats = [beat(inside((0, 0), rng), texel, bump, env, rng) for texel in texels]
    case.segment("clamp_env_t", state(bump, env, lum=(0x1000, 0)), quads_of(beats))


def gen_csr_during_traffic(case):
    rng = case.rng

    # in-order steps, one register changed between neighbours
    bump = texture(0x0400, 5, 5)
    env = texture(0x0800, 5, 5)
    case.memory.region(bump, bump_texel((-40, 40)))
    case.memory.region(texture(0x0500, 5, 5), bump_texel((-40, 40)))
    steps = [state(bump, env, (0x0800, 0x0100, -0x0100, 0x0800), (0x1000, 0))]
    changes = [
        lambda s: setattr(s.bump, "base", 0x0500),
        lambda s: setattr(s.env, "base", 0x0C00),
        lambda s: (setattr(s, "m00", 0xF400), setattr(s, "m01", 0x0600)),
        lambda s: (setattr(s, "lum_scale", 0x0B00), setattr(s, "lum_offset", 0x0200)),
        lambda s: setattr(s.bump, "log2w", 4),
    ]
    for change in changes:
        following = copy.deepcopy(steps[-1])
        change(following)
        steps.append(following)
    for index, current in enumerate(steps):
        quads = random_quads(case, 10, spread=1 << 15)
        case.segment(f"step{index}", current, quads)
        if index > 0:
            case.segment(f"step{index}_old", steps[index - 1], quads)

    # running stream: every fetch hits, the write lands anywhere
    bump = texture(0x0600, 3, 3)
    env = texture(0x0A00, 4, 4)
    case.memory.region(bump, bump_texel((-60, 60)))
    case.memory.region(texture(0x0640, 3, 3), bump_texel((-60, 60)))
    current = state(bump, env, (0x0A00, -0x0200, 0x0300, 0x0900), (0x1000, 0x0080))
    changes = [
        lambda s: (setattr(s, "lum_scale", 0x1400), setattr(s, "lum_offset", 0xFF00)),
        lambda s: (setattr(s, "m10", 0x0000), setattr(s, "m11", 0xF800)),
        lambda s: setattr(s.env, "base", 0x0B00),
        lambda s: setattr(s.bump, "base", 0x0640),
    ]
    for index, change in enumerate(changes):
        following = copy.deepcopy(current)
        change(following)
        quads = random_quads(case, 32)
        case.segment(f"stream{index}_old", current, quads)
        case.segment(f"stream{index}_new", following, quads)
        current = following


def gen_idle_wake(case):
    current = general_state(case, 0x0400, 0x0800)
    case.segment("traffic", current, random_quads(case, 40, covered=0.9))
    reset_segment(case, 12)


def gen_csr_resets(case):
    current = general_state(case, 0x0400, 0x0800)
    case.segment("traffic", current, random_quads(case, 48))
    reset_segment(case, 24)


def gen_resets(case):
    current = general_state(case, 0x0400, 0x0800)
    case.segment("traffic", current, random_quads(case, 96, covered=0.95))
    reset_segment(case, 48)


def random_state(rng, base_bump, base_env):
    def tex(base):
        return texture(base, rng.randint(2, 11), rng.randint(2, 11), rng.random() < 0.4, rng.random() < 0.4)

    def entry():
        kind = rng.random()
        if kind < 0.15:
            return rng.choice((0x7FFF, 0x8000, 0x8001, 0x0000, 0x1000, 0xF000))
        return rng.getrandbits(16)
    result = model.State(bump=tex(base_bump), env=tex(base_env), m00=entry(), m01=entry(), m10=entry(),
                         m11=entry(), lum_scale=rng.getrandbits(16), lum_offset=rng.getrandbits(16))
    if rng.random() < 0.5:
        result.lum_scale = rng.randint(0x0800, 0x1800)
        result.lum_offset = rng.randint(-0x0200, 0x0200) & 0xFFFF
    return result


def gen_random_state(case):
    rng = case.rng
    for index in range(9):
        current = random_state(rng, 0x10000 * (index + 1), 0x10000 * (index + 1) + 0x8000)
        narrow = rng.random() < 0.6
        if narrow:
            case.memory.region(current.bump, bump_texel((-3, 3)))
        spread = 1 << rng.randint(8, 14)
        quads = random_quads(case, 10, spread=spread, covered=0.85)
        case.segment(f"random{index}", current, quads)

    # S5.20 extremes: full-scale matrix, du and dv at -1, environment coordinates near +-8
    for index, (entry, texel_value) in enumerate(((0x8000, 0x80), (0x7FFF, 0x80), (0x8000, 0x7F),
                                                  (0x7FFF, 0x7F))):
        bump = texture(0x0100 + 0x10 * index, 2, 2)
        env = texture(0x0200 + 0x4000 * index, 11, rng.randint(2, 11), rng.random() < 0.5,
                      rng.random() < 0.5)
        case.memory.region(bump, lambda r, v=texel_value: v | v << 8 | r.getrandbits(16) << 16)
        current = state(bump, env, (entry, entry, entry, entry), (0x1000, 0))
        quads = []
        for _ in range(4):
            quad = []
            for _ in range(4):
                edge = rng.choice((-(1 << 23), (1 << 23) - 1))
                quad.append(model.pack_beat(random_coord(rng), random_coord(rng),
                                            edge - rng.randint(0, 1 << 10) * (1 if edge > 0 else -1),
                                            rng.choice((-(1 << 23), (1 << 23) - 1, random_coord(rng)))))
            quads.append(quad)
        case.segment(f"extreme{index}", current, quads)

    gen_rounding_edges(case, 3, 48)


# Pixels on rounding edges: flipping one bit of an intermediate value changes the result

def flip(value, bit, width):
    return model.signed((value ^ (1 << bit)) & ((1 << width) - 1), width)


def observable_bits(current, memory, beat):
    """(value, bit, level) for each bit of each intermediate value whose flip changes the result."""
    pixel = model.unpack_beat(beat)
    if not pixel.covered:
        return set()
    trace = model.shade_trace(current, memory, beat)
    bump_texels = model.fetch_footprint(current.bump, memory, trace.bump)

    def from_env_sums(sums, lum):
        return model.apply_luminance(sums, lum)

    def from_env_footprint(fp, lum):
        texels = model.fetch_footprint(current.env, memory, fp)
        return from_env_sums(model.env_filter(texels, fp.frac_s, fp.frac_t), lum)

    def from_env_coordinates(env_s, env_t, lum):
        return from_env_footprint(model.footprint(current.env, env_s, env_t), lum)

    def from_bump_sums(sum_du, sum_dv, sum_l):
        env_s, env_t = model.shifted_coordinates(current, pixel, sum_du, sum_dv)
        return from_env_coordinates(env_s, env_t, model.luminance(current, sum_l))

    def from_bump_fracs(frac_s, frac_t):
        return from_bump_sums(*model.bump_filter(bump_texels, frac_s, frac_t))

    sum_du, sum_dv, sum_l = trace.bump_sums
    env_fp = trace.env
    values = {
        "bump_frac_s": (trace.bump.frac_s, 9, lambda v: from_bump_fracs(v, trace.bump.frac_t)),
        "bump_frac_t": (trace.bump.frac_t, 9, lambda v: from_bump_fracs(trace.bump.frac_s, v)),
        "sum_du": (sum_du, 24, lambda v: from_bump_sums(v, sum_dv, sum_l)),
        "sum_dv": (sum_dv, 24, lambda v: from_bump_sums(sum_du, v, sum_l)),
        "sum_l": (sum_l, 26, lambda v: from_bump_sums(sum_du, sum_dv, v)),
        "env_s": (trace.env_s, 26, lambda v: from_env_coordinates(v, trace.env_t, trace.lum)),
        "env_t": (trace.env_t, 26, lambda v: from_env_coordinates(trace.env_s, v, trace.lum)),
        "lum": (trace.lum, 14, lambda v: from_env_footprint(env_fp, v)),
        "env_frac_s": (env_fp.frac_s, 9, lambda v: from_env_footprint(
            model.Footprint(env_fp.x0, env_fp.x1, env_fp.y0, env_fp.y1, v, env_fp.frac_t), trace.lum)),
        "env_frac_t": (env_fp.frac_t, 9, lambda v: from_env_footprint(
            model.Footprint(env_fp.x0, env_fp.x1, env_fp.y0, env_fp.y1, env_fp.frac_s, v), trace.lum)),
    }
    for channel in range(4):
        values[f"sum_{'rgba'[channel]}"] = (
            trace.env_sums[channel], 25,
            lambda v, c=channel: from_env_sums(trace.env_sums[:c] + [v] + trace.env_sums[c + 1:], trace.lum))
    found = set()
    for name, (value, width, recompute) in values.items():
        for bit in range(width - 1):
            try:
                changed = recompute(flip(value, bit, width)) != trace.result
            except AssertionError:
                continue
            if changed:
                found.add((name, bit, (value >> bit) & 1))
    return found


def gen_rounding_edges(case, count, pixels):
    """Segments of pixels chosen so that together they expose each bit of each intermediate value."""
    rng = case.rng
    covered = set()
    for index in range(count):
        bump = texture(0x0100 + 0x40 * index, 4, 4, rng.random() < 0.3, rng.random() < 0.3)
        env = texture(0x0800 + 0x40 * index, 4, 4, rng.random() < 0.3, rng.random() < 0.3)
        case.memory.fill(bump)
        case.memory.fill(env)
        current = state(bump, env, [rng.randint(-0x2000, 0x2000) for _ in range(4)],
                        (rng.randint(0x0400, 0x2000), rng.randint(-0x0400, 0x0400)))
        chosen = []
        for _ in range(3000):
            candidate = model.pack_beat(*(random_coord(rng) for _ in range(4)))
            new = observable_bits(current, case.memory, candidate) - covered
            if new:
                covered |= new
                chosen.append(candidate)
            if len(chosen) == pixels:
                break
        pad(chosen, lambda: model.pack_beat(*(random_coord(rng) for _ in range(4))))
        case.segment(f"edges{index}", current, quads_of(chosen))
    return covered


def gen_seq_error(case):
    current = general_state(case, 0x0400, 0x0800)
    case.segment("traffic", current, random_quads(case, 64, covered=0.9))


def gen_misses_backpressure(case):
    rng = case.rng

    # small maps that stay resident
    bump = texture(0x0100, 3, 3)
    env = texture(0x0200, 4, 4)
    case.memory.region(bump, bump_texel((-50, 50)))
    case.segment("hits", state(bump, env, (0x0800, 0, 0, 0x0800)), random_quads(case, 48))

    # 128 pixels on 16 first-cache blocks, four in each class
    bump = texture(0x0400, 5, 5)
    env = texture(0x0300, 2, 2)
    blocks = [(x, y) for x in range(4) for y in range(4)]
    beats = [beat(inside(rng.choice(blocks), rng), inside((0, 0), rng), bump, env, rng) for _ in range(128)]
    case.segment("parked", state(bump, env, lum=(0x1000, 0x0100)), quads_of(beats))

    # every pixel misses in both caches
    bump = texture(0x1_0000, 8, 8)
    env = texture(0x2_0000, 8, 8)
    bump_blocks = [(x, y) for x in range(64) for y in range(64)]
    env_blocks = list(bump_blocks)
    rng.shuffle(bump_blocks)
    rng.shuffle(env_blocks)
    beats = [beat(inside(bump_blocks[index], rng), inside(env_blocks[index], rng), bump, env, rng)
             for index in range(176)]
    case.segment("misses", state(bump, env, lum=(0x0E00, 0)), quads_of(beats))


def gen_registers(case):
    reset_segment(case, 8)

    # log2 sizes written out of range are stored clamped
    bump = texture(0x0100, 2, 11)
    env = texture(0x0200, 11, 2)
    values = registers(state(bump, env, (0x1000, 0, 0, 0x1000)))
    values[1] = 0x0F1
    values[3] = 0x01F
    case.segment("clamped_sizes", values, random_quads(case, 8))


GENERATORS = {
    "workload": gen_workload,
    "victim_reuse": gen_victim_reuse,
    "set_full_hold": gen_set_full_hold,
    "park_records": gen_park_records,
    "csr_during_traffic": gen_csr_during_traffic,
    "idle_wake": gen_idle_wake,
    "csr_resets": gen_csr_resets,
    "resets": gen_resets,
    "random_state": gen_random_state,
    "seq_error": gen_seq_error,
    "misses_backpressure": gen_misses_backpressure,
    "registers": gen_registers,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the testbench case files")
    parser.add_argument("tests", nargs="*", help="tests to write (default: all)")
    parser.add_argument("--seed", type=int, default=1, help="base seed")
    parser.add_argument("--out", type=Path, default=CASES, help="output folder")
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.tests or GENERATORS:
        case = Case(name, args.seed * 1000 + list(GENERATORS).index(name))
        GENERATORS[name](case)
        lines, quads = case.write(args.out / f"{name}.txt")
        print(f"{name}: {lines} lines, {quads} quads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
