"""Reference model of the Gandak-TRG event function, bit-exact at the ports."""

from collections import Counter, namedtuple

TOWERS = 16
TILES = 96
LANES = 8
ROADS = 512
PLANES = 6
GROUPS = 16
FRAME_BEATS = 32
BUFFER_ENTRIES = 28
MASK32 = 0xFFFFFFFF

COUNTER_NAMES = (
    "EVENTS",
    "ACCEPTED_TOWERS",
    "VETOED_TOWERS",
    "SURVIVORS",
    "DROPPED_SURVIVORS",
    "PARITY_ERRORS",
    "FRAMING_ERRORS",
)

# Fit coefficients by hit code: aT, bT, aC, bC (least squares, scaled by 256)
COEFFICIENTS = {
    0: (435, -128, -333, 128),
    1: (284, -83, -201, 90),
    2: (229, -68, -158, 80),
    3: (208, -65, -149, 83),
    4: (211, -73, -170, 100),
    5: (256, -102, -256, 154),
    6: (207, -66, -158, 80),
}

ALL_ACCEPT = 0xFFFF

Road = namedtuple("Road", "groups tile_lo tile_hi cell_lo cell_hi enable parity_ok")
Survivor = namedtuple("Survivor", "road_index view hit_code")
EventResult = namedtuple(
    "EventResult", "word kept dropped parity framing_error forced tower_kept"
)


def signed4(value):
    value &= 0xF
    return value - 16 if value & 0x8 else value


def parity_of(word):
    return bin(word & ((1 << 64) - 1)).count("1") & 1


def make_road(groups, tile=(0, 0), cell=(0, 0), enable=1, reserved=0):
    word = 0
    for plane, group in enumerate(groups):
        word |= (group & 0xF) << (4 * plane)
    word |= (tile[0] & 0xF) << 24
    word |= (tile[1] & 0xF) << 28
    word |= (cell[0] & 0xF) << 32
    word |= (cell[1] & 0xF) << 36
    word |= (enable & 1) << 40
    word |= (reserved & ((1 << 22) - 1)) << 41
    word |= parity_of(word) << 63
    return word


def decode_road(word):
    groups = tuple((word >> (4 * plane)) & 0xF for plane in range(PLANES))
    return Road(
        groups,
        signed4(word >> 24),
        signed4(word >> 28),
        signed4(word >> 32),
        signed4(word >> 36),
        (word >> 40) & 1,
        parity_of(word) == 0,
    )


def hit_code(groups, view_bits):
    missed = [p for p in range(PLANES) if not (view_bits >> (16 * p + groups[p])) & 1]
    if not missed:
        return 6
    if len(missed) == 1:
        return missed[0]
    return None


def clamp(value, low, high, stats=None, name=""):
    if value < low:
        value = low
        if stats is not None:
            stats[name + "_raised"] += 1
    if value > high:
        value = high
        if stats is not None:
            stats[name + "_lowered"] += 1
    return value


def fit(road, view, code, tower, stats=None):
    """Tile and calorimeter coordinates of one survivor, global and clamped."""
    planes = [p for p in range(PLANES) if p != code]
    positions = [2 * road.groups[p] + 1 for p in planes]
    sum_u = sum(positions)
    sum_zu = sum(p * u for p, u in zip(planes, positions))
    a_tile, b_tile, a_cell, b_cell = COEFFICIENTS[code]
    proj_tile = a_tile * sum_u + b_tile * sum_zu
    proj_cell = a_cell * sum_u + b_cell * sum_zu

    tile_offset = proj_tile >> 12
    if view == 0:
        cell_offset = proj_cell >> 11
        cell_lo, cell_hi = road.cell_lo, road.cell_hi
    else:
        cell_offset = proj_cell >> 12
        cell_lo, cell_hi = road.cell_lo >> 1, road.cell_hi >> 1

    if stats is not None:
        if road.tile_lo > road.tile_hi:
            stats["tile_reach_inverted"] += 1
        if cell_lo > cell_hi:
            stats["cell_reach_inverted"] += 1
        if view == 1 and (road.cell_lo & 1 or road.cell_hi & 1):
            stats["y_reach_odd"] += 1
        if view == 1 and not (cell_lo <= cell_offset <= cell_hi) and (
            road.cell_lo <= cell_offset <= road.cell_hi
        ):
            stats["y_reach_conversion_matters"] += 1

    tile_offset = clamp(tile_offset, road.tile_lo, road.tile_hi, stats, "tile_reach")
    cell_offset = clamp(cell_offset, cell_lo, cell_hi, stats, "cell_reach")

    column, row = tower % 4, tower // 4
    if view == 0:
        tile = clamp(1 + 2 * column + tile_offset, 0, 9, stats, "x_tile_grid")
        cell = clamp(4 * column + cell_offset, 0, 15, stats, "x_cell_grid")
    else:
        tile = clamp(1 + 2 * row + tile_offset, 0, 9, stats, "y_tile_grid")
        cell = clamp(2 * row + cell_offset, 0, 7, stats, "y_cell_grid")
    if stats is not None:
        stats["hit_code_%d" % code] += 1
    return tile, cell


def tile_index(row, column):
    """Map index of a veto tile, or None for the four missing corners."""
    if row in (0, 9) and column in (0, 9):
        return None
    index = 10 * row + column
    return index - (index > 0) - (index > 9) - (index > 90)


