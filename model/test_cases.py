# ============================================================================
# test_cases.py : committed test vectors against the generator
# ============================================================================

import filecmp
import os
import random
import tempfile

import gen_cases
from cps_model.formats import QuadBeat

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FILES = (("setup.hex", 32), ("tiles.hex", 72), ("expect.hex", 96), ("counts.hex", 8))


def load(name, file_name, digits):
    with open(os.path.join(CASES_DIRECTORY, name, file_name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER
    assert all(len(line) == digits for line in lines[1:]), (name, file_name)
    return [int(line, 16) for line in lines[1:]]


def beats_of(name):
    return [QuadBeat.unpack(word) for word in load(name, "expect.hex", 96)]


def test_committed_vectors_are_current():
    with tempfile.TemporaryDirectory() as scratch:
        for name, (builder, seed) in gen_cases.CASES.items():
            case = builder(random.Random(seed))
            gen_cases.write_case(os.path.join(scratch, name), case, case.expected())
            for file_name, _ in FILES:
                assert filecmp.cmp(os.path.join(scratch, name, file_name),
                                   os.path.join(CASES_DIRECTORY, name, file_name), shallow=False), \
                    "%s/%s differs from the generator" % (name, file_name)


def test_formats_and_counts():
    for name in gen_cases.CASES:
        setup, tiles, expect, counts = (load(name, file_name, digits) for file_name, digits in FILES)
        assert counts == [len(setup), len(tiles), len(expect)]
        assert len(expect) % 2 == 0
        assert len(expect) <= 12000


def test_small_gives_one_quad_per_primitive():
    beats = beats_of("small")
    assert len(beats) >= 400
    assert all(beat.last_quad and beat.last_prim and not beat.no_pixels for beat in beats)


def test_workload_keeps_the_link_busy():
    setup, tiles = load("workload", "setup.hex", 32), load("workload", "tiles.hex", 72)
    beats = beats_of("workload")
    assert {beat.rate for beat in beats} == {0x0, 0x1, 0x4, 0x5, 0x6, 0x9, 0xA}
    assert 4000 <= len(beats) <= 6000
    assert len(setup) < 0.1 * len(beats) and len(tiles) < 0.1 * len(beats)
    assert sum(beat.no_pixels for beat in beats) == 0


def test_corners_reach_the_screen_corners():
    beats = beats_of("corners")
    origins = {(beat.quad_x, beat.quad_y) for beat in beats}
    assert {(0, 0), (3832, 0), (0, 2152), (3832, 2152), (4088, 4088)} <= origins
    assert any(beat.i_a == 0x7FC00000 for beat in beats)


if __name__ == "__main__":
    import sys
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except (AssertionError, OSError) as error:
            failed += 1
            print("FAIL %s %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
