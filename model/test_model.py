import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import kfd_model as kfd
from kfd_model import Leaf, Model, Node, Probe, Stage

RIGHT = Node(Probe(5, 0, 0), Probe(5, 0, 0), 0)
LEFT = Node(Probe(5, 0, 0), Probe(5, 0, 0), 1)
SHAPE = ((32, 38), (64, 38), (48, 56), (30, 74), (66, 74))


def leaf(score, offsets=None):
    return Leaf(score, tuple(offsets or [(0, 0)] * 5))


def flat_pixel(value):
    return lambda x, y: value


# probe coordinates

@pytest.mark.parametrize("landmark, offset, wrapped, clamped", [
    (0, -16, 8, 0),
    (95, 15, 14, 23),
    (95, 1, 0, 23),
    (0, -1, 23, 0),
    (3, 0, 0, 0),
    (4, 0, 1, 1),
    (48, 11, 23, 23),
    (48, 12, 0, 23),
])
def test_probe_coordinate(landmark, offset, wrapped, clamped):
    assert kfd.probe_coordinate(landmark, offset, "wrap") == wrapped
    assert kfd.probe_coordinate(landmark, offset, "clamp") == clamped


def test_landmark_above_four_is_origin():
    landmarks = ((95, 95),) * 5
    assert kfd.probe_point(Probe(6, -3, 2), landmarks, "wrap") == (21, 2)
    assert kfd.probe_point(Probe(6, -3, 2), landmarks, "clamp") == (0, 2)


def test_rule_for_each_axis():
    landmarks = ((0, 95),) * 5
    assert kfd.probe_point(Probe(0, -1, 1), landmarks, ("wrap", "clamp")) == (23, 23)
    assert kfd.probe_point(Probe(0, -1, 1), landmarks, ("clamp", "wrap")) == (0, 0)
    assert kfd.probe_point(Probe(0, -1, 1), landmarks, lambda value: value) == (-1, 24)


# nodes and leaves

def test_node_encoding():
    node = Node(Probe(1, -16, 15), Probe(7, -1, 0), -256)
    assert node.encode() == 0x4001FEF81
    assert Node.decode(0x4001FEF81) == node


def test_leaf_encoding():
    value = Leaf(-1, ((-16, 15), (0, 0), (0, 0), (0, 0), (1, -1))).encode()
    assert value & 0x3FFF == 0x3FFF
    assert (value >> 14) & 0x1F == 0x10
    assert (value >> 19) & 0x1F == 0x0F
    assert (value >> 54) & 0x1F == 0x01
    assert (value >> 59) & 0x1F == 0x1F


def test_node_branches_right_on_equal():
    pixels = {(0, 0): 100, (1, 0): 90}
    pixel = lambda x, y: pixels.get((x, y), 0)
    node = Node(Probe(5, 0, 0), Probe(5, 1, 0), 10)
    assert kfd.node_right(node, pixel, SHAPE, "wrap")
    node = Node(Probe(5, 0, 0), Probe(5, 1, 0), 11)
    assert not kfd.node_right(node, pixel, SHAPE, "wrap")
    node = Node(Probe(5, 1, 0), Probe(5, 0, 0), -10)
    assert kfd.node_right(node, pixel, SHAPE, "wrap")


def test_leaf_index():
    pixel = flat_pixel(0)
    assert kfd.leaf_of_tree((RIGHT,) * 7, pixel, SHAPE, "wrap") == 7
    assert kfd.leaf_of_tree((LEFT,) * 7, pixel, SHAPE, "wrap") == 0
    # left at node 0, right at node 1, left at node 4: leaf 2 (n = 4)
    nodes = (LEFT, RIGHT, RIGHT, RIGHT, LEFT, RIGHT, RIGHT)
    assert kfd.leaf_of_tree(nodes, pixel, SHAPE, "wrap") == 2
    # right, left, right: node 5 branches right, leaf 5
    nodes = (RIGHT, LEFT, LEFT, LEFT, LEFT, RIGHT, LEFT)
    assert kfd.leaf_of_tree(nodes, pixel, SHAPE, "wrap") == 5


