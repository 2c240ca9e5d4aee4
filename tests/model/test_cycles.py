import numpy as np

from model import cycles, workload


def settings(**changes):
    return cycles.Settings(**changes)


def test_merged_walks_take_the_bare_loop():
    walk = [0, 1, 3, 7, 15, 31, 63]
    counts = cycles.Counts()
    finish = cycles.score_tree([walk] * 16, settings(lanes=8, phase=1), counts)
    # last grant of half 1 at 37, its step 5 cycles later
    assert finish == 42
    assert counts.retries == 0 and counts.lane_waits == 0
    assert counts.merged == 14 * 7


def test_bank_conflict_costs_one_retry():
    first = [0, 1, 3, 7]
    second = [0, 1, 3, 11]
    counts = cycles.Counts()
    finish = cycles.score_tree([first, second], settings(lanes=2, phase=1), counts)
    assert cycles.bank_modulo(7) == cycles.bank_modulo(11)
    assert counts.retries == 1 and finish == 18 + 1 + 5


def test_lane_port_serves_one_document():
    walk = [0, 2, 6]
    counts = cycles.Counts()
    finish = cycles.score_tree([walk, walk], settings(lanes=1, phase=0), counts)
    assert counts.lane_waits == 1 and finish == 12 + 1 + 5


def test_grandchildren_never_conflict_in_modulo():
    for node in range(31):
        banks = {cycles.bank_modulo(4 * node + 3 + i) for i in range(4)}
        assert len(banks) == 4


def test_folded_mappings_keep_one_record_per_bank_per_beat():
    for bank_of in cycles.MAPPINGS.values():
        for beat in range(32):
            assert sorted(bank_of(4 * beat + b) for b in range(4)) == [0, 1, 2, 3]


def test_pass_timeline():
    timing = cycles.Timing()
    result = cycles.run_pass([[40, 40]] * 4, 0, 0, settings(lanes=8, timing=timing))
    # tree 0 from 2 to 42, tree 1 from 44 to 84, drain of 64 scores
    assert result.trees_done == 84
    assert result.end == 84 + 64 + timing.drain_tail


def test_slow_broadcast_holds_the_tree():
    timing = cycles.Timing(broadcast_tail=30)
    result = cycles.run_pass([[10, 10, 10]] * 4, 0, 0, settings(lanes=8, timing=timing))
    # tree 2 is read once the engine has sent tree 1 (cycle 33), long after tree 0 was released
    assert result.trees_done == 33 + 31 + 30 + 10


def test_reference_workload_meets_52_at_8_lanes():
    rng = np.random.default_rng(1)
    trees = workload.make_trees(rng)
    bins = workload.make_documents(rng, 2 * 64)
    paths, lengths = workload.paths(trees, bins)
    summary = cycles.simulate(paths, lengths, settings(lanes=8), 2)
    assert summary.tree_cycles <= 52
    assert 0.05 < summary.retry_rate < 0.25
    assert summary.gap == 64 + cycles.Timing().drain_tail


def test_odd_tree_count_prefetches_after_the_last_tree():
    timing = cycles.Timing()
    tail = timing.broadcast - 1 + timing.broadcast_tail
    result = cycles.run_pass([[40, 40, 40]] * 4, 0, 0, settings(lanes=8, timing=timing))
    # slot 0 holds tree 2 last, so the next tree 0 is read after its release
    following = result.trees_done + timing.release + tail
    assert result.trees_done == 2 + 40 + 2 + 40 + 2 + 40
    assert result.end == max(result.trees_done + 64 + timing.drain_tail, following)
