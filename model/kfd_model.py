import sys
from dataclasses import dataclass, field

# geometry
TILE_SIZE = 64
TILE_WORDS = 256
WINDOW_SIZE = 24
WINDOW_BEATS = 36
ORIGIN_MAX = 40
COARSE_STEP = 4
FINE_STEP = 2
FINE_REACH = 2
LANDMARKS = 5

# model sizes
NODES_PER_TREE = 7
LEAVES_PER_TREE = 8
EARLY_TREES = 64
LATE_TREES = 128
STAGES = 16
COORD_MAX = 95
SCORE_BITS = 22
LEAF_SCORE_BITS = 14
OFFSET_BITS = 5
THRESHOLD_BITS = 9
NODE_BITS = 35
MERGE_CLUSTERS = 8
COUNT_MAX = 63

# node fields
NODE_P0_LANDMARK_LSB = 0
NODE_P0_DX_LSB = 3
NODE_P0_DY_LSB = 8
NODE_P1_LANDMARK_LSB = 13
NODE_P1_DX_LSB = 16
NODE_P1_DY_LSB = 21
NODE_THRESHOLD_LSB = 26

# leaf fields
LEAF_SCORE_LSB = 0
LEAF_OFFSET_LSB = 14

# survivor header
HDR_LANDMARK_LSB = 0
HDR_SCORE_LSB = 70
HDR_X_LSB = 92
HDR_Y_LSB = 98
HDR_FINE = 104
HDR_LEVEL_LSB = 105
HDR_TILE_LSB = 109

# detection record
DET_TILE_LSB = 0
DET_LEVEL_LSB = 16
DET_COUNT_LSB = 20
DET_SCORE_LSB = 26
DET_X_LSB = 48
DET_Y_LSB = 56
DET_LANDMARK_LSB = 64
DET_EVICTED = 127

# configuration space, 32-bit word addresses
CFG_NODE_BASE = 0x000
CFG_LEAF_BASE = 0x400
CFG_STAGE_BASE = 0xC00
CFG_STAGE_COUNT = 0xC40
CFG_SHAPE_BASE = 0xC48
CFG_MERGE_DIST = 0xC50
CFG_MIN_COUNT = 0xC51
CFG_REGISTER_BASE = 0xC00


def field_bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def to_field(value, width):
    if not -(1 << (width - 1)) <= value < (1 << width):
        raise ValueError(f"{value} does not fit in {width} bits")
    return value & ((1 << width) - 1)


def clamp(value, low, high):
    return min(max(value, low), high)


@dataclass(frozen=True)
class Probe:
    landmark: int
    dx: int
    dy: int


@dataclass(frozen=True)
class Node:
    p0: Probe
    p1: Probe
    threshold: int

    def encode(self):
        value = self.p0.landmark << NODE_P0_LANDMARK_LSB
        value |= to_field(self.p0.dx, OFFSET_BITS) << NODE_P0_DX_LSB
        value |= to_field(self.p0.dy, OFFSET_BITS) << NODE_P0_DY_LSB
        value |= self.p1.landmark << NODE_P1_LANDMARK_LSB
        value |= to_field(self.p1.dx, OFFSET_BITS) << NODE_P1_DX_LSB
        value |= to_field(self.p1.dy, OFFSET_BITS) << NODE_P1_DY_LSB
        value |= to_field(self.threshold, THRESHOLD_BITS) << NODE_THRESHOLD_LSB
        return value

    @classmethod
    def decode(cls, value):
        p0 = Probe(field_bits(value, NODE_P0_LANDMARK_LSB, 3),
                   to_signed(value >> NODE_P0_DX_LSB, OFFSET_BITS),
                   to_signed(value >> NODE_P0_DY_LSB, OFFSET_BITS))
        p1 = Probe(field_bits(value, NODE_P1_LANDMARK_LSB, 3),
                   to_signed(value >> NODE_P1_DX_LSB, OFFSET_BITS),
                   to_signed(value >> NODE_P1_DY_LSB, OFFSET_BITS))
        threshold = to_signed(value >> NODE_THRESHOLD_LSB, THRESHOLD_BITS)
        return cls(p0, p1, threshold)


def tree_word(nodes):
    if len(nodes) != NODES_PER_TREE:
        raise ValueError("a tree has seven nodes")
    word = 0
    for index, node in enumerate(nodes):
        word |= node.encode() << (NODE_BITS * index)
    return word