def test_leaf_address_is_eight_per_tree():
    nodes = (RIGHT, LEFT, LEFT, LEFT, LEFT, RIGHT, LEFT)
    leaves = {8 * 3 + k: leaf(k) for k in range(8)}
    model = Model({3: nodes}, leaves, [Stage(3, 1, -100)], SHAPE)
    passed, score, _ = kfd.run_stages(model, flat_pixel(0), SHAPE, 0, "wrap")
    assert passed and score == 5


# stages

def test_offsets_apply_at_stage_end():
    # tree 1 tests the pixel under landmark 0; a move applied at once would shift it
    pixels = {(8, 9): 200}
    pixel = lambda x, y: pixels.get((x, y), 0)
    test = Node(Probe(0, 0, 0), Probe(5, 0, 0), 100)
    nodes = (test, test, test, test, test, test, test)
    leaves = {}
    for tree in (0, 1):
        for k in range(8):
            leaves[8 * tree + k] = leaf(10 * k, [(4, 0)] + [(0, 0)] * 4)
    model = Model({0: nodes, 1: nodes}, leaves, [Stage(0, 2, 0)], ((32, 36),) + SHAPE[1:])
    passed, score, landmarks = kfd.run_stages(model, pixel, model.shape, 0, "wrap")
    assert score == 140
    assert landmarks[0] == (40, 36)


def test_landmarks_saturate():
    leaves = {k: leaf(0, [(-16, 15), (15, -16), (0, 0), (0, 0), (0, 0)]) for k in range(8)}
    model = Model({0: (RIGHT,) * 7}, leaves, [Stage(0, 1, 0), Stage(0, 1, 0)], ((1, 94), (94, 1)) + SHAPE[2:])
    passed, score, landmarks = kfd.run_stages(model, flat_pixel(0), model.shape, 0, "wrap")
    assert passed
    assert landmarks[0] == (0, 95)
    assert landmarks[1] == (95, 0)


def test_stage_threshold_is_inclusive():
    leaves = {k: leaf(7) for k in range(8)}
    model = Model({0: (RIGHT,) * 7}, leaves, [Stage(0, 1, 7)], SHAPE)
    assert kfd.run_stages(model, flat_pixel(0), SHAPE, 0, "wrap")[0]
    model = Model({0: (RIGHT,) * 7}, leaves, [Stage(0, 1, 8)], SHAPE)
    assert not kfd.run_stages(model, flat_pixel(0), SHAPE, 0, "wrap")[0]


def test_score_is_cumulative_across_stages():
    leaves = {k: leaf(5) for k in range(8)}
    model = Model({0: (RIGHT,) * 7}, leaves, [Stage(0, 1, 5), Stage(0, 1, 10), Stage(0, 1, 16)], SHAPE)
    passed, score, _ = kfd.run_stages(model, flat_pixel(0), SHAPE, 0, "wrap")
    assert not passed and score == 15
    passed, score, _ = kfd.run_stages(model, flat_pixel(0), SHAPE, 1, "wrap")
    assert passed and score == 16


def test_no_stages_pass_at_once():
    model = Model({}, {}, [], SHAPE)
    assert kfd.run_stages(model, flat_pixel(0), SHAPE, 0, "wrap") == (True, 0, SHAPE)


# search

def test_coarse_grid():
    origins = kfd.coarse_origins()
    assert len(origins) == 121
    assert origins[:3] == [(0, 0), (4, 0), (8, 0)]
    assert origins[11] == (0, 4)
    assert origins[-1] == (40, 40)


def test_fine_origins_of_one_hit():
    assert kfd.fine_origins([(20, 20)]) == [(18, 18), (20, 18), (22, 18), (18, 20), (22, 20),
                                            (18, 22), (20, 22), (22, 22)]
    assert kfd.fine_origins([(0, 0)]) == [(2, 0), (0, 2), (2, 2)]
    assert kfd.fine_origins([(40, 40)]) == [(38, 38), (40, 38), (38, 40)]


def test_fine_origins_of_adjacent_hits():
    origins = kfd.fine_origins([(16, 16), (20, 16)])
    assert origins == [(14, 14), (16, 14), (18, 14), (20, 14), (22, 14),
                       (14, 16), (18, 16), (22, 16),
                       (14, 18), (16, 18), (18, 18), (20, 18), (22, 18)]
    assert len(kfd.fine_origins([(16, 16), (20, 16), (16, 20), (20, 20)])) == 21


