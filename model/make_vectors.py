#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_vectors.py
# Directed verdict vectors for the testbench
# -----------------------------------------------------------------------------

import argparse
import random
from pathlib import Path

from occ_model import (BASE_LEVEL, CONTROL, COUNT_ENABLE, CULL_ENABLE, Box,
                       Cluster, Occ, TileAddress, cache_slot, make_beat,
                       make_footprint, make_quad, select_level)

SEED = 11
TOP  = (1 << 14) - 1


# -----------------------------------------------------------------------------
# Vector file under construction
# -----------------------------------------------------------------------------

class Vectors:
    def __init__(self, footprint_texels, seed):
        self.footprint_texels = footprint_texels
        self.rng = random.Random(seed)
        self.occ = Occ(footprint_texels)
        self.lines = []
        self.next_id = 0
        self.slots = {}

    # fills

    def beat(self, level, tx, ty, beat, data):
        address = TileAddress(level, ty, tx).pack()
        self.occ.fill(address, beat, data)
        self.lines.append(f"F {address:07x} {beat:x} {data:064x}")

    def random_texels(self, low=0x1000, high=0xEFFF):
        return [[self.rng.randint(low, high) for _ in range(8)] for _ in range(8)]

    def tile(self, level, tx, ty, texels=None, beats=range(4)):
        """Fill beats of one tile, texels[y][x] within the tile."""
        texels = texels or self.random_texels()
        for row in beats:
            quads = [make_quad([[texels[2 * row + y][2 * column + x] for x in range(2)]
                                for y in range(2)])
                     for column in range(4)]
            self.beat(level, tx, ty, row, make_beat(quads))

    def resident_tile(self, level, tx, ty, texels=None):
        slot = cache_slot(tx, ty)
        if slot in self.slots:
            raise ValueError(f"slot {slot:02x} already holds {self.slots[slot]}")
        self.slots[slot] = (level, tx, ty)
        self.tile(level, tx, ty, texels)

    # registers and clusters

    def register(self, address, value):
        self.occ.write_register(address, value)
        self.lines.append(f"R {address:02x} {value:08x}")

    def section(self, cull_enable, base_level):
        control = COUNT_ENABLE | (CULL_ENABLE if cull_enable else 0)
        self.register(CONTROL, control)
        self.register(BASE_LEVEL, base_level)

    def level(self, box):
        return select_level(box, self.footprint_texels, self.occ.base_level)

    def footprint(self, box):
        return make_footprint(box, self.footprint_texels, self.occ.base_level)

    def maximum(self, box):
        return self.occ.cache.covered_maximum(self.footprint(box))

    def cluster(self, box, depth, hit=None, culled=None):
        cluster = Cluster(box, depth & 0xFFFF, self.next_id & 0xFFFF)
        self.next_id += 1
        verdict = self.occ.cluster(cluster)

        if hit is not None and verdict.hit != hit:
            raise AssertionError(f"{cluster}: hit {verdict.hit}, wanted {hit}")
        if culled is not None and verdict.culled != culled:
            raise AssertionError(f"{cluster}: culled {verdict.culled}, wanted {culled}")
        self.lines.append(f"C {cluster.pack():022x} {verdict.pack():05x}")
        return verdict

    def edge_pair(self, box):
        """Depth equal to the covered maximum, then one above it."""
        maximum = self.maximum(box)
        cull = self.occ.cull_enable
        self.cluster(box, maximum, hit=True, culled=False)
        if maximum < 0xFFFF:
            self.cluster(box, maximum + 1, hit=True, culled=cull)

    # boxes

    def box_at_level(self, level, tx, ty, tries=2000):
        """A random box inside tile (tx, ty) of the given level that selects that level."""
        for _ in range(tries):
            x0 = 8 * tx + self.rng.randrange(8)
            y0 = 8 * ty + self.rng.randrange(8)
            x1 = min(x0 + self.rng.randrange(self.footprint_texels), 8 * tx + 7)
            y1 = min(y0 + self.rng.randrange(self.footprint_texels), 8 * ty + 7)
            offset = (1 << level) - 1
            box = Box((x0 << level) + self.rng.randint(0, offset),
                      (y0 << level) + self.rng.randint(0, offset),
                      (x1 << level) + self.rng.randint(0, offset),
                      (y1 << level) + self.rng.randint(0, offset))
            if box.valid() and self.level(box) == level:
                return box
        raise RuntimeError(f"no box selects level {level} in tile ({tx}, {ty})")

    def box_in_region(self, xmin, ymin, xmax, ymax):
        """A random level-0 sized box with its corner in the region."""
        x0 = self.rng.randint(xmin, xmax)
        y0 = self.rng.randint(ymin, ymax)
        return Box(x0, y0,
                   min(x0 + self.rng.randrange(self.footprint_texels), TOP),
                   min(y0 + self.rng.randrange(self.footprint_texels), TOP))


