import numpy as np
import pytest

from model import ecc, ugento, workload

MISSING = ugento.MISSING


def stump(feature, threshold, default_right, left_value, right_value):
    tree = [0] * ugento.SLOTS
    tree[0] = ugento.internal_record(feature, threshold, 1, 2, default_right)
    tree[1] = ugento.leaf_record(left_value)
    tree[2] = ugento.leaf_record(right_value)
    return tree


def document(**bins):
    features = [0] * ugento.FEATURES
    for name, value in bins.items():
        features[int(name[1:])] = value
    return features


@pytest.mark.parametrize("bin_value,default_right,expected", [
    (40, 0, -5), (41, 0, 7), (0, 1, -5), (254, 0, 7), (MISSING, 0, -5), (MISSING, 1, 7),
])
def test_stump_direction(bin_value, default_right, expected):
    tree = stump(200, 40, default_right, -5, 7)
    assert ugento.walk(tree, document(f200=bin_value)).value == expected


def test_threshold_254_and_missing():
    tree = stump(3, 254, 1, 1, 2)
    assert ugento.walk(tree, document(f3=254)).value == 1
    assert ugento.walk(tree, document(f3=MISSING)).value == 2


def test_leaf_sign_extension():
    assert ugento.leaf_value(ugento.leaf_record(-32768)) == -32768
    assert ugento.leaf_value(ugento.leaf_record(32767)) == 32767
    assert ugento.leaf_value(0x8000_FFFF) == -1


def test_sum_wraps_with_base_score():
    trees = [stump(0, 0, 0, 32767, 32767)] * 3
    stored = ugento.store_model(trees)
    for base, expected in [(0x7FFF0000, 0x80007FFD), (0x80000000, 0x80017FFD),
                           (0xFFFFFFFF, 0x00017FFC)]:
        passes = ugento.score_stream(stored, [[document()]], base_score=base)
        assert passes[0].beats[0].score == expected

    negative = [stump(0, 0, 0, -32768, 0)] * 3
    passes = ugento.score_stream(ugento.store_model(negative), [[document()]], base_score=0x80000000)
    assert passes[0].beats[0].score == 0x7FFE8000


def chain(length_internal, close_loop):
    tree = [ugento.leaf_record(9)] * ugento.SLOTS
    for slot in range(length_internal):
        following = (slot + 1) % ugento.SLOTS
        tree[slot] = ugento.internal_record(0, 0, following, following, 0)
    if close_loop:
        tree[ugento.SLOTS - 1] = ugento.internal_record(0, 0, 0, 0, 0)
    return tree


def test_step_bound_edge():
    reached = ugento.walk(chain(127, False), document())
    assert (reached.value, reached.bounded, len(reached.slots)) == (9, False, 128)

    ended = ugento.walk(chain(127, True), document())
    assert (ended.value, ended.bounded, len(ended.slots)) == (0, True, 128)

    loop = [ugento.internal_record(0, 0, 0, 0, 0)] * ugento.SLOTS
    assert ugento.walk(loop, document()).bounded


def test_document_packing():
    features = list(range(256))
    features[255] = MISSING
    beats = ugento.document_beats(features)
    assert len(beats) == 16
    assert beats[0] >> 72 & 0xFF == 9
    assert beats[3] >> 64 & 0xFF == 56
    assert ugento.features_from_beats(beats) == features


def test_model_beats_round_trip():
    trees = [[(t << 16) | r for r in range(ugento.SLOTS)] for t in range(3)]
    beats = ugento.model_beats(trees)
    assert len(beats) == 96
    assert beats[33] >> 64 & 0xFFFFFFFF == (1 << 16) | 6
    loaded = ugento.load_model(beats)
    assert loaded.trees == trees and not loaded.format_error


def test_model_format_errors():
    short = ugento.load_model([0] * 40)
    assert len(short.trees) == 2 and short.format_error
    assert short.trees[1][31] == 0 and short.trees[1][32] is None

    long = ugento.load_model([0] * (ugento.MAX_TREES * 32 + 5))
    assert len(long.trees) == 64 and long.format_error


def test_inject_register():
    assert ugento.inject_register(0x0002_0045) == ([5], 2)
    assert ugento.inject_register(0x0003_6670) == ([48, 38], 3)
    assert ugento.inject_register(0x0000_2605) == ([], 0)
    assert ugento.flip(0, [48]) == 0


def test_stream_tags_passes_and_last():
    trees = [stump(0, 10, 0, 1, 2)]
    stored = ugento.store_model(trees)
    jobs = [[document(f0=5)] * 70, [document(f0=50)] * 3]
    passes = ugento.score_stream(stored, jobs, lanes=8, next_tag=0xFFFFFFFE)
    assert [len(p.beats) for p in passes] == [64, 6, 3]
    assert [p.clusters for p in passes] == [4, 1, 1]
    beats = [b for p in passes for b in p.beats]
    assert [b.tag for b in beats[:3]] == [0xFFFFFFFE, 0xFFFFFFFF, 0]
    assert [i for i, b in enumerate(beats) if b.last] == [69, 72]
    assert beats[0].score == 1 and beats[72].score == 2
    assert not any(b.error for b in beats)


