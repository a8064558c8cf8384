# -----------------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the occ reference model
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from occ_model import (BASE_LEVEL, CONTROL, COUNT_ENABLE, CULL_COUNT,  # noqa: E402
                       CULL_ENABLE, ID, INVALIDATE, MISS_COUNT, STATUS, Box,
                       Cluster, Occ, TileAddress, TileCache, Verdict, cache_slot,
                       make_beat, make_footprint, make_quad, select_level,
                       tag_index, tag_parity, tag_word)


def tile_beats(texels):
    """Four beats of a tile given texels[y][x]."""
    beats = []
    for row in range(4):
        quads = [make_quad([[texels[2 * row + y][2 * column + x] for x in range(2)]
                            for y in range(2)])
                 for column in range(4)]
        beats.append(make_beat(quads))
    return beats


def fill_tile(target, address, texels, order=range(4)):
    beats = tile_beats(texels)
    for beat in order:
        target.fill(address, beat, beats[beat])


def flat(value):
    return [[value] * 8 for _ in range(8)]


TILE_A = TileAddress(0, 0, 0).pack()
TILE_B = TileAddress(0, 0, 1).pack()
TILE_A_ALIAS = TileAddress(0, 16, 0).pack()


# -----------------------------------------------------------------------------
# Level select
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("box, footprint_texels, base_level, level", [
    (Box(0, 0, 3, 3), 4, 0, 0),
    (Box(0, 0, 3, 3), 3, 0, 1),
    (Box(5, 0, 8, 0), 4, 0, 0),
    (Box(5, 0, 8, 0), 3, 0, 1),
    (Box(7, 0, 8, 0), 3, 0, 0),
    (Box(0, 0, 31, 0), 4, 0, 3),
    (Box(0, 0, 31, 0), 4, 2, 3),
    (Box(0, 0, 0, 0), 4, 5, 5),
    (Box(0, 0, 16383, 16383), 4, 0, 12),
    (Box(0, 0, 16383, 16383), 3, 0, 13),
    (Box(0, 0, 16383, 16383), 4, 15, 15),
])
def test_level_select(box, footprint_texels, base_level, level):
    assert select_level(box, footprint_texels, base_level) == level


# -----------------------------------------------------------------------------
# Footprint and addressing
# -----------------------------------------------------------------------------

def test_footprint_masks_and_banks():
    footprint = make_footprint(Box(3, 5, 6, 6), 4)
    masks = {(quad.qx, quad.qy): quad.mask for quad in footprint.quads}

    assert footprint.level == 0
    assert sorted(footprint.banks) == [9, 10, 11, 13, 14, 15]
    assert set(footprint.banks.values()) == {0}
    assert masks[(1, 2)] == 0b1000
    assert masks[(2, 2)] == 0b1100
    assert masks[(3, 3)] == 0b0001


def test_footprint_four_tiles():
    footprint = make_footprint(Box(6, 6, 9, 9), 4)

    assert set(footprint.tiles) == {(0, 0), (1, 0), (0, 1), (1, 1)}
    assert footprint.banks == {15: 0x00, 12: 0x01, 3: 0x10, 0: 0x11}
    assert footprint.tag_parities == {0, 1, 2, 3}


def test_footprint_at_level_one():
    footprint = make_footprint(Box(12, 0, 19, 1), 4)

    assert footprint.level == 1
    assert (footprint.x0, footprint.x1, footprint.y0, footprint.y1) == (6, 9, 0, 0)
    assert footprint.tiles == ((0, 0), (1, 0))


def test_footprint_limit_three():
    footprint = make_footprint(Box(5, 5, 7, 7), 3)

    assert footprint.level == 0
    assert len(footprint.quads) == 4


def test_slot_and_tag_word():
    tx, ty = 0x456, 0x123

    assert cache_slot(tx, ty) == 0x36
    assert tag_parity(tx, ty) == 2
    assert tag_index(tx, ty) == 11
    assert tag_word(5, tx, ty) == 0xA928A00
    assert tag_word(5, tx, ty, valid=False) == 0x2928A00


