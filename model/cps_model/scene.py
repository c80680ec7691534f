# ============================================================================
# scene.py : triangles, their planes and tile coverage
# ============================================================================

from dataclasses import dataclass

from .coverage import SAMPLE_X, SAMPLE_Y
from .fp32 import from_float

SCREEN_TILES_X = 480
SCREEN_TILES_Y = 270


def solve_plane(points, values):
    """(a, b, c) with a x + b y + c through three points."""
    (x0, y0), (x1, y1), (x2, y2) = points
    v0, v1, v2 = values
    determinant = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    a = ((v1 - v0) * (y2 - y0) - (v2 - v0) * (y1 - y0)) / determinant
    b = ((x1 - x0) * (v2 - v0) - (x2 - x0) * (v1 - v0)) / determinant
    return a, b, v0 - a * x0 - b * y0


def encode_plane(plane):
    return tuple(from_float(value) for value in plane)


def perspective_planes(points, depths):
    """FP32 planes of 1/w, i/w and j/w, with i = 1 at vertex 1 and j = 1 at vertex 2."""
    inverse = [1.0 / depth for depth in depths]
    return (encode_plane(solve_plane(points, inverse)),
            encode_plane(solve_plane(points, [0.0, inverse[1], 0.0])),
            encode_plane(solve_plane(points, [0.0, 0.0, inverse[2]])))


def tile_coverage(inside, tile_x, tile_y):
    coverage = 0
    for py in range(8):
        for px in range(8):
            for sample in range(4):
                x = 8 * tile_x + px + SAMPLE_X[sample] / 16.0
                y = 8 * tile_y + py + SAMPLE_Y[sample] / 16.0
                if inside(x, y):
                    coverage |= 1 << (4 * (8 * py + px) + sample)
    return coverage


@dataclass
class Triangle:
    points: tuple
    depths: tuple

    def planes(self):
        return perspective_planes(self.points, self.depths)

    def inside(self, x, y):
        (x0, y0), (x1, y1), (x2, y2) = self.points
        area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
        orientation = 1.0 if area > 0 else -1.0
        for (ax, ay), (bx, by) in (((x0, y0), (x1, y1)), ((x1, y1), (x2, y2)), ((x2, y2), (x0, y0))):
            if orientation * ((bx - ax) * (y - ay) - (by - ay) * (x - ax)) < 0:
                return False
        return True

    def tiles(self):
        """(tile_x, tile_y, coverage) of every touched tile in raster order."""
        xs = [point[0] for point in self.points]
        ys = [point[1] for point in self.points]
        result = []
        for tile_y in range(max(0, int(min(ys)) // 8), min(SCREEN_TILES_Y, int(max(ys)) // 8 + 1)):
            for tile_x in range(max(0, int(min(xs)) // 8), min(SCREEN_TILES_X, int(max(xs)) // 8 + 1)):
                coverage = tile_coverage(self.inside, tile_x, tile_y)
                if coverage:
                    result.append((tile_x, tile_y, coverage))
        return result


def random_triangle(rng, size_low, size_high, depth_low=0.5, depth_high=4.0, area=None):
    """A triangle of moderate shape somewhere on the screen (or in area, in pixels)."""
    left, top, right, bottom = area or (0, 0, 8 * SCREEN_TILES_X, 8 * SCREEN_TILES_Y)
    while True:
        size = rng.uniform(size_low, size_high)
        x = rng.uniform(left, right - size)
        y = rng.uniform(top, bottom - size)
        points = tuple((x + rng.uniform(0, size), y + rng.uniform(0, size)) for _ in range(3))
        (x0, y0), (x1, y1), (x2, y2) = points
        doubled_area = abs((x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0))
        if doubled_area > 0.3 * size * size:
            depths = tuple(rng.uniform(depth_low, depth_high) for _ in range(3))
            return Triangle(points=points, depths=depths)
