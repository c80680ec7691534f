# ============================================================================
# test_extra_cases.py : extra test vectors against their generator
# ============================================================================

import filecmp
import os
import random
import tempfile

import gen_extra_cases
from cps_model.coverage import quads
from cps_model.formats import QuadBeat, Tile, beat_planes
from cps_model.fp32 import CANONICAL_NAN, is_special, is_zero
from cps_model.planes import rebase
from cps_model.rates import size

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FILES = (("setup.hex", 32), ("tiles.hex", 72), ("expect.hex", 96), ("counts.hex", 8))


def load(name, file_name, digits):
    with open(os.path.join(CASES_DIRECTORY, name, file_name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_extra_cases.HEADER
    assert all(len(line) == digits for line in lines[1:]), (name, file_name)
    return [int(line, 16) for line in lines[1:]]


def primitives_of(name):
    """(planes, draw rate, tile) of each one-tile primitive, in stream order."""
    setup = load(name, "setup.hex", 32)
    tiles = [Tile.unpack(word) for word in load(name, "tiles.hex", 72)]
    result = []
    rate = 0
    position = 0
    while position < len(setup):
        kind = (setup[position] >> 124) & 0xF
        if kind == 0x9:
            rate = setup[position] & 0xF
        if kind == 0x8:
            planes = tuple(beat_planes(beat) for beat in setup[position:position + 3])
            result.append((planes, rate, tiles[len(result)]))
            position += 3
        else:
            position += 1
    return result


def test_committed_vectors_are_current():
    with tempfile.TemporaryDirectory() as scratch:
        for name, (builder, seed) in gen_extra_cases.CASES.items():
            case = builder(random.Random(seed))
            gen_extra_cases.write_case(os.path.join(scratch, name), case, case.expected())
            for file_name, _ in FILES:
                assert filecmp.cmp(os.path.join(scratch, name, file_name),
                                   os.path.join(CASES_DIRECTORY, name, file_name), shallow=False), \
                    "%s/%s differs from the generator" % (name, file_name)


def test_formats_and_counts():
    for name in gen_extra_cases.CASES:
        setup, tiles, expect, counts = (load(name, file_name, digits) for file_name, digits in FILES)
        assert counts == [len(setup), len(tiles), len(expect)]
        assert len(expect) % 2 == 0
        assert max(counts) <= 4096
        assert sum(Tile.unpack(word).last for word in tiles) <= 256


def test_rebase_cancels_to_its_last_bits():
    magnitudes = []
    for planes, _, tile in primitives_of("cancel_rebase"):
        a, b, c = planes[0]
        origin_x, origin_y = 8 * tile.tile_x, 8 * tile.tile_y
        total = gen_extra_cases.aligned_sum(a, origin_x, b, origin_y, c, *gen_extra_cases.REBASE)
        rebased = rebase(planes[0], tile.tile_x, tile.tile_y)[2]
        magnitudes.append(abs(total))
        assert 1 <= abs(total) <= 7
        assert not is_zero(rebased) and not is_special(rebased)
    assert sorted(set(magnitudes)) == list(range(1, 8))


def test_rebase_result_reaches_the_beats():
    # i on the diagonal is 1/4 when c' comes through, NaN when it is lost
    beats = [QuadBeat.unpack(word) for word in load("cancel_rebase", "expect.hex", 96)]
    assert sum(beat.i_a == 0x3E800000 for beat in beats) >= 21
    assert not any(beat.i_a == CANONICAL_NAN or beat.i_b == CANONICAL_NAN for beat in beats)


def test_lane_cancels_at_pixel_three():
    beats = iter(QuadBeat.unpack(word) for word in load("cancel_lane", "expect.hex", 96))
    units = 0
    for planes, rate, tile in primitives_of("cancel_lane"):
        width, height = size(rate)
        rebased = [rebase(plane, tile.tile_x, tile.tile_y) for plane in planes]
        for quad in quads(tile.coverage, width, height):
            next(beats)
            second = next(beats)
            pixel = quad.pixels[3]
            if pixel.ox != pixel.oy:
                continue
            a, b, c = rebased[2]
            total = gen_extra_cases.aligned_sum(a, pixel.ox, b, pixel.oy, c, *gen_extra_cases.EVALUATION)
            assert 1 <= abs(total) <= 7
            assert not is_zero(second.j_b) and not is_special(second.j_b)
            units += abs(total) == 1
    assert units >= 12


def test_queue_tiles_leave_distinct_quads():
    beats = [QuadBeat.unpack(word) for word in load("queue_bypass", "expect.hex", 96)]
    origins = [(beat.quad_x, beat.quad_y) for beat in beats if beat.beat == 0]
    assert len(origins) == len(set(origins))
    tiles = [Tile.unpack(word) for word in load("queue_bypass", "tiles.hex", 72)]
    empty = sum(not tile.coverage and not tile.last for tile in tiles)
    assert 0.3 * len(tiles) < empty < 0.7 * len(tiles)