def quad_box(tx, ty, column, row):
    x = 8 * tx + 2 * column
    y = 8 * ty + 2 * row
    return Box(x, y, x + 1, y + 1)


def unmasked_maximum(vectors, box):
    footprint = vectors.footprint(box)
    words = [vectors.occ.cache.banks[quad.bank][quad.slot] for quad in footprint.quads]
    return max(word >> 16 * texel & 0xFFFF for word in words for texel in range(4))


# -----------------------------------------------------------------------------
# Cache contents
# -----------------------------------------------------------------------------

GROUP      = [(10, 20), (11, 20), (10, 21), (11, 21)]
MASK_TILE  = (14, 20)
PEAK_TILE  = (3, 3)
ZERO_TILE  = (4, 3)
ALIAS_TILE = (5, 7)
LEVEL_TILES = {1: (6, 3), 2: (7, 2), 3: (8, 1), 4: (2, 1)}
EDGE_TILES = [(0, 12), (TOP >> 3, 25), (30, 0), (40, TOP >> 3), (TOP >> 3, TOP >> 3)]


def fill_sequences(vectors):
    """Fill orders of the sequence rules; returns tiles that must miss and must hit."""
    missing = []
    present = []

    # beats 0 to 2, abandoned by the next tile
    vectors.tile(0, 1, 9, beats=range(3))
    missing.append((1, 9))

    # beat 2 skipped
    vectors.tile(0, 2, 9, beats=(0, 1, 3))
    missing.append((2, 9))

    # stray beat after a complete tile
    vectors.tile(0, 3, 9)
    vectors.tile(0, 3, 9, beats=(1,))
    missing.append((3, 9))

    # complete refill with new depths
    vectors.tile(0, 4, 9, texels=[[0xF000] * 8 for _ in range(8)])
    vectors.tile(0, 4, 9, texels=[[0x2000] * 8 for _ in range(8)])
    present.append((4, 9))

    # restart by a second beat 0
    vectors.tile(0, 5, 9, beats=(0, 1))
    vectors.tile(0, 5, 9)
    present.append((5, 9))

    # out-of-sequence beat 3 of another address in the same slot
    vectors.tile(0, 6, 9)
    vectors.tile(0, 6, 25, beats=(3,))
    missing += [(6, 9), (6, 25)]

    # beat of another address ends the tile in progress
    vectors.tile(0, 7, 9, beats=(0,))
    vectors.tile(0, 8, 9, beats=(1,))
    vectors.tile(0, 7, 9, beats=(1, 2, 3))
    missing += [(7, 9), (8, 9)]

    # refill started and abandoned
    vectors.tile(0, 9, 9)
    vectors.tile(0, 9, 9, beats=(0,))
    missing.append((9, 9))

    # repeated beat 2, then beat 3 with no tile in progress
    vectors.tile(0, 10, 9, beats=(0, 1, 2, 2, 3))
    missing.append((10, 9))

    for tx, ty in missing + present:
        vectors.slots[cache_slot(tx, ty)] = (0, tx, ty)
    return missing, present


def fill_cache(vectors):
    sequences = fill_sequences(vectors)

    for tx, ty in GROUP + [MASK_TILE, ALIAS_TILE] + EDGE_TILES:
        vectors.resident_tile(0, tx, ty)

    peak = vectors.random_texels(0xC000, 0xFFFE)
    peak[5][2] = 0xFFFF
    vectors.resident_tile(0, *PEAK_TILE, texels=peak)
    vectors.resident_tile(0, *ZERO_TILE, texels=[[0] * 8 for _ in range(8)])

    for level, (tx, ty) in LEVEL_TILES.items():
        vectors.resident_tile(level, tx, ty)

    whole = Box(0, 0, TOP, TOP)
    coarse = select_level(whole, vectors.footprint_texels)
    vectors.resident_tile(coarse, 0, 0)
    return sequences, coarse


# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

def bank_cases(vectors):
    for tx, ty in GROUP:
        for row in range(4):
            for column in range(4):
                vectors.edge_pair(quad_box(tx, ty, column, row))


