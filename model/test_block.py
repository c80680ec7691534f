# ============================================================================
# test_block.py : directed checks of the block model
# ============================================================================

from cps_model.block import Block, StreamError, run_case
from cps_model.coverage import fold, quads
from cps_model.formats import (QuadBeat, Tile, draw_state_beat, packet_start, plane_packet,
                               rate_map_beat)
from cps_model.fp32 import CANONICAL_NAN, from_float, to_float
from cps_model.rates import clamp, combine, combined_rate, rate_map_index, size

FULL = (1 << 256) - 1
CONSTANT_W = (from_float(0.0), from_float(0.0), from_float(1.0))
PLANES = (CONSTANT_W,
          (from_float(0.01), from_float(-0.01), from_float(0.5)),
          (from_float(0.02), from_float(0.0), from_float(0.1)))
OTHER_PLANES = (CONSTANT_W,
                (from_float(0.0), from_float(0.0), from_float(0.25)),
                (from_float(0.0), from_float(0.0), from_float(0.75)))


def pixel_mask(px, py):
    return 0xF << (4 * (8 * py + px))


def tile(slot, last=1, coverage=FULL, tile_x=0, tile_y=0):
    return Tile(coverage=coverage, tile_x=tile_x, tile_y=tile_y, slot=slot, last=last).pack()


def rate_map_fill(code, half=0, addresses=(0,)):
    word = 0
    for k in range(8):
        word |= code << (4 * k)
    return [rate_map_beat(half, address, word) for address in addresses]


def raises_stream_error(setup, tiles, **options):
    try:
        run_case(setup, tiles, **options)
    except StreamError:
        return True
    return False


def close(bits, expected, tolerance):
    return abs(to_float(bits) - expected) <= tolerance * max(1.0, abs(expected))


def run(setup, tiles):
    return [QuadBeat.unpack(word) for word in run_case(setup, tiles)]


# ----------------------------------------------------------------------------
# Rates
# ----------------------------------------------------------------------------

def test_clamp_table():
    table = {0x0: 0x0, 0x1: 0x1, 0x2: 0x1, 0x4: 0x4, 0x5: 0x5, 0x6: 0x6,
             0x8: 0x4, 0x9: 0x9, 0xA: 0xA}
    for code, expected in table.items():
        assert clamp(code) == expected
    assert clamp(0x3) == 0x1
    assert clamp(0xC) == 0x4
    assert clamp(0xF) == 0xA


def test_combiners():
    assert combine(0, 0x9, 0x2) == 0x9
    assert combine(1, 0x9, 0x2) == 0x2
    assert combine(2, 0x9, 0x6) == 0x5
    assert combine(3, 0x9, 0x6) == 0xA
    assert combine(4, 0x5, 0x6) == 0xA
    assert combine(4, 0x4, 0x1) == 0x5
    for reserved in (5, 6, 7):
        assert combine(reserved, 0x6, 0x9) == 0x6
    # a field of 3 reads as 2 before the operation
    assert combine(0, 0xF, 0x0) == 0xA
    assert combine(2, 0x7, 0xD) == 0x5
    assert combined_rate(0x0, 0x8, 0x0, 1, 0) == 0x4
    assert combined_rate(0x2, 0x0, 0x5, 0, 3) == 0x6
    assert combined_rate(0x2, 0x0, 0x0, 0, 3) == 0x1
    assert size(0x9) == (4, 2)


def test_rate_map_index():
    assert rate_map_index(0, 0) == 0
    assert rate_map_index(479, 269) == 4079
    assert rate_map_index(8, 4) == 61
    assert rate_map_index(7, 3) == 0
    assert rate_map_index(511, 511) == (127 * 60 + 63) % 4096
    assert rate_map_index(0, 280) == 4200 - 4096


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def test_fold_and_centre():
    pixel = fold(FULL, 4, 4, 0, 0)
    assert pixel.coverage == (1 << 64) - 1 and pixel.helper == 0
    assert (pixel.ox, pixel.oy) == (32, 32)

    # sample 1 of fine pixel (3, 0) only
    pixel = fold(1 << (4 * 3 + 1), 4, 4, 0, 0)
    assert pixel.coverage == 1 << (4 * 3 + 1)
    assert (pixel.ox, pixel.oy) == (62, 6)

    # coarse pixel 1 of a 2x1 rate holds fine pixels 2 and 3 of row 0
    pixel = fold(pixel_mask(3, 0), 2, 1, 1, 0)
    assert pixel.coverage == 0xF0
    assert (pixel.ox, pixel.oy) == (50, 8)

    helper = fold(pixel_mask(3, 0), 2, 1, 0, 0)
    assert helper.helper == 1 and helper.coverage == 0
    assert (helper.ox, helper.oy) == (16, 8)


