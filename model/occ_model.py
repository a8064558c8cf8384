# -----------------------------------------------------------------------------
# occ_model.py
# Reference model of the occ culler, untimed
# -----------------------------------------------------------------------------

from dataclasses import dataclass
from typing import NamedTuple

# -----------------------------------------------------------------------------
# Sizes and register map
# -----------------------------------------------------------------------------

COORDINATE_BITS = 14
LEVELS          = 16
BANKS           = 16
SLOTS           = 256
TAG_PARITIES    = 4
TAG_WORDS       = 64
LANES           = 2
DEPTH_MASK      = 0xFFFF
WORD_MASK       = 0xFFFFFFFF

CONTROL        = 0x00
STATUS         = 0x04
BASE_LEVEL     = 0x08
MISS_COUNT     = 0x0C
CULL_COUNT     = 0x10
CONFLICT_COUNT = 0x14
ID             = 0x18

ID_VALUE = 0x0CC10001

CULL_ENABLE  = 1 << 0
COUNT_ENABLE = 1 << 1
INVALIDATE   = 1 << 2


# -----------------------------------------------------------------------------
# Port formats
# -----------------------------------------------------------------------------

class Box(NamedTuple):
    xmin: int
    ymin: int
    xmax: int
    ymax: int

    def valid(self):
        return self.xmin <= self.xmax and self.ymin <= self.ymax


class Cluster(NamedTuple):
    box: Box
    depth: int
    cluster_id: int

    def pack(self):
        return (self.box.xmin
                | self.box.ymin << 14
                | self.box.xmax << 28
                | self.box.ymax << 42
                | self.depth << 56
                | self.cluster_id << 72)

    @staticmethod
    def unpack(bits):
        box = Box(bits & 0x3FFF,
                  bits >> 14 & 0x3FFF,
                  bits >> 28 & 0x3FFF,
                  bits >> 42 & 0x3FFF)
        return Cluster(box, bits >> 56 & DEPTH_MASK, bits >> 72 & 0xFFFF)


class Verdict(NamedTuple):
    cluster_id: int
    culled: bool
    hit: bool

    def pack(self):
        return self.cluster_id | int(self.culled) << 16 | int(self.hit) << 17

    @staticmethod
    def unpack(bits):
        return Verdict(bits & 0xFFFF, bool(bits >> 16 & 1), bool(bits >> 17 & 1))


class TileAddress(NamedTuple):
    level: int
    ty: int
    tx: int

    def pack(self):
        return self.level << 22 | self.ty << 11 | self.tx

    @staticmethod
    def unpack(bits):
        return TileAddress(bits >> 22 & 0xF, bits >> 11 & 0x7FF, bits & 0x7FF)


def quad_texel(word, x, y):
    return word >> 16 * (2 * y + x) & DEPTH_MASK


def make_quad(texels):
    """Pack texels[y][x] of one quad into a 64-bit word."""
    word = 0
    for y in range(2):
        for x in range(2):
            word |= (texels[y][x] & DEPTH_MASK) << 16 * (2 * y + x)
    return word


def make_beat(quads):
    """Pack four quads (column 0 first) into 256 bits of fill data."""
    data = 0
    for column, quad in enumerate(quads):
        data |= quad << 64 * column
    return data


# -----------------------------------------------------------------------------
# Level select
# -----------------------------------------------------------------------------

def fits(box, level, footprint_texels):
    width = (box.xmax >> level) - (box.xmin >> level)
    height = (box.ymax >> level) - (box.ymin >> level)
    return width < footprint_texels and height < footprint_texels


def select_level(box, footprint_texels, base_level=0):
    fitting = next(level for level in range(LEVELS)
                   if level == LEVELS - 1 or fits(box, level, footprint_texels))
    return max(base_level, fitting)


# -----------------------------------------------------------------------------
# Footprint
# -----------------------------------------------------------------------------

def cache_slot(tx, ty):
    return (ty & 0xF) << 4 | (tx & 0xF)


def tag_parity(tx, ty):
    return (ty & 1) << 1 | (tx & 1)


def tag_index(tx, ty):
    return (ty >> 1 & 0x7) << 3 | (tx >> 1 & 0x7)


def tag_word(level, tx, ty, valid=True):
    return (int(valid) << 27
            | (level & 0xF) << 23
            | (ty >> 4 & 0x7F) << 16
            | (tx >> 4 & 0x7F) << 9)


def data_bank(qx, qy):
    return 4 * (qy % 4) + (qx % 4)


@dataclass(frozen=True)
class Quad:
    qx: int
    qy: int
    mask: int

    @property
    def tile(self):
        return (self.qx >> 2, self.qy >> 2)

    @property
    def bank(self):
        return data_bank(self.qx, self.qy)

    @property
    def slot(self):
        return cache_slot(*self.tile)


@dataclass(frozen=True)
class Footprint:
    level: int
    x0: int
    x1: int
    y0: int
    y1: int
    quads: tuple

    @property
    def tiles(self):
        return tuple(dict.fromkeys(quad.tile for quad in self.quads))

    @property
    def banks(self):
        return {quad.bank: quad.slot for quad in self.quads}

    @property
    def tag_parities(self):
        return frozenset(tag_parity(tx, ty) for tx, ty in self.tiles)


def texel_mask(qx, qy, x0, x1, y0, y1):
    mask = 0
    for y in range(2):
        for x in range(2):
            if x0 <= 2 * qx + x <= x1 and y0 <= 2 * qy + y <= y1:
                mask |= 1 << (2 * y + x)
    return mask


