# ============================================================================
# rates.py : rate codes, combiners, clamp and rate-map index
# ============================================================================

PASSTHROUGH = 0
OVERRIDE = 1
MINIMUM = 2
MAXIMUM = 3
SUM = 4

# the seven supported rates as (log2 width, log2 height)
SUPPORTED = ((0, 0), (0, 1), (1, 0), (1, 1), (1, 2), (2, 1), (2, 2))


def split(code):
    width_log = min((code >> 2) & 3, 2)
    height_log = min(code & 3, 2)
    return width_log, height_log


def join(width_log, height_log):
    return (width_log << 2) | height_log


def combine_axis(operation, first, second):
    if operation == OVERRIDE:
        return second
    if operation == MINIMUM:
        return min(first, second)
    if operation == MAXIMUM:
        return max(first, second)
    if operation == SUM:
        return min(first + second, 2)
    return first


def combine(operation, first_code, second_code):
    first_x, first_y = split(first_code)
    second_x, second_y = split(second_code)
    return join(combine_axis(operation, first_x, second_x),
                combine_axis(operation, first_y, second_y))


def clamp(code):
    width_log, height_log = split(code)
    if width_log == 0 and height_log == 2:
        height_log = 1
    if width_log == 2 and height_log == 0:
        width_log = 1
    return join(width_log, height_log)


def combined_rate(draw_rate, primitive_rate, screen_rate, combiner1, combiner2):
    return clamp(combine(combiner2, combine(combiner1, draw_rate, primitive_rate), screen_rate))


def size(code):
    """Coarse pixel width and height in fine pixels."""
    width_log, height_log = split(code)
    return 1 << width_log, 1 << height_log


# ----------------------------------------------------------------------------
# Rate-map index
# ----------------------------------------------------------------------------

def rate_map_index(tile_x, tile_y):
    region_x = tile_x >> 1
    region_y = tile_y >> 1
    return ((region_y >> 1) * 60 + (region_x >> 2)) % 4096


def rate_map_address(index):
    return index >> 3, index & 7


def code_in_word(word, position):
    return (word >> (4 * position)) & 0xF