def decide_tower(x_points, y_points, tile_map, cell_map, stats=None, tile_mask=0):
    reaches_cell = False
    reaches_tile = False
    for tile_column, cell_column in x_points:
        for tile_row, cell_row in y_points:
            if (cell_map >> (16 * cell_row + cell_column)) & 1:
                reaches_cell = True
            index = tile_index(tile_row, tile_column)
            if index is None:
                if stats is not None:
                    stats["corner_tile"] += 1
            elif (tile_map >> index) & 1:
                if (tile_mask >> index) & 1:
                    if stats is not None:
                        stats["masked_tile"] += 1
                else:
                    reaches_tile = True
            if stats is not None and index is not None and (
                tile_row in (0, 9) or tile_column in (0, 9)
            ):
                stats["border_tile"] += 1
    return reaches_cell and not reaches_tile


class Block:
    """The block as seen from its ports: tables, framing, counters."""

    def __init__(self, tables=None):
        self.tables = [[0] * ROADS for _ in range(LANES)]
        if tables is not None:
            self.load(tables)
        self.stats = Counter()
        self.reset()

    def load(self, tables):
        for lane in range(LANES):
            self.tables[lane] = list(tables[lane])

    def reset(self):
        self.counters = [0] * len(COUNTER_NAMES)
        self.tile_mask = 0
        self.frame_lost = False
        self.beat_count = 0
        self.discarding = False
        self.frame_beats = []
        self.frame_error = False
        self.frames = []

    def clear(self):
        self.counters = [0] * len(COUNTER_NAMES)

    # Tile mask (release 1.3): bit b of TILE_MASK<k> masks tile 32k + b
    def write_mask(self, register, data, strobe):
        word = self.read_mask(register)
        for byte in range(4):
            if (strobe >> byte) & 1:
                word = (word & ~(0xFF << (8 * byte))) | (data & (0xFF << (8 * byte)))
        self.tile_mask = (self.tile_mask & ~(MASK32 << (32 * register))) | (word << (32 * register))

    def read_mask(self, register):
        return (self.tile_mask >> (32 * register)) & MASK32

    def beat(self, data, last):
        """Take one beat; a finished frame is appended to self.frames."""
        if self.discarding:
            if last:
                self.discarding = False
            return
        self.frame_beats.append(data)
        self.beat_count += 1
        if last:
            self.frames.append((self.frame_beats, self.beat_count != FRAME_BEATS))
            self.frame_beats = []
            self.beat_count = 0
        elif self.beat_count == FRAME_BEATS:
            self.frames.append((self.frame_beats, True))
            self.frame_beats = []
            self.beat_count = 0
            self.discarding = True

    def match(self, beats):
        """Survivor lists per tower, dropped counts, parity errors of one sweep."""
        kept = [[] for _ in range(TOWERS)]
        dropped = [0] * TOWERS
        parity = 0
        for lane in range(LANES):
            for index in range(ROADS):
                road = decode_road(self.tables[lane][index])
                if not road.parity_ok:
                    parity += 1
                    continue
                if not road.enable:
                    continue
                for tower in (2 * lane, 2 * lane + 1):
                    for view in (0, 1):
                        code = hit_code(road.groups, beats[2 * tower + view])
                        if code is None:
                            continue
                        if len(kept[tower]) < BUFFER_ENTRIES:
                            kept[tower].append(Survivor(index, view, code))
                        else:
                            dropped[tower] += 1
        return kept, dropped, parity

    def event(self, frame, tile_map, cell_map):
        beats, error = frame
        framing = 0
        if error:
            framing = 1
            self.frame_lost = True
        if self.frame_lost:
            result = EventResult(ALL_ACCEPT, 0, 0, 0, framing, True, [0] * TOWERS)
        else:
            kept, dropped, parity = self.match(beats)
            word = 0
            for tower in range(TOWERS):
                if dropped[tower]:
                    word |= 1 << tower
                    continue
                x_points, y_points = set(), set()
                for survivor in kept[tower]:
                    lane = tower // 2
                    road = decode_road(self.tables[lane][survivor.road_index])
                    point = fit(road, survivor.view, survivor.hit_code, tower, self.stats)
                    (y_points if survivor.view else x_points).add(point)
                if decide_tower(x_points, y_points, tile_map, cell_map, self.stats, self.tile_mask):
                    word |= 1 << tower
            result = EventResult(
                word,
                sum(len(k) for k in kept),
                sum(dropped),
                parity,
                framing,
                False,
                [len(k) for k in kept],
            )
        self.count(result)
        return result

    def count(self, result):
        accepted = bin(result.word).count("1")
        increments = (
            1,
            accepted,
            TOWERS - accepted,
            result.kept,
            result.dropped,
            result.parity,
            result.framing_error,
        )
        self.counters = [(c + i) & MASK32 for c, i in zip(self.counters, increments)]

    def run(self, beats, maps):
        """Events of a beat stream, the k-th frame judged against the k-th map."""
        for data, last in beats:
            self.beat(data, last)
        results = []
        for frame, (tile_map, cell_map) in zip(self.frames, maps):
            results.append(self.event(frame, tile_map, cell_map))
        if len(maps) < len(self.frames):
            raise ValueError("%d frames but only %d maps" % (len(self.frames), len(maps)))
        self.frames = []
        return results