def test_quad_list():
    assert len(quads(FULL, 1, 1)) == 16
    assert len(quads(FULL, 4, 4)) == 1
    assert len(quads(FULL, 2, 4)) == 2
    assert quads(0, 1, 1) == []
    found = quads(pixel_mask(7, 7) | pixel_mask(0, 0), 1, 1)
    assert [(quad.qx, quad.qy) for quad in found] == [(0, 0), (3, 3)]
    assert [pixel.helper for pixel in found[1].pixels] == [1, 1, 1, 0]


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def test_quad_beats_and_flags():
    setup = rate_map_fill(0xA) + [draw_state_beat(0, 1, 2, 0)] + plane_packet(3, 0x5, PLANES)
    beats = run(setup, [tile(3, last=0), tile(3, last=1, coverage=pixel_mask(2, 3))])
    # min(2x2, 4x4) = 2x2: four quads, then one quad
    assert len(beats) == 10
    assert all(beat.rate == 0x5 and beat.slot == 3 for beat in beats)
    assert [beat.beat for beat in beats] == [0, 1] * 5
    assert [beat.last_quad for beat in beats] == [0] * 6 + [1] * 4
    assert [beat.last_prim for beat in beats] == [0] * 8 + [1] * 2
    assert [(beat.quad_x, beat.quad_y) for beat in beats[::2]] == [(0, 0), (4, 0), (0, 4), (4, 4), (0, 0)]
    # pixel (2, 3) is coarse pixel (1, 1), pixel 3 of quad (0, 0)
    assert beats[9].helper_a == 1 and beats[9].helper_b == 0
    assert beats[8].helper_a == 1 and beats[8].helper_b == 1
    assert beats[9].coverage_b == 0xF << 16 and beats[9].coverage_a == 0
    # constant w: i = 0.5 + 0.01 x - 0.01 y, derivatives at the coarse spacing
    assert close(beats[0].i_a, 0.5, 1e-6)
    assert close(beats[0].di, 0.02, 1e-6)
    assert close(beats[1].di, -0.02, 1e-6)
    assert close(beats[0].dj, 0.04, 1e-6)
    assert beats[1].dj == 0


def test_end_only_pair():
    setup = rate_map_fill(0x0) + [draw_state_beat(0x9, 0, 0, 0)] + plane_packet(7, 0, PLANES)
    beats = run(setup, [tile(7, last=0, coverage=0, tile_x=9, tile_y=2),
                        tile(7, last=1, coverage=0, tile_x=10, tile_y=3)])
    assert beats == [QuadBeat(quad_x=80, quad_y=24, slot=7, rate=0x9, beat=b,
                              last_quad=1, last_prim=1, no_pixels=1) for b in (0, 1)]


def test_specials():
    zero_w = ((0, 0, 0), PLANES[1], PLANES[2])
    setup = rate_map_fill(0xA) + plane_packet(1, 0, zero_w)
    beats = run(setup, [tile(1, coverage=pixel_mask(0, 0))])
    assert beats[0].i_a == CANONICAL_NAN and beats[0].di == CANONICAL_NAN


# ----------------------------------------------------------------------------
# Decoder and ordering
# ----------------------------------------------------------------------------

def test_malformed_packets():
    planes = plane_packet(5, 0, PLANES)
    other = plane_packet(5, 0, OTHER_PLANES)
    setup = ([other[1], other[2]]                        # before the first start of packet
             + rate_map_fill(0x0)
             + [draw_state_beat(0, 0, 0, 0), draw_state_beat(0xA, 0, 0, 0) & ~(1 << 127)]
             + other[:2]                                 # cut plane packet
             + planes + [other[2]]                       # fourth beat
             + [packet_start(5, 0x3)] + other[1:]        # reserved kind
             + [rate_map_beat(0, 0, 0) & ~(1 << 127)])
    reference = rate_map_fill(0x0) + planes
    tiles = [tile(5)]
    assert run_case(setup, tiles) == run_case(reference, tiles)
    assert len(run_case(setup, tiles)) == 32


def test_cut_packet_never_writes():
    setup = rate_map_fill(0x0) + plane_packet(5, 0, PLANES)[:2]
    assert raises_stream_error(setup, [tile(5)])


def test_slot_reuse_and_half_swap():
    setup = (rate_map_fill(0xA, half=0) + rate_map_fill(0x0, half=1)
             + [draw_state_beat(0, 1, 1, 0)] + plane_packet(2, 0, PLANES)
             + [draw_state_beat(0, 1, 1, 1)] + plane_packet(2, 0, OTHER_PLANES)
             + rate_map_fill(0x5, half=0)
             + [draw_state_beat(0, 1, 1, 0)] + plane_packet(2, 0, PLANES))
    tiles = [tile(2), tile(2), tile(2)]
    for seed in (None, 1, 2, 3):
        block = Block()
        beats = block.run(setup, tiles, seed=seed)
        # 4x4 from half 0, 1x1 from half 1, then 2x2 after the rate-map write
        assert [beat.rate for beat in beats[::2]] == [0xA] + [0x0] * 16 + [0x5] * 4


def test_tiles_before_planes_and_deadlock():
    setup = rate_map_fill(0x0) + plane_packet(1, 0, PLANES) + plane_packet(1, 0, PLANES)
    assert run_case(setup, [tile(1), tile(1)], tiles_first=True) == run_case(setup, [tile(1), tile(1)])
    # the second plane write waits for a last tile that never comes
    assert raises_stream_error(setup, [tile(1, last=0)])
    # a tile of slot 4 needs planes that sit behind the waiting plane packet
    blocked = setup + plane_packet(4, 0, PLANES)
    assert raises_stream_error(blocked, [tile(4), tile(1), tile(1)])


def test_rate_map_write_waits_for_its_half():
    setup = ([draw_state_beat(0, 1, 1, 0)] + rate_map_fill(0xA) + plane_packet(1, 0, PLANES)
             + rate_map_fill(0x0) + plane_packet(2, 0, PLANES))
    for seed in range(6):
        beats = [QuadBeat.unpack(word) for word in run_case(setup, [tile(1), tile(2)], seed=seed)]
        assert beats[0].rate == 0xA and all(beat.rate == 0x0 for beat in beats[2:])


def test_unwritten_rate_map():
    assert raises_stream_error(plane_packet(1, 0, PLANES), [tile(1)])


if __name__ == "__main__":
    import sys
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
