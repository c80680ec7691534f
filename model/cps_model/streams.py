# ============================================================================
# streams.py : setup and tile stream builder for test cases
# ============================================================================

from .block import Block, StreamError
from .formats import Tile, draw_state_beat, plane_packet, rate_map_beat
from .rates import rate_map_address, rate_map_index

FULL_COVERAGE = (1 << 256) - 1


def word_of_codes(codes):
    word = 0
    for position, code in enumerate(codes):
        word |= (code & 0xF) << (4 * position)
    return word


class CaseBuilder:
    def __init__(self):
        self.setup = []
        self.tiles = []
        self.written = [set(), set()]
        self.discarded_positions = set()

    # setup stream
    def discarded(self, *beats):
        """Beats that the decoder must drop."""
        for beat in beats:
            self.discarded_positions.add(len(self.setup))
            self.setup.append(beat)

    def clean_setup(self):
        return [beat for position, beat in enumerate(self.setup)
                if position not in self.discarded_positions]

    def draw_state(self, rate=0, combiner1=0, combiner2=0, half=0):
        self.setup.append(draw_state_beat(rate, combiner1, combiner2, half))

    def rate_map(self, half, address, word):
        self.setup.append(rate_map_beat(half, address, word))
        self.written[half].add(address)

    def rate_map_codes(self, half, address, codes):
        self.rate_map(half, address, word_of_codes(codes))

    def cover_rate_map(self, half, positions, word_for):
        """Write every word that the tile positions read and that is still unwritten."""
        for tile_x, tile_y in positions:
            address, _ = rate_map_address(rate_map_index(tile_x, tile_y))
            if address not in self.written[half]:
                self.rate_map(half, address, word_for(address))

    def planes(self, slot, rate, planes):
        self.setup.extend(plane_packet(slot, rate, planes))

    # tile stream
    def tile(self, slot, tile_x, tile_y, coverage=FULL_COVERAGE, last=0):
        self.tiles.append(Tile(coverage=coverage, tile_x=tile_x, tile_y=tile_y, slot=slot,
                               last=last).pack())

    def primitive_tiles(self, slot, tiles):
        """Tiles as (tile_x, tile_y, coverage), the final one marked last."""
        for number, (tile_x, tile_y, coverage) in enumerate(tiles):
            self.tile(slot, tile_x, tile_y, coverage, int(number == len(tiles) - 1))

    def primitive(self, slot, rate, planes, tiles):
        self.planes(slot, rate, planes)
        self.primitive_tiles(slot, tiles)

    # model
    def expected(self, schedules=((None, False), (None, True), (1, False), (2, False), (3, False))):
        """Packed beats; every schedule must give the same list."""
        results = []
        for seed, tiles_first in schedules:
            beats = Block().run(self.setup, self.tiles, seed=seed, tiles_first=tiles_first)
            results.append([beat.pack() for beat in beats])
        if self.discarded_positions:
            beats = Block().run(self.clean_setup(), self.tiles)
            results.append([beat.pack() for beat in beats])
        for other in results[1:]:
            if other != results[0]:
                raise StreamError("the outcome depends on the schedule or on discarded beats")
        return results[0]
