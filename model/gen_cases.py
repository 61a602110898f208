#!/usr/bin/env python3
import dataclasses
import pathlib
import random
import sys

import psm_model as model

MAX_SAMPLE = model.SAMPLE_MASK
TILE = model.TILE_SIZE
ROW_MARGIN = 16
COLUMN_MARGIN = 24
MOTION_VALUES = range(-model.SEARCH_RANGE, model.SEARCH_RANGE + 1)
MOTION_WEIGHTS = (1, 3, 6, 8, 6, 3, 1)


# SCENES

def smooth(field, passes):
    height, width = len(field), len(field[0])
    for _ in range(passes):
        rows = [[(row[max(x - 1, 0)] + 2 * row[x] + row[min(x + 1, width - 1)]) / 4
                 for x in range(width)] for row in field]
        field = [[(rows[max(y - 1, 0)][x] + 2 * rows[y][x] + rows[min(y + 1, height - 1)][x]) / 4
                  for x in range(width)] for y in range(height)]
    return field


def texture(rng, height, width, passes, low, high):
    field = smooth([[rng.random() for _ in range(width)] for _ in range(height)], passes)
    bottom = min(min(row) for row in field)
    top = max(max(row) for row in field)
    return [[low + (high - low) * (value - bottom) / (top - bottom) for value in row] for row in field]


class Scene:
    def __init__(self, rng, columns, grey=False):
        height = model.RAW_ROWS + 2 * ROW_MARGIN
        width = columns + 2 * COLUMN_MARGIN
        base = texture(rng, height, width, 2, 1200, 14800)
        if grey:
            offsets = [[[0.0] * width for _ in range(height)] for _ in range(2)]
        else:
            offsets = [texture(rng, height, width, 6, -1200, 1200) for _ in range(2)]

        self.channels = [[[0] * width for _ in range(height)] for _ in range(3)]
        for y in range(height):
            for x in range(width):
                green = base[y][x]
                self.channels[model.RED][y][x] = clip(round(green + offsets[0][y][x]))
                self.channels[model.GREEN][y][x] = clip(round(green))
                self.channels[model.BLUE][y][x] = clip(round(green + offsets[1][y][x]))

    def value(self, colour, x, y):
        return self.channels[colour][y - model.TOP_ROW + ROW_MARGIN][x + COLUMN_MARGIN]


def clip(value):
    return min(max(value, 0), MAX_SAMPLE)


def random_motion(rng):
    return tuple(rng.choices(MOTION_VALUES, MOTION_WEIGHTS)[0] for _ in range(2))


# BAND CONTENTS

@dataclasses.dataclass
class BandPlan:
    band_tiles: int
    motions: list                 # per tile, vectors of shots 1 to 3
    noise: list = None            # per tile, sigma in raw codes
    occlusions: tuple = ()        # (tile, shot) pairs
    grey: bool = False

    def motion(self, shot, tile):
        return (0, 0) if shot == 0 else self.motions[tile][shot - 1]


def blank_raw(blocks):
    return [[[0] * (TILE * blocks) for _ in range(model.RAW_ROWS)] for _ in range(model.SHOTS)]


def owner_tile(plan, shot, x):
    # The tile whose matched region lies nearest: with motion rising from west to east every tile
    # keeps its whole region, otherwise the overlap is split between the two neighbours.
    centres = [TILE * tile + 7.5 + 2 * plan.motion(shot, tile)[0] for tile in range(plan.band_tiles)]
    return min(range(plan.band_tiles), key=lambda tile: abs(x - centres[tile]))