def tree_nodes(word):
    return tuple(Node.decode(word >> (NODE_BITS * index)) for index in range(NODES_PER_TREE))


@dataclass(frozen=True)
class Leaf:
    score: int
    offsets: tuple

    def encode(self):
        value = to_field(self.score, LEAF_SCORE_BITS) << LEAF_SCORE_LSB
        for landmark, (dx, dy) in enumerate(self.offsets):
            lsb = LEAF_OFFSET_LSB + 2 * OFFSET_BITS * landmark
            value |= to_field(dx, OFFSET_BITS) << lsb
            value |= to_field(dy, OFFSET_BITS) << (lsb + OFFSET_BITS)
        return value

    @classmethod
    def decode(cls, value):
        score = to_signed(value >> LEAF_SCORE_LSB, LEAF_SCORE_BITS)
        offsets = []
        for landmark in range(LANDMARKS):
            lsb = LEAF_OFFSET_LSB + 2 * OFFSET_BITS * landmark
            offsets.append((to_signed(value >> lsb, OFFSET_BITS),
                            to_signed(value >> (lsb + OFFSET_BITS), OFFSET_BITS)))
        return cls(score, tuple(offsets))


@dataclass(frozen=True)
class Stage:
    first_tree: int
    tree_count: int
    threshold: int


@dataclass
class Model:
    trees: dict
    leaves: dict
    stages: list
    shape: tuple
    merge_dist: int = 0
    min_count: int = 0

    def trees_used(self):
        used = []
        for stage in self.stages:
            used.extend(range(stage.first_tree, stage.first_tree + stage.tree_count))
        return sorted(set(used))


# configuration writes

def register_writes(model, partition):
    writes = []
    for index, stage in enumerate(model.stages):
        base = CFG_STAGE_BASE + 4 * index
        writes.append((base + 0, stage.first_tree))
        writes.append((base + 1, stage.tree_count))
        writes.append((base + 2, to_field(stage.threshold, SCORE_BITS)))
    writes.append((CFG_STAGE_COUNT, len(model.stages)))
    if partition == "screen":
        for landmark, (x, y) in enumerate(model.shape):
            writes.append((CFG_SHAPE_BASE + landmark, x | (y << 8)))
    else:
        writes.append((CFG_MERGE_DIST, model.merge_dist))
        writes.append((CFG_MIN_COUNT, model.min_count))
    return writes


def memory_writes(model):
    writes = []
    for tree in model.trees_used():
        word = tree_word(model.trees[tree])
        for part in range(8):
            writes.append((CFG_NODE_BASE + 8 * tree + part, (word >> (32 * part)) & 0xFFFFFFFF))
    for tree in model.trees_used():
        for leaf in range(LEAVES_PER_TREE):
            index = LEAVES_PER_TREE * tree + leaf
            value = model.leaves[index].encode()
            writes.append((CFG_LEAF_BASE + 2 * index, value & 0xFFFFFFFF))
            writes.append((CFG_LEAF_BASE + 2 * index + 1, value >> 32))
    return writes


def config_writes(model, partition):
    return memory_writes(model) + register_writes(model, partition)


class ConfigSpace:

    def __init__(self, partition):
        self.partition = partition
        self.tree_limit = EARLY_TREES if partition == "screen" else LATE_TREES
        self.node_memory = {}
        self.leaf_memory = {}
        self.reset()

    def reset(self):
        self.node_staging = [0] * 7
        self.leaf_staging = 0
        self.stage_table = [[0, 0, 0] for _ in range(STAGES)]
        self.stage_count = 0
        self.shape = [0] * LANDMARKS
        self.merge_dist = 0
        self.min_count = 0

    def write(self, address, data):
        if address < CFG_LEAF_BASE:
            tree, part = divmod(address - CFG_NODE_BASE, 8)
            if tree >= self.tree_limit:
                return
            if part < 7:
                self.node_staging[part] = data
                return
            word = data << 224
            for index, value in enumerate(self.node_staging):
                word |= value << (32 * index)
            self.node_memory[tree] = word
        elif address < CFG_REGISTER_BASE:
            leaf, part = divmod(address - CFG_LEAF_BASE, 2)
            if leaf >= LEAVES_PER_TREE * self.tree_limit:
                return
            if part == 0:
                self.leaf_staging = data
                return
            self.leaf_memory[leaf] = self.leaf_staging | (data << 32)
        elif address < CFG_STAGE_COUNT:
            stage, item = divmod(address - CFG_STAGE_BASE, 4)
            if item == 0:
                self.stage_table[stage][0] = data & 0x7F
            elif item == 1:
                self.stage_table[stage][1] = data & 0xFF
            elif item == 2:
                self.stage_table[stage][2] = to_signed(data, SCORE_BITS)
        elif address == CFG_STAGE_COUNT:
            self.stage_count = data & 0x1F
        elif CFG_SHAPE_BASE <= address < CFG_SHAPE_BASE + LANDMARKS:
            self.shape[address - CFG_SHAPE_BASE] = data & 0x7F7F
        elif address == CFG_MERGE_DIST and self.partition == "refine":
            self.merge_dist = data & 0xF
        elif address == CFG_MIN_COUNT and self.partition == "refine":
            self.min_count = data & 0x3F

    def model(self):
        stages = [Stage(*self.stage_table[index]) for index in range(self.stage_count)]
        trees = {tree: tree_nodes(word) for tree, word in self.node_memory.items()}
        leaves = {index: Leaf.decode(value) for index, value in self.leaf_memory.items()}
        shape = tuple((value & 0x7F, (value >> 8) & 0x7F) for value in self.shape)
        return Model(trees, leaves, stages, shape, self.merge_dist, self.min_count)


