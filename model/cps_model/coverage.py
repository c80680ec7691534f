# ============================================================================
# coverage.py : coverage fold, quad list and centre clamp
# ============================================================================

from dataclasses import dataclass

SAMPLE_X = (6, 14, 2, 10)
SAMPLE_Y = (2, 6, 10, 14)


@dataclass
class CoarsePixel:
    coverage: int
    helper: int
    ox: int
    oy: int


@dataclass
class Quad:
    qx: int
    qy: int
    pixels: list


def sample_bit(coverage, px, py, sample):
    return (coverage >> (4 * (8 * py + px) + sample)) & 1


def fold(coverage, width, height, cx, cy):
    """Coverage of one coarse pixel and its clamped centre."""
    folded = 0
    x_min = y_min = 127
    x_max = y_max = 0
    for fy in range(height):
        for fx in range(width):
            px = width * cx + fx
            py = height * cy + fy
            for sample in range(4):
                if not sample_bit(coverage, px, py, sample):
                    continue
                folded |= 1 << (4 * (4 * fy + fx) + sample)
                x = 16 * px + SAMPLE_X[sample]
                y = 16 * py + SAMPLE_Y[sample]
                x_min, x_max = min(x_min, x), max(x_max, x)
                y_min, y_max = min(y_min, y), max(y_max, y)

    ox = 16 * width * cx + 8 * width
    oy = 16 * height * cy + 8 * height
    if folded:
        ox = min(max(ox, x_min), x_max)
        oy = min(max(oy, y_min), y_max)
        return CoarsePixel(coverage=folded, helper=0, ox=ox, oy=oy)
    return CoarsePixel(coverage=0, helper=1, ox=ox, oy=oy)


def quads(coverage, width, height):
    """Non-empty quads of a tile in raster order."""
    result = []
    for qy in range(4 // height):
        for qx in range(4 // width):
            pixels = [fold(coverage, width, height, 2 * qx + dx, 2 * qy + dy)
                      for dy in (0, 1) for dx in (0, 1)]
            if any(pixel.coverage for pixel in pixels):
                result.append(Quad(qx=qx, qy=qy, pixels=pixels))
    return result