# formats

def test_tile_words():
    tile = [[(row + 3 * column) & 0xFF for column in range(64)] for row in range(64)]
    words = kfd.tile_words(tile)
    assert len(words) == 256
    assert (words[5] >> 8) & 0xFF == tile[1][17]
    assert words[255] >> 120 == tile[63][63]
    assert kfd.tile_from_words(words) == kfd.normalize_tile(tile)


def test_survivor_header_and_beats():
    pixels = tuple(range(256)) + tuple(range(256)) + tuple(range(64))
    survivor = kfd.Survivor(0x1234, 9, 40, 2, True, -1, ((95, 0),) + ((0, 95),) * 4, pixels)
    header = survivor.header()
    assert header & 0x7F == 95
    assert (header >> 7) & 0x7F == 0
    assert (header >> 21) & 0x7F == 95
    assert (header >> 70) & 0x3FFFFF == 0x3FFFFF
    assert (header >> 92) & 0x3F == 40
    assert (header >> 98) & 0x3F == 2
    assert (header >> 104) & 1 == 1
    assert (header >> 105) & 0xF == 9
    assert header >> 109 == 0x1234
    beats = survivor.beats()
    assert len(beats) == 36
    assert beats[16] & 0xFF == 0
    assert beats[35] >> 120 == 63


def test_config_writes_round_trip():
    nodes = (Node(Probe(1, -16, 15), Probe(7, -1, 0), -256),) + (RIGHT,) * 6
    leaves = {8 * 63 + k: leaf(k - 4, [(k, -k)] * 5) for k in range(8)}
    model = Model({63: nodes}, leaves, [Stage(63, 1, -5)], ((1, 94), (94, 1), (0, 0), (95, 95), (48, 48)))
    space = kfd.ConfigSpace("screen")
    for address, data in kfd.config_writes(model, "screen"):
        space.write(address, data)
    assert space.model() == model

    space.reset()
    assert space.model().stages == []
    assert space.model().trees == model.trees
    for address, data in kfd.register_writes(model, "screen"):
        space.write(address, data)
    assert space.model() == model


def test_node_word_written_on_last_part():
    space = kfd.ConfigSpace("refine")
    for part in range(7):
        space.write(8 * 100 + part, part + 1)
    assert 100 not in space.node_memory
    space.write(8 * 100 + 7, 0xFF)
    word = space.node_memory[100]
    assert word & 0xFFFFFFFF == 1
    assert word >> 224 == 0xFF
    space = kfd.ConfigSpace("screen")
    space.write(8 * 100 + 7, 1)
    assert space.node_memory == {}


# merge and records

def test_merge_follows_the_anchor():
    table = kfd.MergeTable(2, 1)
    table.add(0, 1, 10, 10, 5, SHAPE)
    table.add(0, 1, 12, 12, 9, SHAPE)
    table.add(0, 1, 13, 10, 1, SHAPE)
    assert [entry.count for entry in table.clusters(0, 1)[:2]] == [2, 1]
    assert table.clusters(0, 1)[1].anchor == (13, 10)


def test_merge_takes_lowest_matching_entry():
    table = kfd.MergeTable(2, 1)
    table.add(0, 1, 10, 10, 0, SHAPE)
    table.add(0, 1, 14, 10, 0, SHAPE)
    table.add(0, 1, 12, 10, 0, SHAPE)
    assert [entry.count for entry in table.clusters(0, 1)[:2]] == [2, 1]


def test_merge_keeps_tiles_and_levels_apart():
    table = kfd.MergeTable(15, 1)
    table.add(0, 1, 10, 10, 0, SHAPE)
    table.add(1, 1, 10, 10, 0, SHAPE)
    table.add(0, 2, 10, 10, 0, SHAPE)
    for tile, level in ((0, 1), (1, 1), (0, 2)):
        clusters = table.clusters(tile, level)
        assert clusters[0].count == 1 and clusters[0].tile == tile and clusters[0].level == level
        assert clusters[1:] == [None] * (kfd.MERGE_CLUSTERS - 1)