# tiles

def normalize_tile(tile):
    rows = tuple(tuple(int(value) for value in row) for row in tile)
    if len(rows) != TILE_SIZE or any(len(row) != TILE_SIZE for row in rows):
        raise ValueError("a tile is 64 rows of 64 pixels")
    if any(not 0 <= value <= 255 for row in rows for value in row):
        raise ValueError("a pixel is 8 bits")
    return rows


def tile_words(tile):
    words = []
    for row in normalize_tile(tile):
        for part in range(4):
            word = 0
            for index in range(16):
                word |= row[16 * part + index] << (8 * index)
            words.append(word)
    return words


def tile_from_words(words):
    rows = []
    for row in range(TILE_SIZE):
        pixels = []
        for part in range(4):
            word = words[4 * row + part]
            pixels.extend((word >> (8 * index)) & 0xFF for index in range(16))
        rows.append(tuple(pixels))
    return tuple(rows)


# tree walk

# a rule is "wrap" (kfd_screen as frozen), "clamp" (kfd_refine, and kfd_screen after the ECO), a function of
# the coordinate, or a pair of rules for x and y
def probe_coordinate(landmark, offset, rule):
    value = (landmark >> 2) + offset
    if callable(rule):
        return rule(value)
    if rule == "wrap":
        if value < 0:
            return value + WINDOW_SIZE
        if value >= WINDOW_SIZE:
            return value - WINDOW_SIZE
        return value
    if rule == "clamp":
        return clamp(value, 0, WINDOW_SIZE - 1)
    raise ValueError(f"unknown coordinate rule {rule}")


def probe_point(probe, landmarks, rule):
    if probe.landmark < LANDMARKS:
        x, y = landmarks[probe.landmark]
    else:
        x, y = 0, 0
    x_rule, y_rule = rule if isinstance(rule, tuple) else (rule, rule)
    return probe_coordinate(x, probe.dx, x_rule), probe_coordinate(y, probe.dy, y_rule)


def node_right(node, pixel, landmarks, rule):
    x0, y0 = probe_point(node.p0, landmarks, rule)
    x1, y1 = probe_point(node.p1, landmarks, rule)
    return pixel(x0, y0) - pixel(x1, y1) >= node.threshold


def leaf_of_tree(nodes, pixel, landmarks, rule):
    node = 0
    for level in range(3):
        node = 2 * node + 1 + int(node_right(nodes[node], pixel, landmarks, rule))
    return node - NODES_PER_TREE


def run_stages(model, pixel, landmarks, score, rule):
    landmarks = tuple(landmarks)
    for stage in model.stages:
        sums = [[0, 0] for _ in range(LANDMARKS)]
        for tree in range(stage.first_tree, stage.first_tree + stage.tree_count):
            leaf = model.leaves[LEAVES_PER_TREE * tree + leaf_of_tree(model.trees[tree], pixel, landmarks, rule)]
            score += leaf.score
            for landmark, (dx, dy) in enumerate(leaf.offsets):
                sums[landmark][0] += dx
                sums[landmark][1] += dy

        landmarks = tuple((clamp(x + sx, 0, COORD_MAX), clamp(y + sy, 0, COORD_MAX))
                          for (x, y), (sx, sy) in zip(landmarks, sums))
        if score < stage.threshold:
            return False, score, landmarks
    return True, score, landmarks


