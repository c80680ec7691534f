# ============================================================================
# planes.py : rebase, plane evaluation and analytic derivatives
# ============================================================================

from .fp32 import fmul, negate, recip, sum3


def rebase(plane, tile_x, tile_y):
    a, b, c = plane
    return a, b, sum3(a, 8 * tile_x, b, 8 * tile_y, c, 12, 0)


def evaluate(rebased, ox, oy):
    """w, i and j of one coarse pixel from the three rebased planes."""
    inverse_w, i_over_w, j_over_w = (sum3(a, ox, b, oy, c, 7, 4) for a, b, c in rebased)
    w = recip(inverse_w)
    return w, fmul(i_over_w, w), fmul(j_over_w, w)


def derivative(w0, value0, gradient_inverse_w, gradient, spacing):
    t = fmul(value0, gradient_inverse_w)
    return fmul(w0, sum3(gradient, spacing, negate(t), spacing, 0, 3, 0))


def quad_derivatives(planes, w0, i0, j0, width, height):
    """(di/dx, dj/dx) for beat 0 and (di/dy, dj/dy) for beat 1."""
    (a_w, b_w, _), (a_i, b_i, _), (a_j, b_j, _) = planes
    x_pair = (derivative(w0, i0, a_w, a_i, width), derivative(w0, j0, a_w, a_j, width))
    y_pair = (derivative(w0, i0, b_w, b_i, height), derivative(w0, j0, b_w, b_j, height))
    return x_pair, y_pair