def test_port_formats():
    cluster = Cluster(Box(1, 2, 3, 4), 0x5678, 0x9ABC)

    assert cluster.pack() == 0x9ABC567800100030008001
    assert Cluster.unpack(cluster.pack()) == cluster
    assert Verdict(0x1234, True, True).pack() == 0x31234
    assert Verdict(0x1234, False, True).pack() == 0x21234
    assert TileAddress(5, 0x123, 0x456).pack() == 0x1491C56
    assert make_quad([[0xAAAA, 0xBBBB], [0xCCCC, 0xDDDD]]) == 0xDDDDCCCCBBBBAAAA


# -----------------------------------------------------------------------------
# Fill sequence
# -----------------------------------------------------------------------------

def test_complete_tile_writes_both_tag_copies():
    cache = TileCache()
    address = TileAddress(5, 0x123, 0x456).pack()
    fill_tile(cache, address, flat(0x1111))

    assert cache.tags[0][2][11] == 0xA928A00
    assert cache.tags[1][2][11] == 0xA928A00
    assert cache.tile_in_progress is None


def test_beat_zero_invalidates_and_starts():
    cache = TileCache()
    fill_tile(cache, TILE_A, flat(0x1111))
    fill_tile(cache, TILE_A, flat(0x2222), order=[0])

    assert not cache.resident(0, 0, 0, lane=0)
    assert not cache.resident(0, 0, 0, lane=1)
    assert cache.tile_in_progress == TILE_A
    assert cache.expected_beat == 1


def test_skipped_beat_ends_tile():
    cache = TileCache()
    fill_tile(cache, TILE_A, flat(0x1111), order=[0, 1, 3])

    assert not cache.resident(0, 0, 0)
    assert cache.tile_in_progress is None
    assert cache.banks[12][0] == 0x1111111111111111


def test_other_address_abandons_tile():
    cache = TileCache()
    fill_tile(cache, TILE_A, flat(0x1111), order=[0, 1, 2])
    fill_tile(cache, TILE_B, flat(0x2222), order=[0])

    assert cache.tile_in_progress == TILE_B
    fill_tile(cache, TILE_A, flat(0x1111), order=[3])
    assert not cache.resident(0, 0, 0)
    assert cache.tile_in_progress is None


def test_stray_beat_invalidates_resident_tile():
    cache = TileCache()
    fill_tile(cache, TILE_A, flat(0x1111))
    fill_tile(cache, TILE_A, flat(0x3333), order=[2])

    assert not cache.resident(0, 0, 0)
    assert cache.banks[8][0] == 0x3333333333333333


def test_stray_beat_of_alias_invalidates_slot():
    cache = TileCache()
    fill_tile(cache, TILE_A, flat(0x1111))
    fill_tile(cache, TILE_A_ALIAS, flat(0x1111), order=[3])

    assert not cache.resident(0, 0, 0)
    assert not cache.resident(0, 0, 16)


def test_restart_then_complete():
    cache = TileCache()
    fill_tile(cache, TILE_A, flat(0x1111), order=[0, 1, 0, 1, 2, 3])

    assert cache.resident(0, 0, 0)


def test_sweep_ends_tile():
    occ = Occ()
    fill_tile(occ, TILE_A, flat(0x1111), order=[0])
    occ.write_register(CONTROL, INVALIDATE)
    fill_tile(occ, TILE_A, flat(0x1111), order=[1, 2, 3])

    assert not occ.cache.resident(0, 0, 0)


def test_reset_ends_tile_and_keeps_data():
    occ = Occ()
    fill_tile(occ, TILE_A, flat(0x1111), order=[0])
    occ.reset()
    fill_tile(occ, TILE_A, flat(0x1111), order=[1, 2, 3])

    assert not occ.cache.resident(0, 0, 0)
    assert occ.cache.banks[0][0] == 0x1111111111111111


# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

@pytest.fixture
def loaded():
    """Tile (0, 0) at level 0 holding 0x1000, with 0x7000 at texel (3, 5)."""
    texels = flat(0x1000)
    texels[5][3] = 0x7000
    occ = Occ()
    fill_tile(occ, TILE_A, texels)
    occ.write_register(CONTROL, CULL_ENABLE | COUNT_ENABLE)
    return occ


def verdict(occ, box, depth, cluster_id=7):
    return occ.cluster(Cluster(box, depth, cluster_id))


def test_depth_equal_to_maximum_is_not_culled(loaded):
    assert verdict(loaded, Box(3, 5, 3, 5), 0x7000) == Verdict(7, False, True)


