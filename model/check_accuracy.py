#!/usr/bin/env python3
# ============================================================================
# check_accuracy.py : model i, j and derivatives against double precision
# ============================================================================

import random
import sys

from cps_model.block import Block
from cps_model.coverage import SAMPLE_X, SAMPLE_Y
from cps_model.formats import Tile, draw_state_beat, plane_packet, rate_map_beat
from cps_model.fp32 import from_float, to_float
from cps_model.rates import SUPPORTED, join, rate_map_address, rate_map_index, size
from cps_model.scene import random_triangle, tile_coverage

TRIANGLES_PER_RATE = 8
VALUE_TOLERANCE = 2.0 ** -16
DERIVATIVE_TOLERANCE = 2.0 ** -14


# ----------------------------------------------------------------------------
# Double-precision reference
# ----------------------------------------------------------------------------

def centre(beat, pixel, coverage, helper):
    """Centre of a coarse pixel in screen pixels, rebuilt from the beat alone."""
    width, height = size(beat.rate)
    left = beat.quad_x + (pixel & 1) * width
    top = beat.quad_y + (pixel >> 1) * height
    x = left + width / 2.0
    y = top + height / 2.0
    if helper:
        return x, y

    xs, ys = [], []
    for fy in range(height):
        for fx in range(width):
            for sample in range(4):
                if coverage >> (4 * (4 * fy + fx) + sample) & 1:
                    xs.append(left + fx + SAMPLE_X[sample] / 16.0)
                    ys.append(top + fy + SAMPLE_Y[sample] / 16.0)
    return min(max(x, min(xs)), max(xs)), min(max(y, min(ys)), max(ys))


def reference(planes, tile_x, tile_y, x, y):
    """w, i and j by the same formulas in double precision."""
    origin_x, origin_y = 8.0 * tile_x, 8.0 * tile_y
    values = []
    for a, b, c in planes:
        a, b, c = to_float(a), to_float(b), to_float(c)
        rebased = c + a * origin_x + b * origin_y
        values.append(a * (x - origin_x) + b * (y - origin_y) + rebased)
    w = 1.0 / values[0]
    return w, values[1] * w, values[2] * w


def derivative_reference(planes, w0, value0, plane_index, axis, spacing):
    gradient_w = to_float(planes[0][axis])
    gradient = to_float(planes[plane_index][axis])
    exact = w0 * (gradient * spacing - value0 * gradient_w * spacing)
    bound = DERIVATIVE_TOLERANCE * (abs(w0 * spacing * gradient) + abs(w0 * value0 * spacing * gradient_w))
    return exact, bound


def value_error(model_bits, exact):
    return abs(to_float(model_bits) - exact) / (VALUE_TOLERANCE * max(1.0, abs(exact)))


# ----------------------------------------------------------------------------
# Quad check
# ----------------------------------------------------------------------------

def check_quad(beat0, beat1, planes, tile_x, tile_y):
    """Worst error over tolerance for the values and for the derivatives."""
    pixels = [(beat0.i_a, beat0.j_a, beat0.coverage_a, beat0.helper_a),
              (beat0.i_b, beat0.j_b, beat0.coverage_b, beat0.helper_b),
              (beat1.i_a, beat1.j_a, beat1.coverage_a, beat1.helper_a),
              (beat1.i_b, beat1.j_b, beat1.coverage_b, beat1.helper_b)]
    worst_value = 0.0
    for number, (i_bits, j_bits, coverage, helper) in enumerate(pixels):
        x, y = centre(beat0, number, coverage, helper)
        _, i, j = reference(planes, tile_x, tile_y, x, y)
        worst_value = max(worst_value, value_error(i_bits, i), value_error(j_bits, j))
        if number == 0:
            w0, i0, j0 = reference(planes, tile_x, tile_y, x, y)

    width, height = size(beat0.rate)
    worst_derivative = 0.0
    for model_bits, plane_index, value0, axis, spacing in (
            (beat0.di, 1, i0, 0, width), (beat0.dj, 2, j0, 0, width),
            (beat1.di, 1, i0, 1, height), (beat1.dj, 2, j0, 1, height)):
        exact, bound = derivative_reference(planes, w0, value0, plane_index, axis, spacing)
        error = abs(to_float(model_bits) - exact)
        worst_derivative = max(worst_derivative, error / bound if bound else (0.0 if error == 0 else 2.0))
    return worst_value, worst_derivative