def straddle_cases(vectors, count=6):
    wanted = {(1, 1): count, (2, 1): count, (1, 2): count, (2, 2): count}
    while any(wanted.values()):
        box = vectors.box_in_region(78, 158, 94, 174)
        tiles = vectors.footprint(box).tiles
        shape = (len({tx for tx, _ in tiles}), len({ty for _, ty in tiles}))
        if not all(tile in GROUP for tile in tiles) or not wanted.get(shape):
            continue
        wanted[shape] -= 1
        vectors.edge_pair(box)
        vectors.cluster(box, vectors.rng.randrange(1 << 16), hit=True)

    # one tile of the footprint is not resident
    for box in (Box(95, 162, 96, 163), Box(83, 175, 84, 176), Box(79, 160, 80, 161),
                Box(95, 175, 96, 176)):
        vectors.cluster(box, 0xFFFF, hit=False, culled=False)


def invalid_cases(vectors):
    for box in (Box(85, 165, 84, 166), Box(85, 166, 86, 165), Box(86, 166, 85, 165),
                Box(TOP, 0, 0, 0), Box(0, TOP, 0, 0), Box(90, 170, 81, 161)):
        vectors.cluster(box, 0xFFFF, hit=False, culled=False)


def depth_cases(vectors):
    peak = Box(8 * PEAK_TILE[0] + 2, 8 * PEAK_TILE[1] + 5, 8 * PEAK_TILE[0] + 3,
               8 * PEAK_TILE[1] + 6)
    vectors.cluster(peak, 0xFFFF, hit=True, culled=False)
    vectors.cluster(peak, 0xFFFE, hit=True, culled=False)

    zero = quad_box(*ZERO_TILE, 1, 2)
    vectors.cluster(zero, 0, hit=True, culled=False)
    vectors.cluster(zero, 1, hit=True, culled=vectors.occ.cull_enable)


def alias_cases(vectors):
    tx, ty = ALIAS_TILE
    box = quad_box(tx, ty, 1, 1)
    vectors.edge_pair(box)

    vectors.cluster(quad_box(tx + 16, ty, 1, 1), 0xFFFF, hit=False)
    vectors.cluster(quad_box(tx, ty + 16, 1, 1), 0xFFFF, hit=False)
    vectors.cluster(quad_box(tx + 16 * 64, ty + 16 * 64, 1, 1), 0xFFFF, hit=False)
    vectors.cluster(vectors.box_at_level(1, tx, ty), 0xFFFF, hit=False)

    level_tx, level_ty = LEVEL_TILES[2]
    vectors.cluster(vectors.box_at_level(3, level_tx, level_ty), 0xFFFF, hit=False)
    vectors.cluster(vectors.box_at_level(2, level_tx + 16, level_ty), 0xFFFF, hit=False)


def level_cases(vectors, per_level=5):
    for level, (tx, ty) in LEVEL_TILES.items():
        for _ in range(per_level):
            vectors.edge_pair(vectors.box_at_level(level, tx, ty))


def mask_cases(vectors, count=20):
    found = 0
    while found < count:
        tx, ty = vectors.rng.choice(GROUP + [MASK_TILE])
        box = vectors.box_in_region(8 * tx, 8 * ty, 8 * tx + 7, 8 * ty + 7)
        tiles = vectors.footprint(box).tiles
        if not all(vectors.occ.cache.resident(0, x, y) for x, y in tiles):
            continue
        maximum = vectors.maximum(box)
        if maximum + 1 >= unmasked_maximum(vectors, box):
            continue
        vectors.cluster(box, maximum + 1, hit=True, culled=True)
        vectors.cluster(box, maximum, hit=True, culled=False)
        found += 1


def sequence_cases(vectors, missing, present):
    for tx, ty in missing:
        for row in (0, 3):
            vectors.cluster(quad_box(tx, ty, 1, row), 0xFFFF, hit=False, culled=False)
    for tx, ty in present:
        for row in range(4):
            vectors.edge_pair(quad_box(tx, ty, row, row))

    # the refilled tile holds 0x2000, its first version 0xF000
    refilled = quad_box(4, 9, 2, 2)
    vectors.cluster(refilled, 0x8000, hit=True, culled=True)