def scene_raw(rng, plan):
    blocks = plan.band_tiles + 1
    scene = Scene(rng, TILE * blocks, plan.grey)
    noise = plan.noise or [0] * plan.band_tiles
    raw = blank_raw(blocks)

    for shot in range(model.SHOTS):
        for column in range(TILE * blocks):
            x = column - model.BLOCK_SIZE
            tile = owner_tile(plan, shot, x)
            vx, vy = plan.motion(shot, tile)
            for index in range(model.RAW_ROWS):
                y = index + model.TOP_ROW
                colour = model.shot_colour(shot, x % 2, y % 2)
                value = scene.value(colour, x - 2 * vx, y - 2 * vy)
                if noise[tile]:
                    value += round(rng.gauss(0, noise[tile]))
                raw[shot][index][column] = clip(value)

    # inverted patch in one shot
    for tile, shot in plan.occlusions:
        vx, vy = plan.motion(shot, tile)
        for y in range(2 * vy + 3, 2 * vy + 13):
            for x in range(TILE * tile + 2 * vx + 3, TILE * tile + 2 * vx + 13):
                column = x + model.BLOCK_SIZE
                raw[shot][y - model.TOP_ROW][column] = MAX_SAMPLE - raw[shot][y - model.TOP_ROW][column]
    return raw