def test_depth_above_maximum_is_culled(loaded):
    assert verdict(loaded, Box(3, 5, 3, 5), 0x7001) == Verdict(7, True, True)


def test_cull_disabled(loaded):
    loaded.write_register(CONTROL, COUNT_ENABLE)
    assert verdict(loaded, Box(3, 5, 3, 5), 0xFFFF) == Verdict(7, False, True)


def test_masked_texel_is_ignored(loaded):
    assert verdict(loaded, Box(2, 4, 2, 4), 0x2000) == Verdict(7, True, True)
    assert verdict(loaded, Box(2, 4, 3, 5), 0x2000) == Verdict(7, False, True)


def test_invalid_box(loaded):
    assert verdict(loaded, Box(3, 5, 2, 5), 0xFFFF) == Verdict(7, False, False)
    assert verdict(loaded, Box(3, 5, 3, 4), 0xFFFF) == Verdict(7, False, False)


def test_partial_residency_misses(loaded):
    assert verdict(loaded, Box(7, 0, 8, 1), 0xFFFF) == Verdict(7, False, False)


def test_base_level_moves_lookup(loaded):
    loaded.write_register(BASE_LEVEL, 1)
    assert verdict(loaded, Box(3, 5, 3, 5), 0xFFFF) == Verdict(7, False, False)


def test_tag_fields_must_match(loaded):
    assert verdict(loaded, Box(128 + 3, 5, 128 + 3, 5), 0xFFFF).hit is False
    assert verdict(loaded, Box(3, 128 + 5, 3, 128 + 5), 0xFFFF).hit is False


# -----------------------------------------------------------------------------
# Counters and registers
# -----------------------------------------------------------------------------

def test_counters(loaded):
    verdict(loaded, Box(3, 5, 3, 5), 0xFFFF)
    verdict(loaded, Box(7, 0, 8, 1), 0xFFFF)
    verdict(loaded, Box(3, 5, 2, 5), 0xFFFF)
    assert (loaded.read_register(MISS_COUNT), loaded.read_register(CULL_COUNT)) == (1, 1)

    loaded.write_register(CONTROL, CULL_ENABLE)
    verdict(loaded, Box(7, 0, 8, 1), 0xFFFF)
    assert loaded.read_register(MISS_COUNT) == 1

    loaded.write_register(CONTROL, CULL_ENABLE | COUNT_ENABLE)
    loaded.write_register(MISS_COUNT, 0xFFFFFFFF)
    verdict(loaded, Box(7, 0, 8, 1), 0xFFFF)
    assert loaded.read_register(MISS_COUNT) == 0


def test_registers():
    occ = Occ(footprint_texels=3)
    fill_tile(occ, TILE_A, flat(0x1111), order=[0])

    assert occ.read_register(ID) == 0x0CC10001
    assert occ.read_register(STATUS) == 0x302
    occ.write_register(CONTROL, 0xFFFFFFFF)
    assert occ.read_register(CONTROL) == 0x3
    assert occ.read_register(STATUS) == 0x300
    occ.write_register(BASE_LEVEL, 0x1F)
    assert occ.read_register(BASE_LEVEL) == 0xF
    assert occ.read_register(0x1C) == 0
    assert occ.read_register(0x01) == 0


# -----------------------------------------------------------------------------
# Generated vectors
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("footprint_texels, name", [(4, "verdicts.txt"), (3, "verdicts_f3.txt")])
def test_vector_file(tmp_path, footprint_texels, name):
    committed = ROOT / "tests" / "cases" / name
    fresh = tmp_path / name
    subprocess.run([sys.executable, str(ROOT / "model" / "make_vectors.py"),
                    "--footprint", str(footprint_texels), "--output", str(fresh)],
                   check=True, capture_output=True)
    assert committed.read_text() == fresh.read_text()

    occ = Occ(footprint_texels)
    clusters = 0
    for line in committed.read_text().splitlines():
        kind, *fields = line.split()
        values = [int(field, 16) for field in fields] if kind != "#" else []
        if kind == "F":
            occ.fill(*values)
        elif kind == "R":
            occ.write_register(*values)
        elif kind == "C":
            assert occ.cluster(Cluster.unpack(values[0])).pack() == values[1], line
            clusters += 1
    assert clusters >= 300
