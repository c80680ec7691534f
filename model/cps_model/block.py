# ============================================================================
# block.py : transaction-level model of cps_interp
# ============================================================================

import random
from dataclasses import dataclass, replace

from .coverage import quads
from .formats import (KIND_DRAW_STATE, KIND_PLANES, KIND_RATE_MAP, START_OF_PACKET,
                      QuadBeat, Tile, beat_planes, bits)
from .planes import evaluate, quad_derivatives, rebase
from .rates import code_in_word, combined_rate, rate_map_address, rate_map_index, size

SLOTS = 256
RATE_MAP_WORDS = 512


class StreamError(Exception):
    pass


@dataclass
class DrawState:
    rate: int = 0
    combiner1: int = 0
    combiner2: int = 0
    half: int = 0


@dataclass
class SlotRecord:
    planes: tuple
    primitive_rate: int
    draw: DrawState


@dataclass
class PlaneWrite:
    slot: int
    record: SlotRecord
    position: int


@dataclass
class TruncatedPlanes:
    slot: int
    position: int


@dataclass
class RateMapWrite:
    half: int
    address: int
    word: int
    position: int


# ----------------------------------------------------------------------------
# Packet decoder
# ----------------------------------------------------------------------------

class PacketDecoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.draw = DrawState()
        self.plane_beats = None

    def take(self, beat, position):
        """Operations that the beat completes, in stream order."""
        if not beat & START_OF_PACKET:
            if self.plane_beats is None:
                return []
            self.plane_beats.append(beat)
            if len(self.plane_beats) < 3:
                return []
            first = self.plane_beats[0]
            record = SlotRecord(planes=tuple(beat_planes(b) for b in self.plane_beats),
                                primitive_rate=bits(first, 111, 108), draw=replace(self.draw))
            self.plane_beats = None
            return [PlaneWrite(slot=bits(first, 119, 112), record=record, position=position)]

        operations = self.close(position)
        kind = bits(beat, 126, 124)
        if kind == KIND_PLANES:
            self.plane_beats = [beat]
        elif kind == KIND_DRAW_STATE:
            self.draw = DrawState(rate=bits(beat, 3, 0), combiner1=bits(beat, 6, 4),
                                  combiner2=bits(beat, 9, 7), half=bits(beat, 10, 10))
        elif kind == KIND_RATE_MAP:
            operations.append(RateMapWrite(half=bits(beat, 41, 41), address=bits(beat, 40, 32),
                                           word=bits(beat, 31, 0), position=position))
        return operations

    def close(self, position):
        # A cut plane packet writes nothing. It is kept as an operation that waits for
        # its slot, because the decoder may hold it from its first beat.
        if self.plane_beats is None:
            return []
        slot = bits(self.plane_beats[0], 119, 112)
        self.plane_beats = None
        return [TruncatedPlanes(slot=slot, position=position)]


# ----------------------------------------------------------------------------
# Tile evaluation
# ----------------------------------------------------------------------------