def edge_cases(vectors, coarse):
    vectors.edge_pair(Box(0, 96, 1, 97))
    vectors.edge_pair(Box(0, 99, 0, 99))
    vectors.edge_pair(Box(TOP - 1, 200, TOP, 201))
    vectors.edge_pair(Box(240, 0, 241, 0))
    vectors.edge_pair(Box(320, TOP, 321, TOP))
    vectors.edge_pair(Box(TOP, TOP, TOP, TOP))
    vectors.edge_pair(Box(TOP - 2, TOP - 1, TOP, TOP))

    vectors.edge_pair(Box(0, 0, TOP, TOP))
    vectors.edge_pair(Box(0, 0, TOP, 0))
    vectors.edge_pair(Box(0, TOP, TOP, TOP))
    vectors.cluster(Box(0, 0, 0, 0), 0xFFFF, hit=coarse == 0)


def random_cases(vectors, count=40):
    for _ in range(count):
        box = vectors.box_in_region(70, 150, 100, 180)
        vectors.cluster(box, vectors.rng.randrange(1 << 16))
    for level, (tx, ty) in LEVEL_TILES.items():
        for _ in range(count // 8):
            size = 1 << level
            x = (8 * tx << level) + vectors.rng.randrange(8 * size)
            y = (8 * ty << level) + vectors.rng.randrange(8 * size)
            box = Box(x, y, x + vectors.rng.randrange(4 * size),
                      y + vectors.rng.randrange(4 * size))
            vectors.cluster(box, vectors.rng.randrange(1 << 16))


def build(footprint_texels, seed):
    vectors = Vectors(footprint_texels, seed)
    (missing, present), coarse = fill_cache(vectors)

    # cull enabled, base level 0
    vectors.section(True, 0)
    bank_cases(vectors)
    straddle_cases(vectors)
    invalid_cases(vectors)
    depth_cases(vectors)
    alias_cases(vectors)
    level_cases(vectors)
    mask_cases(vectors)
    sequence_cases(vectors, missing, present)
    edge_cases(vectors, coarse)
    random_cases(vectors)

    # cull disabled
    vectors.section(False, 0)
    for tx, ty in GROUP:
        vectors.edge_pair(quad_box(tx, ty, 3, 0))
    depth_cases(vectors)
    alias_cases(vectors)
    level_cases(vectors, per_level=2)
    invalid_cases(vectors)

    # base level above the fitting level
    vectors.section(True, 2)
    level_tx, level_ty = LEVEL_TILES[2]
    for _ in range(8):
        box = vectors.box_in_region(32 * level_tx, 32 * level_ty,
                                    32 * level_tx + 28, 32 * level_ty + 28)
        vectors.edge_pair(box)
    for level in (3, 4):
        vectors.edge_pair(vectors.box_at_level(level, *LEVEL_TILES[level]))
    vectors.cluster(quad_box(*GROUP[0], 1, 1), 0xFFFF, hit=False)

    # coarsest levels
    vectors.section(True, coarse)
    vectors.edge_pair(Box(0, 0, 0, 0))
    vectors.edge_pair(Box(TOP, TOP, TOP, TOP))
    vectors.edge_pair(Box(84, 164, 85, 165))
    vectors.section(True, 15)
    vectors.cluster(Box(0, 0, 0, 0), 0xFFFF, hit=coarse == 15)
    vectors.cluster(Box(0, 0, TOP, TOP), 0xFFFF, hit=coarse == 15)
    return vectors


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the directed verdict vectors")
    parser.add_argument("--footprint", type=int, choices=(3, 4), default=4)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--output", help="default tests/cases/verdicts.txt or verdicts_f3.txt")
    args = parser.parse_args()

    vectors = build(args.footprint, args.seed)
    name = "verdicts.txt" if args.footprint == 4 else f"verdicts_f{args.footprint}.txt"
    output = Path(args.output or Path(__file__).resolve().parents[1] / "tests" / "cases" / name)
    clusters = sum(line.startswith("C") for line in vectors.lines)

    header = [
        f"# Generated by model/make_vectors.py --footprint {args.footprint} --seed {args.seed}; do not edit.",
        f"# FOOTPRINT_TEXELS {args.footprint}, {clusters} clusters, counts start from reset.",
        "# F <fill_addr> <fill_beat> <fill_data>  fill beat, all of them before the first cluster",
        "# R <reg_addr> <reg_wdata>  register write, acknowledged before the next cluster is offered",
        "# C <cluster> <verdict>  cluster and its expected verdict, in order",
        f"# MISS_COUNT {vectors.occ.miss_count:08x} and CULL_COUNT {vectors.occ.cull_count:08x} after the last verdict.",
    ]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(header + vectors.lines) + "\n")
    print(f"{output}: {clusters} clusters, miss {vectors.occ.miss_count}, cull {vectors.occ.cull_count}")


if __name__ == "__main__":
    main()