def level_raw(rng, levels, blocks):
    # Every raw sample is 16 L plus at most 15, so the 2x2 proxy is exactly L.
    raw = blank_raw(blocks)
    for shot in range(model.SHOTS):
        for column in range(TILE * blocks):
            x = column - model.BLOCK_SIZE
            for index in range(model.RAW_ROWS):
                y = index + model.TOP_ROW
                raw[shot][index][column] = 16 * levels(shot, y // 2, x // 2) + rng.randrange(16)
    return raw


def constant_raw(values, blocks):
    raw = blank_raw(blocks)
    for shot in range(model.SHOTS):
        for row in raw[shot]:
            row[:] = [values[shot]] * len(row)
    return raw


# BEATS

@dataclasses.dataclass
class Beat:
    samples: list
    shot: int
    start: int
    last: int


def band_blocks(raw, blocks=None):
    blocks = blocks or len(raw[0][0]) // TILE
    result = []
    for block in range(blocks):
        beats = []
        for index, (shot, row) in enumerate(model.BEAT_ORDER):
            samples = raw[shot][row - model.TOP_ROW][TILE * block:TILE * block + TILE]
            start = int(block == 0 and index == 0)
            last = int(index == model.BLOCK_BEATS - 1)
            beats.append(Beat(list(samples), shot, start, last))
        result.append(beats)
    return result


def flatten(blocks):
    return [beat for block in blocks for beat in block]


class Case:
    def __init__(self, name, seed, junk=False, description=""):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.junk = junk
        self.description = description
        self.beats = []
        self.writes = []
        self.band_starts = []
        self.engine = None

    def write(self, register, data, beat=None):
        beat = len(self.beats) if beat is None else beat
        self.writes.append((beat, model.ADDRESS[register], data))

    def add(self, beats):
        if beats and beats[0].start:
            self.band_starts.append(len(self.beats))
        self.beats.extend(beats)

    def add_band(self, raw):
        self.add(flatten(band_blocks(raw)))

    def packed(self):
        # Bits 15:14 of a lane carry random values in some cases, because the input must ignore them.
        junk_rng = random.Random(self.seed + 1)
        stream = []
        for beat in self.beats:
            tdata = 0
            for lane, sample in enumerate(beat.samples):
                extra = junk_rng.randrange(4) << 14 if self.junk else 0
                tdata |= (sample | extra) << model.FIELD_BITS * lane
            stream.append((tdata, beat.shot | beat.start << 2, beat.last))
        return stream

    def run(self):
        self.engine = model.run_stream(self.packed(), self.writes)
        return self.engine

    def band_tiles(self, band):
        return [tile for tile in self.engine.tiles if tile.band == band]


def worst_sad(tile):
    return max(result.sad for result in tile.results)


def middle_threshold(tiles, fraction):
    values = sorted(worst_sad(tile) for tile in tiles)
    split = min(max(int(len(values) * fraction), 1), len(values) - 1)
    while split < len(values) - 1 and values[split - 1] == values[split]:
        split += 1
    assert values[split - 1] < values[split], "no threshold splits these tiles"
    return (values[split - 1] + values[split]) // 2


def planted_found(case, plans):
    found = total = 0
    for band, plan in plans.items():
        for tile in case.band_tiles(band):
            for shot in (1, 2, 3):
                total += 1
                found += tile.vectors[shot] == plan.motion(shot, tile.tile)
    return found, total


# CASES

def workload():
    case = Case("workload", 101, description="four bands of eight tiles, random motion, threshold between")
    case.write("BAND_TILES", 8)
    plans = {}
    for band in range(4):
        plan = BandPlan(8, [[random_motion(case.rng) for _ in range(3)] for _ in range(8)],
                        noise=[12] * 8,
                        occlusions=[(tile, case.rng.randrange(1, 4)) for tile in range(8)
                                    if case.rng.random() < 0.3])
        plans[band] = plan
        case.add_band(scene_raw(case.rng, plan))

    case.run()
    threshold = middle_threshold(case.engine.tiles, 0.65)
    case.write("SAD_THRESHOLD", threshold, beat=0)
    case.run()

    flagged = case.engine.flag_count
    assert 0 < flagged < case.engine.tile_count
    assert len(case.band_starts) == 4
    found, total = planted_found(case, plans)
    assert found > 0.8 * total, f"planted vectors found {found} of {total}"
    return case, [f"threshold {threshold}", f"planted vectors found {found} of {total}"]


def ties():
    case = Case("ties", 202, description="all 49 tied, ties settled by ``|dx|+|dy|`` and by raster order")
    rng = case.rng
    rows = range(-12, 20)
    row_levels = {i: rng.randrange(0, 600) for i in rows}
    column_levels = [0, 290, 110, 200]
    diagonal_levels = {t: rng.randrange(0, 1000) for t in range(-40, 80)}

    def shot_one(i, j):
        return row_levels[i] + column_levels[j % 4]

    def shot_two(i, j):
        return diagonal_levels[i + j]

    # source shot, vector in shot 0, winner, rule
    targets = [
        (1, (1, 0), (1, 0), "distance"),
        (1, (-2, 1), (-2, 1), "raster"),
        (2, (1, 0), (1, 0), "raster"),
        (2, (-2, 0), (0, -2), "raster"),
        (1, (3, -1), (-1, -1), "distance"),
        (2, (0, 0), (0, 0), "distance"),
    ]
    band_tiles = len(targets)

    def levels(shot, i, j):
        if shot == 1:
            return shot_one(i, j)
        if shot == 2:
            return shot_two(i, j)
        if shot == 3:
            return 512
        tile = j // model.BLOCK_SIZE
        if not 0 <= tile < band_tiles:
            return 400
        source, (vx, vy), _, _ = targets[tile]
        pattern = shot_one if source == 1 else shot_two
        return pattern(i + vy, j + vx)

    case.write("BAND_TILES", band_tiles)
    case.write("SAD_THRESHOLD", 1000)
    case.add_band(level_raw(rng, levels, band_tiles + 1))

    flat = (300, 305, 302, 300)
    case.write("BAND_TILES", 2)
    case.add_band(level_raw(rng, lambda shot, i, j: flat[shot], 3))
    case.run()

    for tile in case.band_tiles(0):
        source, _, winner, rule = targets[tile.tile]
        result = tile.results[source - 1]
        assert (result.vector, result.rule, result.sad) == (winner, rule, 0), (tile.tile, result)
        assert tile.results[2].tied == 49 and tile.results[2].vector == (0, 0)
    for tile in case.band_tiles(1):
        assert all(result.tied == 49 and result.vector == (0, 0) for result in tile.results)

    counts = tie_counts(case.engine)
    assert counts["distance"] > 0 and counts["raster"] > 0 and counts["all"] > 0
    return case, []


def flags():
    case = Case("flags", 303, junk=True, description="thresholds 0, 0xFFFF, between and at the SAD, written mid-band")
    rng = case.rng
    case.write("BAND_TILES", 3)
    case.write("SAD_THRESHOLD", 0)

    # grey band, one clean tile
    motion = [random_motion(rng) for _ in range(3)]
    case.add_band(scene_raw(rng, BandPlan(3, [motion] * 3, noise=[16, 0, 16], grey=True)))

    def textured(occluded):
        plan = BandPlan(3, [[random_motion(rng) for _ in range(3)] for _ in range(3)], noise=[10] * 3,
                        occlusions=[(occluded, rng.randrange(1, 4))])
        return scene_raw(rng, plan)

    case.add_band(textured(1))
    case.add_band(textured(0))
    repeated = textured(2)
    case.add_band(repeated)
    case.add_band(repeated)
    case.run()

    # thresholds written mid-band
    band_length = len(case.beats) // 5
    middle = [start + band_length // 2 for start in case.band_starts]
    worst = [[worst_sad(tile) for tile in case.band_tiles(band)] for band in range(5)]
    between = (worst[2][0] + max(worst[2][1:])) // 2
    boundary = worst[3][2]
    case.write("SAD_THRESHOLD", 0xFFFF, beat=middle[0])
    case.write("SAD_THRESHOLD", 0, beat=middle[1] - 150)
    case.write("SAD_THRESHOLD", between, beat=middle[1])
    case.write("SAD_THRESHOLD", boundary, beat=middle[2])
    case.write("SAD_THRESHOLD", boundary - 1, beat=middle[3])
    case.run()

    pattern = [[tile.flag for tile in case.band_tiles(band)] for band in range(5)]
    assert all(result.sad == 0 for result in case.band_tiles(0)[1].results)
    assert pattern == [[True, False, True], [False] * 3, [True, False, False],
                       [False] * 3, [False, False, True]], pattern
    return case, [f"thresholds 0, 0xFFFF, {between}, {boundary}, {boundary - 1}"]


def extremes():
    case = Case("extremes", 404, junk=True, description="vectors at +3 and -3, SAD 65472, samples 0 and 16383")
    rng = case.rng
    columns = [-3, -3, -2, -1, 0, 0, 1, 2, 3, 3]
    rows = [
        [-3, 3, 0, -2, 2, -1, 1, 0, -3, 3],
        [3, -3, 1, 2, -1, 0, -2, 1, 3, -3],
        [-3, 3, -1, 0, 1, 2, -2, -1, 3, -3],
    ]
    motions = [[(columns[tile], rows[shot][tile]) for shot in range(3)] for tile in range(10)]
    plan = BandPlan(10, motions, noise=[8] * 10)
    case.write("BAND_TILES", 10)
    case.write("SAD_THRESHOLD", 0xFFFF)
    case.add_band(scene_raw(rng, plan))

    # reference 1023, windows 0
    extreme = (MAX_SAMPLE, 0, 0, 0)
    case.write("BAND_TILES", 2)
    case.add_band(constant_raw(extreme, 3))
    case.write("BAND_TILES", 1)
    case.write("SAD_THRESHOLD", 64 * 1023 - 1)
    case.add_band(constant_raw(extreme, 2))
    case.write("SAD_THRESHOLD", 64 * 1023)
    case.add_band(constant_raw(extreme, 2))
    case.run()

    found, total = planted_found(case, {0: plan})
    assert found == total, f"planted vectors found {found} of {total}"
    for shot in (1, 2, 3):
        for axis in (0, 1):
            seen = {tile.vectors[shot][axis] for tile in case.engine.tiles}
            assert seen >= set(MOTION_VALUES), (shot, axis, seen)
    corners = {tile.vectors[shot] for tile in case.engine.tiles for shot in (1, 2, 3)}
    assert {(3, 3), (3, -3), (-3, 3), (-3, -3)} <= corners

    maximum = [tile for band in (1, 2, 3) for tile in case.band_tiles(band)]
    assert all(result.sad == 64 * 1023 for tile in maximum for result in tile.results)
    assert [tile.flag for tile in maximum] == [False, False, True, False]
    return case, [f"planted vectors found {found} of {total}"]


def bands():
    case = Case("bands", 505, junk=True, description="bands of 1, 2 and 8 tiles, BAND_TILES 0 drops a band")
    rng = case.rng

    def band(tiles, blocks=None):
        plan = BandPlan(tiles, [[random_motion(rng) for _ in range(3)] for _ in range(tiles)],
                        noise=[10] * tiles,
                        occlusions=[(tile, 1) for tile in range(tiles) if rng.random() < 0.3])
        raw = scene_raw(rng, plan)
        case.add(flatten(band_blocks(raw, blocks)))

    # The first band meets the reset value of BAND_TILES (0), so it is dropped.
    band(1)
    case.write("BAND_TILES", 1)
    band(1)
    case.write("BAND_TILES", 0xFFFFFC02)
    band(2)
    case.write("BAND_TILES", 8)
    start = len(case.beats)
    band(8)
    case.write("BAND_TILES", 1, beat=start + 4 * model.BLOCK_BEATS + 30)
    band(1)
    case.write("BAND_TILES", 0)
    band(2)
    case.write("BAND_TILES", 2)
    band(2)
    start = len(case.beats)
    band(2)
    case.write("BAND_TILES", 1, beat=start + model.BLOCK_BEATS + 50)
    band(1)

    case.write("SAD_THRESHOLD", 0xFFFF, beat=0)
    case.run()
    threshold = middle_threshold(case.engine.tiles, 0.6)
    case.writes[-1] = (0, model.ADDRESS["SAD_THRESHOLD"], threshold)
    case.run()

    given = [record.tiles for record in case.engine.bands]
    assert given == [0, 1, 2, 8, 1, 0, 2, 2, 1], given
    assert case.engine.discard_count == 2
    assert 0 < case.engine.flag_count < case.engine.tile_count
    return case, [f"threshold {threshold}"]


def framing():
    case = Case("framing", 606, junk=True, description="framing errors and failing band starts, each followed by a good band")
    rng = case.rng
    case.write("BAND_TILES", 3)
    expected = []
    errors = 0

    def blocks():
        plan = BandPlan(3, [[random_motion(rng) for _ in range(3)] for _ in range(3)], noise=[10] * 3)
        return band_blocks(scene_raw(rng, plan))

    def good():
        case.add(flatten(blocks()))
        expected.append(3)

    good()

    # wrong shot order in mid-block
    cut = blocks()
    cut[2][37], cut[2][38] = cut[2][38], cut[2][37]
    case.add(flatten(cut))
    expected.append(1)
    errors += 1
    good()

    # missing tlast
    cut = blocks()
    cut[1][99].last = 0
    case.add(flatten(cut))
    expected.append(0)
    errors += 1
    good()

    # early tlast on the last block
    cut = blocks()
    cut[3] = cut[3][:61]
    cut[3][60].last = 1
    case.add(flatten(cut))
    expected.append(2)
    errors += 1
    good()

    # band start at a block boundary
    cut = blocks()
    case.add(flatten(cut[:3]))
    expected.append(2)
    errors += 1
    good()

    # band start in mid-block
    cut = blocks()
    case.add(flatten(cut[:2]) + cut[2][:45])
    expected.append(1)
    errors += 1
    good()

    # a band without band start after a completed band
    cut = blocks()
    cut[0][0].start = 0
    case.add(flatten(cut))
    errors += 1
    good()

    # wrong shot on the first beat of a block
    cut = blocks()
    cut[2][0], cut[2][1] = cut[2][1], cut[2][0]
    case.add(flatten(cut))
    expected.append(1)
    errors += 1
    good()
    threshold_bands = len(expected)

    # band start with tlast where a new band is expected
    cut = blocks()
    cut[0][0].last = 1
    case.add(flatten(cut))
    expected.append(0)
    errors += 1
    good()

    # band start with the wrong shot, taken in SYNC
    cut = blocks()
    cut[0][0].start = 0
    case.add(flatten(cut))
    cut = blocks()
    cut[0][0].shot = 2
    case.add(flatten(cut))
    expected.append(0)
    errors += 2
    good()

    # band start with tlast in mid-block
    cut = blocks()
    interrupt = blocks()
    interrupt[0][0].last = 1
    case.add(flatten(cut[:2]) + cut[2][:45] + flatten(interrupt))
    expected += [1, 0]
    errors += 2
    good()

    # band start in mid-block while BAND_TILES is 0
    cut = blocks()
    case.add(flatten(cut[:3]) + cut[3][:20])
    case.write("BAND_TILES", 0)
    case.add(flatten(blocks()))
    case.write("BAND_TILES", 3)
    expected += [2, 0]
    errors += 2
    good()

    # wrong shot in block 0
    cut = blocks()
    cut[0][20], cut[0][21] = cut[0][21], cut[0][20]
    case.add(cut[0])
    expected.append(0)
    errors += 1
    good()

    # band starts in quick succession, each cutting the last in block 0
    for _ in range(4):
        case.add(blocks()[0][:3])
    expected += [0] * 4
    errors += 4
    good()

    # Choose the threshold on the bands before the band-start errors, so that their beats do not
    # depend on the scenes that follow.
    case.write("SAD_THRESHOLD", 0xFFFF, beat=0)
    case.run()
    threshold = middle_threshold([tile for tile in case.engine.tiles if tile.band < threshold_bands], 0.6)
    case.writes[-1] = (0, model.ADDRESS["SAD_THRESHOLD"], threshold)
    case.run()

    given = [record.tiles for record in case.engine.bands]
    assert given == expected, (given, expected)
    assert case.engine.discard_count == errors
    return case, [f"threshold {threshold}", f"framing errors {errors}"]


def textured_bands(name, seed, description, band_count, tiles):
    case = Case(name, seed, description=description)
    case.write("BAND_TILES", tiles)
    case.write("SAD_THRESHOLD", 0xFFFF)
    for _ in range(band_count):
        plan = BandPlan(tiles, [[random_motion(case.rng) for _ in range(3)] for _ in range(tiles)],
                        noise=[12] * tiles,
                        occlusions=[(tile, case.rng.randrange(1, 4)) for tile in range(tiles)
                                    if case.rng.random() < 0.3])
        case.add_band(scene_raw(case.rng, plan))
    case.run()

    threshold = middle_threshold(case.engine.tiles, 0.6)
    case.writes[-1] = (0, model.ADDRESS["SAD_THRESHOLD"], threshold)
    case.run()
    assert 0 < case.engine.flag_count < case.engine.tile_count
    return case, [f"threshold {threshold}"]


def backpressure():
    return textured_bands("backpressure", 707, "two bands of four tiles for ready and valid gaps", 2, 4)


def reset():
    return textured_bands("reset", 808, "three bands of three tiles for core resets in mid-traffic", 3, 3)


CASES = [workload, ties, flags, extremes, bands, framing, backpressure, reset]


# FILES

def tie_counts(engine):
    counts = {"searches": 0, "tied": 0, "distance": 0, "raster": 0, "all": 0}
    for tile in engine.tiles:
        for result in tile.results:
            counts["searches"] += 1
            counts["tied"] += result.tied > 1
            counts["distance"] += result.rule == "distance"
            counts["raster"] += result.rule == "raster"
            counts["all"] += result.tied == len(model.candidate_vectors())
    return counts


def signed(value):
    return f"{value:+d}"


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    engine = case.engine
    stream = case.packed()

    write_lines(folder / "in.hex", [f"{tlast << 3 | tuser:01x}{tdata:064x}" for tdata, tuser, tlast in stream])
    write_lines(folder / "out.hex", [f"{beat.tlast << 2 | beat.tuser:01x}{beat.tdata:032x}" for beat in engine.output])
    writes = sorted(case.writes, key=lambda write: write[0])
    write_lines(folder / "regs.hex", [f"{beat:05x}{address:02x}{data:08x}" for beat, address, data in writes])
    write_lines(folder / "bands.hex", [f"{band.in_beat:05x}{band.out_beat:05x}{band.tiles:03x}"
                                       for band in engine.bands])
    write_lines(folder / "counts.hex", [f"{count:08x}" for count in
                                        (len(stream), len(engine.output), len(writes), len(engine.bands))])

    registers = engine.registers()
    write_lines(folder / "counters.hex", [f"{registers[name]:08x}" for name in
                                          ("TILE_COUNT", "FLAG_COUNT", "DISCARD_COUNT", "LAST_VECTORS")])

    lines = ["band tile first flag  v1     v2     v3     sad1  sad2  sad3  rule1    rule2    rule3"]
    for tile in engine.tiles:
        vectors = " ".join(f"{signed(vx)},{signed(vy)}" for vx, vy in tile.vectors[1:])
        sads = " ".join(f"{result.sad:5d}" for result in tile.results)
        rules = " ".join(f"{result.rule:8s}" for result in tile.results)
        lines.append(f"{tile.band:4d} {tile.tile:4d} {int(tile.first):5d} {int(tile.flag):4d}  "
                     f"{vectors}  {sads}  {rules}".rstrip())
    write_lines(folder / "vectors.txt", lines)


def summary(case, notes):
    engine = case.engine
    counts = tie_counts(engine)
    vectors = {tile.vectors[shot] for tile in engine.tiles for shot in (1, 2, 3)}
    registers = engine.registers()
    given = ",".join(str(band.tiles) for band in engine.bands)
    print(f"{case.name}: bands {len(engine.bands)} ({given}), tiles {engine.tile_count}, "
          f"flagged {engine.flag_count}, in {len(case.beats)}, out {len(engine.output)}")
    print(f"  vectors used {len(vectors)}, ties {counts['tied']} of {counts['searches']} searches "
          f"(distance {counts['distance']}, raster {counts['raster']}, all 49 {counts['all']})")
    print(f"  TILE_COUNT {registers['TILE_COUNT']}, FLAG_COUNT {registers['FLAG_COUNT']}, "
          f"DISCARD_COUNT {registers['DISCARD_COUNT']}, LAST_VECTORS 0x{registers['LAST_VECTORS']:05x}")
    for note in notes:
        print(f"  {note}")


README = """\
Generated test cases
====================

Every file under this folder is written by ``model/gen_cases.py`` from the
bit-exact model in ``model/psm_model.py``, with fixed seeds. Do not edit the
files by hand. To rebuild them, run from the top of the repository::

    python3 model/gen_cases.py tests/cases

Cases
-----

{table}

Files of a case
---------------

============  ==============================================================================================
file          one line per
============  ==============================================================================================
in.hex        input beat: ``{{tlast, tuser[2:0]}}`` then ``tdata[255:0]`` (65 digits)
out.hex       output beat: ``{{0, tlast, tuser[1:0]}}`` then ``tdata[127:0]`` (33 digits)
regs.hex      register write before input beat ``beat``: ``{{beat[19:0], addr[7:0], data[31:0]}}`` (15 digits)
bands.hex     band start: ``{{in_beat[19:0], out_beat[19:0], tiles[11:0]}}`` (13 digits)
counts.hex    line count of in.hex, out.hex, regs.hex and bands.hex (8 digits each)
counters.hex  TILE_COUNT, FLAG_COUNT, DISCARD_COUNT and LAST_VECTORS after the stream (8 digits each)
vectors.txt   tile, with its vectors, best SADs, the rule that chose each winner and the flag
============  ==============================================================================================

The counters assume that the block starts from a core reset and that no
counter is cleared during the stream. A band that gives no tile has, as
``out_beat``, the index of the next output beat. The reset case writes its
registers only before beat 0, so a testbench that resets the core in
mid-traffic must write them again before the next band start.
"""


def readme(cases):
    header = ("case", "bands", "tiles", "in beats", "out beats", "contents")
    rows = [(case.name, str(len(case.engine.bands)), str(case.engine.tile_count), str(len(case.beats)),
             str(len(case.engine.output)), case.description) for case in cases]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return README.format(table="\n".join(lines))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gen_cases.py OUTPUT_FOLDER")
    output = pathlib.Path(sys.argv[1])

    cases = []
    for build in CASES:
        case, notes = build()
        write_case(case, output / case.name)
        summary(case, notes)
        cases.append(case)
    (output / "README.rst").write_text(readme(cases))


if __name__ == "__main__":
    main()