def tile_beats(tile, planes, rate):
    width, height = size(rate)
    origin_x = 8 * tile.tile_x
    origin_y = 8 * tile.tile_y
    quad_list = quads(tile.coverage, width, height)

    # end-only pair
    if not quad_list:
        if not tile.last:
            return []
        return [QuadBeat(quad_x=origin_x % 4096, quad_y=origin_y % 4096, slot=tile.slot,
                         rate=rate, beat=beat, last_quad=1, last_prim=1, no_pixels=1)
                for beat in (0, 1)]

    rebased = [rebase(plane, tile.tile_x, tile.tile_y) for plane in planes]
    result = []
    for number, quad in enumerate(quad_list):
        values = [evaluate(rebased, pixel.ox, pixel.oy) for pixel in quad.pixels]
        w0, i0, j0 = values[0]
        derivatives = quad_derivatives(planes, w0, i0, j0, width, height)

        last_quad = int(number == len(quad_list) - 1)
        header = dict(quad_x=(origin_x + 2 * quad.qx * width) % 4096,
                      quad_y=(origin_y + 2 * quad.qy * height) % 4096,
                      slot=tile.slot, rate=rate, last_quad=last_quad,
                      last_prim=last_quad & tile.last)
        for beat in (0, 1):
            pixel_a, pixel_b = quad.pixels[2 * beat], quad.pixels[2 * beat + 1]
            _, i_a, j_a = values[2 * beat]
            _, i_b, j_b = values[2 * beat + 1]
            di, dj = derivatives[beat]
            result.append(QuadBeat(i_a=i_a, j_a=j_a, coverage_a=pixel_a.coverage,
                                   i_b=i_b, j_b=j_b, coverage_b=pixel_b.coverage,
                                   di=di, dj=dj, beat=beat, helper_a=pixel_a.helper,
                                   helper_b=pixel_b.helper, **header))
    return result


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    """Setup and tile streams in, quad beats out.

    The outcome does not depend on timing. A tile reads the planes of the slot's
    current primitive, and a plane write to a live slot waits for that primitive's
    last tile, so the n-th primitive of a slot in the tile stream always meets the
    n-th plane write to it. A rate-map write waits while any live slot refers to its
    half, and a lookup is made only for a live slot, so a tile sees exactly the
    rate-map writes that precede its plane packet in the stream. Draw state is
    recorded at the plane write in stream order. The schedule below may therefore
    interleave the two streams in any legal order, and run() takes a seed to check it.
    """

    def __init__(self):
        self.rate_map = [[None] * RATE_MAP_WORDS for _ in range(2)]
        self.reset()

    def reset(self):
        # rate-map contents survive a reset
        self.decoder = PacketDecoder()
        self.slots = [None] * SLOTS

    def decode(self, setup_beats):
        operations = []
        for position, beat in enumerate(setup_beats):
            operations += self.decoder.take(beat, position)
        operations += self.decoder.close(len(setup_beats))
        return operations

    # setup side
    def setup_can_go(self, operation):
        if isinstance(operation, (PlaneWrite, TruncatedPlanes)):
            return self.slots[operation.slot] is None
        return not any(record is not None and record.draw.half == operation.half
                       for record in self.slots)

    def apply(self, operation):
        if isinstance(operation, PlaneWrite):
            self.slots[operation.slot] = operation.record
        elif isinstance(operation, RateMapWrite):
            self.rate_map[operation.half][operation.address] = operation.word

    # tile side
    def admit(self, tile):
        record = self.slots[tile.slot]
        address, position = rate_map_address(rate_map_index(tile.tile_x, tile.tile_y))
        word = self.rate_map[record.draw.half][address]
        if word is None:
            raise StreamError("tile (%d, %d) reads rate-map word %d of half %d before any write"
                              % (tile.tile_x, tile.tile_y, address, record.draw.half))
        rate = combined_rate(record.draw.rate, record.primitive_rate, code_in_word(word, position),
                             record.draw.combiner1, record.draw.combiner2)
        if tile.last:
            self.slots[tile.slot] = None
        return tile_beats(tile, record.planes, rate)

    def run(self, setup_beats, tile_words, seed=None, tiles_first=False):
        """Quad beats for the two streams; raises StreamError on a deadlock."""
        operations = self.decode(setup_beats)
        tiles = [Tile.unpack(word) for word in tile_words]
        chooser = random.Random(seed) if seed is not None else None
        beats = []
        next_operation = 0
        next_tile = 0

        while True:
            setup_go = next_operation < len(operations) and self.setup_can_go(operations[next_operation])
            tile_go = next_tile < len(tiles) and self.slots[tiles[next_tile].slot] is not None
            if not (setup_go or tile_go):
                break
            if setup_go and tile_go:
                setup_go = chooser.random() < 0.5 if chooser else not tiles_first
            if setup_go:
                self.apply(operations[next_operation])
                next_operation += 1
            else:
                beats += self.admit(tiles[next_tile])
                next_tile += 1

        if next_tile < len(tiles):
            raise StreamError("tile %d (slot %d) never admitted, setup held at beat %s"
                              % (next_tile, tiles[next_tile].slot,
                                 operations[next_operation].position
                                 if next_operation < len(operations) else "end"))
        if next_operation < len(operations):
            raise StreamError("setup stream stuck at beat %d" % operations[next_operation].position)
        return beats


def run_case(setup_beats, tile_words, seed=None, tiles_first=False):
    """Packed output beats of a case that starts from reset with an unwritten rate map."""
    block = Block()
    return [beat.pack() for beat in block.run(setup_beats, tile_words, seed, tiles_first)]
