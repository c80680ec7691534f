# ============================================================================
# formats.py : setup beat, tile word and quad beat layouts
# ============================================================================

from dataclasses import dataclass, fields as dataclass_fields

KIND_PLANES = 0
KIND_DRAW_STATE = 1
KIND_RATE_MAP = 2

START_OF_PACKET = 1 << 127


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# ----------------------------------------------------------------------------
# Setup beats
# ----------------------------------------------------------------------------

def plane_bits(plane):
    a, b, c = plane
    return a | (b << 32) | (c << 64)


def plane_packet(slot, rate, planes):
    inverse_w, i_over_w, j_over_w = planes
    first = START_OF_PACKET | (KIND_PLANES << 124) | (slot << 112) | (rate << 108)
    return [first | plane_bits(inverse_w), plane_bits(i_over_w), plane_bits(j_over_w)]


def draw_state_beat(rate, combiner1, combiner2, half):
    return (START_OF_PACKET | (KIND_DRAW_STATE << 124)
            | rate | (combiner1 << 4) | (combiner2 << 7) | (half << 10))


def rate_map_beat(half, address, word):
    return START_OF_PACKET | (KIND_RATE_MAP << 124) | word | (address << 32) | (half << 41)


def packet_start(kind, payload=0):
    return START_OF_PACKET | (kind << 124) | (payload & ((1 << 124) - 1))


def beat_planes(beat):
    return (bits(beat, 31, 0), bits(beat, 63, 32), bits(beat, 95, 64))


# ----------------------------------------------------------------------------
# Tile word
# ----------------------------------------------------------------------------

@dataclass
class Tile:
    coverage: int
    tile_x: int
    tile_y: int
    slot: int
    last: int

    def pack(self):
        return (self.coverage | (self.tile_x << 256) | (self.tile_y << 265)
                | (self.slot << 274) | (self.last << 282))

    @classmethod
    def unpack(cls, word):
        return cls(coverage=bits(word, 255, 0), tile_x=bits(word, 264, 256),
                   tile_y=bits(word, 273, 265), slot=bits(word, 281, 274),
                   last=bits(word, 282, 282))


# ----------------------------------------------------------------------------
# Quad beat
# ----------------------------------------------------------------------------

# field name, low bit, width
QUAD_BEAT_LAYOUT = (
    ("i_a", 0, 32),
    ("j_a", 32, 32),
    ("coverage_a", 64, 64),
    ("i_b", 128, 32),
    ("j_b", 160, 32),
    ("coverage_b", 192, 64),
    ("di", 256, 32),
    ("dj", 288, 32),
    ("quad_x", 320, 12),
    ("quad_y", 332, 12),
    ("slot", 344, 8),
    ("rate", 352, 4),
    ("beat", 356, 1),
    ("helper_a", 357, 1),
    ("helper_b", 358, 1),
    ("last_quad", 359, 1),
    ("last_prim", 360, 1),
    ("no_pixels", 361, 1),
)


@dataclass
class QuadBeat:
    i_a: int = 0
    j_a: int = 0
    coverage_a: int = 0
    i_b: int = 0
    j_b: int = 0
    coverage_b: int = 0
    di: int = 0
    dj: int = 0
    quad_x: int = 0
    quad_y: int = 0
    slot: int = 0
    rate: int = 0
    beat: int = 0
    helper_a: int = 0
    helper_b: int = 0
    last_quad: int = 0
    last_prim: int = 0
    no_pixels: int = 0

    def pack(self):
        word = 0
        for name, low, width in QUAD_BEAT_LAYOUT:
            value = getattr(self, name)
            assert 0 <= value < (1 << width), (name, value)
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        return cls(**{name: bits(word, low + width - 1, low)
                      for name, low, width in QUAD_BEAT_LAYOUT})


assert [f.name for f in dataclass_fields(QuadBeat)] == [entry[0] for entry in QUAD_BEAT_LAYOUT]