# screening

def coarse_origins():
    return [(x, y) for y in range(0, ORIGIN_MAX + 1, COARSE_STEP) for x in range(0, ORIGIN_MAX + 1, COARSE_STEP)]


def fine_origins(hits):
    origins = []
    for y in range(0, ORIGIN_MAX + 1, FINE_STEP):
        for x in range(0, ORIGIN_MAX + 1, FINE_STEP):
            if x % COARSE_STEP == 0 and y % COARSE_STEP == 0:
                continue
            if any(abs(x - hx) <= FINE_REACH and abs(y - hy) <= FINE_REACH for hx, hy in hits):
                origins.append((x, y))
    return origins


def window_pixels(tile, x, y):
    return tuple(tile[y + row][x + column] for row in range(WINDOW_SIZE) for column in range(WINDOW_SIZE))


@dataclass(frozen=True)
class Survivor:
    tile: int
    level: int
    x: int
    y: int
    fine: bool
    score: int
    landmarks: tuple
    pixels: tuple

    def header(self):
        value = 0
        for landmark, (x, y) in enumerate(self.landmarks):
            value |= x << (HDR_LANDMARK_LSB + 14 * landmark)
            value |= y << (HDR_LANDMARK_LSB + 14 * landmark + 7)
        value |= to_field(self.score, SCORE_BITS) << HDR_SCORE_LSB
        value |= self.x << HDR_X_LSB
        value |= self.y << HDR_Y_LSB
        value |= int(self.fine) << HDR_FINE
        value |= self.level << HDR_LEVEL_LSB
        value |= self.tile << HDR_TILE_LSB
        return value

    def beats(self):
        words = []
        for beat in range(WINDOW_BEATS):
            word = 0
            for index in range(16):
                word |= self.pixels[16 * beat + index] << (8 * index)
            words.append(word)
        return words


def tile_end_record(tile, level):
    return tile | (level << 16)


def screen_window(tile, x, y, model, rule="wrap"):
    def pixel(column, row):
        return tile[y + row][x + column]
    return run_stages(model, pixel, model.shape, 0, rule)


@dataclass
class ScreenResult:
    tile: int
    level: int
    hits: list
    fine: list
    survivors: list


def screen_tile(tile, index, level, model, rule="wrap"):
    tile = normalize_tile(tile)
    hits = []
    survivors = []
    for x, y in coarse_origins():
        passed, score, landmarks = screen_window(tile, x, y, model, rule)
        if passed:
            hits.append((x, y))
            survivors.append(Survivor(index, level, x, y, False, score, landmarks, window_pixels(tile, x, y)))

    fine = fine_origins(hits)
    for x, y in fine:
        passed, score, landmarks = screen_window(tile, x, y, model, rule)
        if passed:
            survivors.append(Survivor(index, level, x, y, True, score, landmarks, window_pixels(tile, x, y)))
    return ScreenResult(index, level, hits, fine, survivors)


# refinement

def refine_window(survivor, model, rule="clamp"):
    def pixel(column, row):
        return survivor.pixels[WINDOW_SIZE * row + column]
    return run_stages(model, pixel, survivor.landmarks, survivor.score, rule)


@dataclass
class Entry:
    tile: int
    level: int
    anchor: tuple
    serial: int
    count: int = 0
    sum_x: int = 0
    sum_y: int = 0
    best_score: int = 0
    landmark_sums: list = field(default_factory=lambda: [0] * (2 * LANDMARKS))

    def join(self, x, y, score, landmarks):
        if self.count == 0 or score > self.best_score:
            self.best_score = score
        self.count += 1
        self.sum_x += x
        self.sum_y += y
        for landmark, (lx, ly) in enumerate(landmarks):
            self.landmark_sums[2 * landmark] += lx
            self.landmark_sums[2 * landmark + 1] += ly