def test_error_marks():
    trees = [stump(0, 10, 0, 1, 2), chain(127, True)]
    jobs = [[document(f0=5)] * 2]
    clean = ugento.score_stream(ugento.store_model(trees[:1]), jobs)
    assert not clean[0].beats[0].error

    bounded = ugento.score_stream(ugento.store_model(trees), jobs + jobs)
    assert all(b.error for p in bounded for b in p.beats)
    assert bounded[0].bounded and not bounded[0].double

    single = ugento.score_stream(ugento.store_model(trees[:1], {(0, 0): [17]}), jobs)
    assert [b.score for b in single[0].beats] == [1, 1] and not single[0].error

    double = ugento.store_model(trees[:1], {(0, 1): [0, 38]})
    marked = ugento.score_stream(double, jobs + jobs)
    assert all(b.error for p in marked for b in p.beats) and marked[1].double
    assert ugento.broadcast_counts(double, 2) == (0, 3)


def test_record_with_double_error_is_used_as_read():
    stored = ugento.store_model([stump(0, 10, 0, 1, 2)], {(0, 1): [0, 1]})
    result = ugento.score_stream(stored, [[document(f0=5)]])
    assert result[0].beats[0].score == 2 and result[0].beats[0].error


def test_workload_shape_and_seed():
    first = workload.make_trees(np.random.default_rng(5), 2)
    again = workload.make_trees(np.random.default_rng(5), 2)
    assert first == again
    tree = first[0]
    assert all(not ugento.is_leaf(tree[n]) for n in range(63))
    assert all(ugento.is_leaf(tree[n]) for n in range(63, 127))
    assert tree[5] >> 7 & 0x7F == 11 and tree[5] & 0x7F == 12

    bins = workload.make_documents(np.random.default_rng(5), 400)
    assert abs((bins == MISSING).mean() - 1 / 16) < 0.005
    assert (workload.make_documents(np.random.default_rng(5), 10) == bins[:10]).all()


def test_vector_walk_matches_reference_walk():
    rng = np.random.default_rng(3)
    trees = workload.make_trees(rng, 8)
    bins = workload.make_documents(rng, 24)
    paths, lengths = workload.paths(trees, bins)
    assert (lengths == 7).all()
    for d in range(len(bins)):
        for t, tree in enumerate(trees):
            walk = ugento.walk(tree, [int(b) for b in bins[d]])
            assert walk.slots == list(paths[d, t, :lengths[d, t]])


def test_large_model_format_rule():
    full = ugento.load_model([0] * (128 * 32), max_trees=128)
    assert len(full.trees) == 128 and not full.format_error

    over = ugento.load_model([0] * (128 * 32 + 1), max_trees=128)
    assert len(over.trees) == 128 and over.format_error

    half = ugento.load_model([0] * (64 * 32), max_trees=128)
    assert len(half.trees) == 64 and not half.format_error

    release = ugento.load_model([0] * (128 * 32))
    assert len(release.trees) == 64 and release.format_error


@pytest.mark.parametrize("count", [65, 128])
def test_large_models_score_every_tree(count):
    rng = np.random.default_rng(count)
    trees = workload.make_trees(rng, count)
    documents = [[int(b) for b in row] for row in workload.make_documents(rng, 24)]
    beats = ugento.model_beats(trees)

    loaded = ugento.load_model(beats, max_trees=128)
    assert loaded.trees == trees and not loaded.format_error
    passes = ugento.score_stream(ugento.store_model(loaded.trees), [documents], lanes=10)
    scores = [b.score for p in passes for b in p.beats]
    expected = [sum(ugento.walk(tree, d).value for tree in trees) & ugento.MASK32 for d in documents]
    assert scores == expected
    assert not any(b.error for p in passes for b in p.beats)

    # the release keeps the first 64 trees and flags the model
    cut = ugento.load_model(beats)
    assert cut.trees == trees[:64] and cut.format_error
    first = ugento.score_stream(ugento.store_model(cut.trees), [documents], lanes=10)
    assert [b.score for p in first for b in p.beats] != scores


def test_errors_in_the_upper_trees():
    trees = [stump(0, 10, 0, 1, 2)] * 128
    jobs = [[document(f0=5)] * 2]

    single = ugento.store_model(trees, {(64, 0): [17], (127, 2): [38]})
    result = ugento.score_stream(single, jobs + jobs)
    assert [b.score for p in result for b in p.beats] == [128] * 4
    assert not any(p.error for p in result)
    assert ugento.broadcast_counts(single, 2) == (4, 0)

    double = ugento.store_model(trees, {(100, 1): [0, 33]})
    marked = ugento.score_stream(double, jobs + jobs)
    assert all(p.double and p.error for p in marked)
    # tree 100's left leaf is used as read, with bit 0 flipped to a value of 0
    assert [b.score for p in marked for b in p.beats] == [127] * 4
    assert ugento.broadcast_counts(double, 2) == (0, 2)