def test_eviction_of_the_oldest_of_the_tile():
    table = kfd.MergeTable(0, 2)
    table.add(0, 1, 0, 0, 3, SHAPE)
    table.add(0, 1, 0, 0, 4, SHAPE)
    for index in range(1, kfd.MERGE_CLUSTERS):
        assert table.add(0, 1, 2 * index, 0, 0, SHAPE) == []
    for index in range(kfd.MERGE_CLUSTERS + 4):
        assert table.add(1, 1, 2 * index, 0, 0, SHAPE) == []
    records = table.add(0, 1, 0, 40, 0, SHAPE)
    assert len(records) == 1
    fields = kfd.decode_record(records[0])
    assert fields["evicted"] and fields["count"] == 2 and fields["score"] == 4
    assert table.clusters(0, 1)[0].anchor == (0, 40)
    assert table.evictions == 1
    assert table.drops == 4

    assert table.add(0, 1, 2, 40, 0, SHAPE) == []
    assert table.drops == 5
    assert table.clusters(0, 1)[1].anchor == (2, 40)


def test_close_sends_in_entry_order():
    table = kfd.MergeTable(0, 2)
    for x in (10, 20, 30, 20, 10):
        table.add(0, 1, x, 0, 0, SHAPE)
    table.add(1, 1, 10, 0, 0, SHAPE)
    records = table.close(0, 1)
    assert [kfd.decode_record(record)["x"] for record in records] == [10.0, 20.0]
    assert table.clusters(0, 1) == [None] * kfd.MERGE_CLUSTERS
    assert table.clusters(1, 1)[0].anchor == (10, 0)


def test_record_means_floor():
    table = kfd.MergeTable(3, 1)
    landmarks = [((1, 3),) * 5, ((2, 0),) * 5, ((2, 0),) * 5]
    for (x, y), points, score in zip(((10, 11), (12, 11), (12, 12)), landmarks, (-5, -3, -9)):
        table.add(7, 3, x, y, score, points)
    record = table.close(7, 3)[0]
    assert record & 0xFFFF == 7
    assert (record >> 16) & 0xF == 3
    assert (record >> 20) & 0x3F == 3
    assert kfd.to_signed(record >> 26, 22) == -3
    assert (record >> 48) & 0xFF == 45
    assert (record >> 56) & 0xFF == 45
    assert (record >> 64) & 0x3F == 0
    assert (record >> 70) & 0x3F == 0
    assert record >> 127 == 0


def test_count_saturates_but_means_do_not():
    table = kfd.MergeTable(15, 1)
    for index in range(70):
        table.add(0, 0, 20 if index < 35 else 10, 0, 0, ((95, 95),) * 5)
    record = table.close(0, 0)[0]
    assert (record >> 20) & 0x3F == 63
    assert (record >> 48) & 0xFF == 60
    assert (record >> 64) & 0x3F == 47


def test_tile_end_before_its_windows_is_refused():
    tile = [[0] * 64 for _ in range(64)]
    screened = [kfd.screen_tile(tile, 0, 0, Model({}, {}, [], SHAPE))]
    with pytest.raises(ValueError):
        kfd.refine_job(screened, Model({}, {}, [], SHAPE, 0, 1), [("end", 0)] + [("window", 0, 0)])


# the margin case tells the rules apart

def margin_records(screen_rule, refine_rule):
    screen, refine = gen_cases.margin_models()
    tile = gen_cases.mark_windows(random.Random(1), [("wrap", (0, 0)), ("clamp", (20, 20))])
    screened = [kfd.screen_tile(tile, 0, 1, screen, screen_rule)]
    return kfd.refine_job(screened, refine, rule=refine_rule).records


def test_margin_windows_need_both_rules():
    origins = [kfd.decode_record(record)["x"] for record in margin_records("wrap", "clamp")]
    assert origins == [0.0]
    assert [kfd.decode_record(record)["x"] for record in margin_records("clamp", "clamp")] == [20.0]
    assert margin_records("wrap", "wrap") == []


# margin case of the clamp ECO

def test_address_rule_is_the_clamp():
    for value in range(-16, 39):
        assert gen_cases.CLAMP(value) == kfd.clamp(value, 0, 23)
    assert gen_cases.address_rule(low_test=-1)(-1) == 23
    assert gen_cases.address_rule(high_test=25)(24) == 24