def is_edge_quad(beat0, beat1):
    width, height = size(beat0.rate)
    full = sum(0xF << (4 * (4 * fy + fx)) for fy in range(height) for fx in range(width))
    coverages = (beat0.coverage_a, beat0.coverage_b, beat1.coverage_a, beat1.coverage_b)
    return any(coverage != full for coverage in coverages)


# ----------------------------------------------------------------------------
# Sweep over the seven rates
# ----------------------------------------------------------------------------

def sweep(rng):
    failures = 0
    for width_log, height_log in SUPPORTED:
        rate = join(width_log, height_log)
        setup = [draw_state_beat(rate, 0, 0, 0)]
        tiles = []
        primitives = {}
        written = set()
        for slot in range(TRIANGLES_PER_RATE):
            triangle = random_triangle(rng, 24.0, 120.0)
            planes = triangle.planes()
            primitives[slot] = planes
            covered = triangle.tiles()
            for tile_x, tile_y, _ in covered:
                address, _ = rate_map_address(rate_map_index(tile_x, tile_y))
                if address not in written:
                    written.add(address)
                    setup.insert(0, rate_map_beat(0, address, 0))
            setup += plane_packet(slot, 0, planes)
            for number, (tile_x, tile_y, coverage) in enumerate(covered):
                tiles.append(Tile(coverage, tile_x, tile_y, slot, int(number == len(covered) - 1)).pack())

        beats = Block().run(setup, tiles)
        worst_value = worst_derivative = 0.0
        quads = edge_quads = 0
        for beat0, beat1 in zip(beats[0::2], beats[1::2]):
            if beat0.no_pixels:
                continue
            tile_x, tile_y = beat0.quad_x // 8, beat0.quad_y // 8
            value, derivative = check_quad(beat0, beat1, primitives[beat0.slot], tile_x, tile_y)
            worst_value = max(worst_value, value)
            worst_derivative = max(worst_derivative, derivative)
            quads += 1
            edge_quads += is_edge_quad(beat0, beat1)

        passed = worst_value <= 1.0 and worst_derivative <= 1.0 and edge_quads >= 20
        failures += not passed
        print("rate %dx%d  quads %5d  edge quads %4d  worst i,j %.4f  worst derivative %.4f  of tolerance  %s"
              % (1 << width_log, 1 << height_log, quads, edge_quads, worst_value, worst_derivative,
                 "pass" if passed else "FAIL"))
    return failures


# ----------------------------------------------------------------------------
# Edge quad with a skewed gradient
# ----------------------------------------------------------------------------

def skewed_edge():
    # 4x4 quad at the origin, covered where x - y >= 3, with di/dx = 0.01 and di/dy = -0.01
    planes = ((from_float(0.0), from_float(0.0), from_float(1.0)),
              (from_float(0.01), from_float(-0.01), from_float(0.5)),
              (from_float(0.0), from_float(0.02), from_float(0.1)))
    coverage = tile_coverage(lambda x, y: x - y >= 3.0, 0, 0)
    setup = [rate_map_beat(0, 0, 0), draw_state_beat(0xA, 0, 0, 0)] + plane_packet(0, 0, planes)
    beat0, beat1 = Block().run(setup, [Tile(coverage, 0, 0, 0, 1).pack()])

    w0, i0, _ = reference(planes, 0, 0, *centre(beat0, 0, beat0.coverage_a, beat0.helper_a))
    exact, bound = derivative_reference(planes, w0, i0, 1, 0, 4)
    analytic = to_float(beat0.di)
    analytic_passes = abs(analytic - exact) <= bound

    # difference of i between the clamped centres of pixels 0 and 1, scaled to the coarse spacing
    x0, _ = centre(beat0, 0, beat0.coverage_a, beat0.helper_a)
    x1, _ = centre(beat0, 1, beat0.coverage_b, beat0.helper_b)
    between_centres = (to_float(beat0.i_b) - to_float(beat0.i_a)) / (x1 - x0) * 4
    between_centres_passes = abs(between_centres - exact) <= bound

    _, derivative = check_quad(beat0, beat1, planes, 0, 0)
    print("skewed edge: di/dx exact %.6f  analytic %.6f (%s)  between clamped centres %.6f (%s)"
          % (exact, analytic, "pass" if analytic_passes else "FAIL", between_centres,
             "fails as expected" if not between_centres_passes else "PASSES, check is blind"))
    return int(not analytic_passes) + int(between_centres_passes) + int(derivative > 1.0)


def main():
    failures = sweep(random.Random(4801)) + skewed_edge()
    print("check_accuracy: %s" % ("PASS" if failures == 0 else "FAIL, %d failing checks" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