def detection_record(entry, evicted):
    count = entry.count
    value = entry.tile << DET_TILE_LSB
    value |= entry.level << DET_LEVEL_LSB
    value |= min(count, COUNT_MAX) << DET_COUNT_LSB
    value |= to_field(entry.best_score, SCORE_BITS) << DET_SCORE_LSB
    value |= (4 * entry.sum_x // count) << DET_X_LSB
    value |= (4 * entry.sum_y // count) << DET_Y_LSB
    for index, total in enumerate(entry.landmark_sums):
        value |= (total // (2 * count)) << (DET_LANDMARK_LSB + 6 * index)
    value |= int(evicted) << DET_EVICTED
    return value


def decode_record(value):
    landmarks = [field_bits(value, DET_LANDMARK_LSB + 6 * index, 6) for index in range(2 * LANDMARKS)]
    return {
        "tile": field_bits(value, DET_TILE_LSB, 16),
        "level": field_bits(value, DET_LEVEL_LSB, 4),
        "count": field_bits(value, DET_COUNT_LSB, 6),
        "score": to_signed(value >> DET_SCORE_LSB, SCORE_BITS),
        "x": field_bits(value, DET_X_LSB, 8) / 4,
        "y": field_bits(value, DET_Y_LSB, 8) / 4,
        "landmarks": [(landmarks[2 * j] / 2, landmarks[2 * j + 1] / 2) for j in range(LANDMARKS)],
        "evicted": bool(field_bits(value, DET_EVICTED, 1)),
    }


class MergeTable:

    def __init__(self, merge_dist, min_count):
        self.merge_dist = merge_dist
        self.min_count = min_count
        self.tiles = {}
        self.serial = 0
        self.evictions = 0
        self.drops = 0

    def clusters(self, tile, level):
        return self.tiles.get((tile, level), [None] * MERGE_CLUSTERS)

    def add(self, tile, level, x, y, score, landmarks):
        entries = self.tiles.setdefault((tile, level), [None] * MERGE_CLUSTERS)
        for entry in entries:
            if entry is None:
                continue
            ax, ay = entry.anchor
            if abs(x - ax) <= self.merge_dist and abs(y - ay) <= self.merge_dist:
                entry.join(x, y, score, landmarks)
                return []

        records = []
        if None not in entries:
            oldest = min(range(MERGE_CLUSTERS), key=lambda index: entries[index].serial)
            victim = entries[oldest]
            entries[oldest] = None
            if victim.count >= self.min_count:
                records.append(detection_record(victim, True))
                self.evictions += 1
            else:
                self.drops += 1

        entry = Entry(tile, level, (x, y), self.serial)
        self.serial += 1
        entry.join(x, y, score, landmarks)
        entries[entries.index(None)] = entry
        return records

    def close(self, tile, level):
        records = []
        for entry in self.tiles.pop((tile, level), []):
            if entry is not None and entry.count >= self.min_count:
                records.append(detection_record(entry, False))
        return records


# jobs

def canonical_order(screened):
    events = []
    for result in screened:
        events.extend(("window", result.tile, index) for index in range(len(result.survivors)))
        events.append(("end", result.tile))
    return events


@dataclass
class JobResult:
    screened: list
    late: dict
    records: list
    evictions: int
    drops: int

    def late_survivors(self):
        return sum(1 for passed, _, _ in self.late.values() if passed)


def refine_job(screened, model, order=None, rule="clamp"):
    by_tile = {result.tile: result for result in screened}
    late = {}
    for result in screened:
        for index, survivor in enumerate(result.survivors):
            late[(result.tile, index)] = refine_window(survivor, model, rule)

    table = MergeTable(model.merge_dist, model.min_count)
    records = []
    seen = set()
    for event in canonical_order(screened) if order is None else order:
        if event[0] == "window":
            key = (event[1], event[2])
            if key in seen:
                raise ValueError(f"window {key} taken twice")
            seen.add(key)
            survivor = by_tile[event[1]].survivors[event[2]]
            passed, score, landmarks = late[key]
            if passed:
                records.extend(table.add(survivor.tile, survivor.level, survivor.x, survivor.y, score, landmarks))
        else:
            result = by_tile[event[1]]
            if any((result.tile, index) not in seen for index in range(len(result.survivors))):
                raise ValueError(f"tile {result.tile} ends before its windows retire")
            records.extend(table.close(result.tile, result.level))
    if len(seen) != len(late):
        raise ValueError("order leaves windows out")
    return JobResult(screened, late, records, table.evictions, table.drops)


def run_job(tiles, level, screen_model, refine_model, order=None, screen_rule="wrap"):
    screened = [screen_tile(tile, index, level, screen_model, screen_rule) for index, tile in enumerate(tiles)]
    return refine_job(screened, refine_model, order)


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "record":
        for name, value in decode_record(int(arguments[1], 16)).items():
            print(f"{name:10} {value}")
        return 0
    print("usage: kfd_model.py record HEX", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