def test_margin_case_tells_the_clamp_from_near_misses():
    case = gen_cases.clamp_case(random.Random(gen_cases.SEED + 12))
    job = case.jobs[0]
    for rule in ("clamp", "wrap"):
        result = kfd.run_job(job.tiles(case), job.level, job.screen, job.refine, screen_rule=rule)
        gen_cases.check_case(case, [result], rule)
        assert len(result.records) == 2 * len(case.tiles)
    assert not gen_cases.near_misses_show(case, job, result, "wrap", {"clamp": ("clamp", "clamp")})


# stage table model

def test_wide_stage_saturates_from_far_below():
    leaves = {8 * tree + 7: leaf(1, [(-16, -16)] * 5) for tree in range(33)}
    model = Model({tree: (RIGHT,) * 7 for tree in range(33)}, leaves, [Stage(0, 33, 0)], ((95, 16),) * 5)
    passed, score, landmarks = kfd.run_stages(model, flat_pixel(0), model.shape, 0, "wrap")
    assert passed and score == 33
    assert landmarks == ((0, 0),) * 5


def test_writes_leave_out_missing_leaves():
    full = Model({2: (RIGHT,) * 7}, {16 + k: leaf(k) for k in range(8)}, [Stage(2, 1, 0)], SHAPE)
    assert gen_cases.memory_writes(full) == kfd.memory_writes(full)
    sparse = Model(full.trees, {23: leaf(7)}, full.stages, SHAPE)
    leaf_writes = [address for address, _ in gen_cases.memory_writes(sparse) if address >= kfd.CFG_LEAF_BASE]
    assert leaf_writes == [kfd.CFG_LEAF_BASE + 46, kfd.CFG_LEAF_BASE + 47]


def test_threshold_first_order_gives_the_same_registers():
    screen, refine = gen_cases.stage_models(random.Random(3))
    for model, partition in ((screen, "screen"), (refine, "refine")):
        writes = gen_cases.register_writes(model, partition, True)
        assert sorted(writes) == sorted(kfd.register_writes(model, partition))
        assert writes[:3] == [(kfd.CFG_STAGE_BASE + 62, kfd.to_field(model.stages[15].threshold, 22)),
                              (kfd.CFG_STAGE_BASE + 61, model.stages[15].tree_count),
                              (kfd.CFG_STAGE_BASE + 60, model.stages[15].first_tree)]


def test_every_stage_field_changes_the_records():
    screen, refine = gen_cases.stage_models(random.Random(3))
    assert len(screen.stages) == len(refine.stages) == kfd.STAGES
    assert sum(stage.tree_count for stage in screen.stages) == kfd.EARLY_TREES
    assert gen_cases.check_stage_tables(gen_cases.Job(screen, refine, 5))


# committed cases

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


@pytest.mark.parametrize("folder", sorted(path for path in CASES.iterdir() if path.is_dir()),
                         ids=lambda path: path.name)
def test_case_files_follow_the_model(folder):
    words = read_hex(folder / "tiles.hex")
    tiles = [kfd.tile_from_words(words[256 * index:256 * index + 256]) for index in range(len(words) // 256)]
    table = read_hex(folder / "job.hex")
    screen = kfd.ConfigSpace("screen")
    refine = kfd.ConfigSpace("refine")
    for job in range(table[0]):
        first, count, level, screen_lines, screen_registers, refine_lines, refine_registers, records, evictions, \
            drops = table[1 + 14 * job:11 + 14 * job]
        for space, name, lines, registers in ((screen, "screen", screen_lines, screen_registers),
                                              (refine, "refine", refine_lines, refine_registers)):
            writes = read_hex(folder / f"job{job}_{name}.hex")
            assert len(writes) == lines
            assert all(write >> 32 >= kfd.CFG_REGISTER_BASE for write in writes[lines - registers:])
            for write in writes:
                space.write(write >> 32, write & 0xFFFFFFFF)

        result = kfd.run_job(tiles[first:first + count], level, screen.model(), refine.model())
        expected = read_hex(folder / f"job{job}_expected.hex")
        assert len(expected) == records == len(result.records)
        assert (result.evictions, result.drops) == (evictions, drops)
        mask = ~(1 << kfd.DET_EVICTED) if evictions else -1
        assert sorted(record & mask for record in result.records) == sorted(expected)