def make_footprint(box, footprint_texels, base_level=0):
    level = select_level(box, footprint_texels, base_level)
    x0, x1 = box.xmin >> level, box.xmax >> level
    y0, y1 = box.ymin >> level, box.ymax >> level

    quads = []
    for qy in range(y0 >> 1, (y1 >> 1) + 1):
        for qx in range(x0 >> 1, (x1 >> 1) + 1):
            quads.append(Quad(qx, qy, texel_mask(qx, qy, x0, x1, y0, y1)))
    return Footprint(level, x0, x1, y0, y1, tuple(quads))


# -----------------------------------------------------------------------------
# Tile cache
# -----------------------------------------------------------------------------

class TileCache:
    def __init__(self):
        self.banks = [[0] * SLOTS for _ in range(BANKS)]
        self.tags = [[[0] * TAG_WORDS for _ in range(TAG_PARITIES)]
                     for _ in range(LANES)]
        self.tile_in_progress = None
        self.expected_beat = 0
        self.sweep()

    def sweep(self):
        for lane in self.tags:
            for memory in lane:
                memory[:] = [0] * TAG_WORDS
        self.tile_in_progress = None

    def write_tag(self, tx, ty, word):
        for lane in self.tags:
            lane[tag_parity(tx, ty)][tag_index(tx, ty)] = word

    def fill(self, address, beat, data):
        tile = TileAddress.unpack(address)
        slot = cache_slot(tile.tx, tile.ty)
        for column in range(4):
            self.banks[4 * beat + column][slot] = data >> 64 * column & (2**64 - 1)

        if beat == 0:
            self.write_tag(tile.tx, tile.ty, 0)
            self.tile_in_progress = address
            self.expected_beat = 1
        elif address == self.tile_in_progress and beat == self.expected_beat:
            if beat == 3:
                self.write_tag(tile.tx, tile.ty, tag_word(tile.level, tile.tx, tile.ty))
                self.tile_in_progress = None
            else:
                self.expected_beat = beat + 1
        else:
            self.write_tag(tile.tx, tile.ty, 0)
            self.tile_in_progress = None

    def resident(self, level, tx, ty, lane=0):
        word = self.tags[lane][tag_parity(tx, ty)][tag_index(tx, ty)]
        return word == tag_word(level, tx, ty)

    def covered_maximum(self, footprint):
        maximum = 0
        for quad in footprint.quads:
            word = self.banks[quad.bank][quad.slot]
            for texel in range(4):
                if quad.mask >> texel & 1:
                    maximum = max(maximum, word >> 16 * texel & DEPTH_MASK)
        return maximum


# -----------------------------------------------------------------------------
# Verdict of one cluster
# -----------------------------------------------------------------------------

def judge(cache, cluster, footprint_texels, base_level, cull_enable, lane=0):
    if not cluster.box.valid():
        return Verdict(cluster.cluster_id, False, False)

    footprint = make_footprint(cluster.box, footprint_texels, base_level)
    hit = all(cache.resident(footprint.level, tx, ty, lane)
              for tx, ty in footprint.tiles)
    if not hit:
        return Verdict(cluster.cluster_id, False, False)

    culled = cull_enable and cluster.depth > cache.covered_maximum(footprint)
    return Verdict(cluster.cluster_id, bool(culled), True)


# -----------------------------------------------------------------------------
# Block with registers and counters
# -----------------------------------------------------------------------------

class Occ:
    def __init__(self, footprint_texels=4):
        if footprint_texels not in (3, 4):
            raise ValueError("FOOTPRINT_TEXELS must be 4 or 3")
        self.footprint_texels = footprint_texels
        self.cache = TileCache()
        self.reset()

    def reset(self):
        self.control = 0
        self.base_level = 0
        self.miss_count = 0
        self.cull_count = 0
        self.conflict_count = 0
        self.cache.sweep()

    @property
    def cull_enable(self):
        return bool(self.control & CULL_ENABLE)

    @property
    def count_enable(self):
        return bool(self.control & COUNT_ENABLE)

    def write_register(self, address, value):
        value &= WORD_MASK
        if address == CONTROL:
            self.control = value & (CULL_ENABLE | COUNT_ENABLE)
            if value & INVALIDATE:
                self.cache.sweep()
        elif address == BASE_LEVEL:
            self.base_level = value & 0xF
        elif address == MISS_COUNT:
            self.miss_count = value
        elif address == CULL_COUNT:
            self.cull_count = value
        elif address == CONFLICT_COUNT:
            self.conflict_count = value

    # The untimed model never has a sweep in progress, so STATUS[0] reads 0.
    def read_register(self, address):
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return int(self.cache.tile_in_progress is not None) << 1 | self.footprint_texels << 8
        if address == BASE_LEVEL:
            return self.base_level
        if address == MISS_COUNT:
            return self.miss_count
        if address == CULL_COUNT:
            return self.cull_count
        if address == CONFLICT_COUNT:
            return self.conflict_count
        if address == ID:
            return ID_VALUE
        return 0

    def fill(self, address, beat, data):
        self.cache.fill(address, beat, data)

    def cluster(self, cluster):
        verdict = judge(self.cache, cluster, self.footprint_texels,
                        self.base_level, self.cull_enable)

        if self.count_enable:
            if cluster.box.valid() and not verdict.hit:
                self.miss_count = (self.miss_count + 1) & WORD_MASK
            if verdict.culled:
                self.cull_count = (self.cull_count + 1) & WORD_MASK
        return verdict
