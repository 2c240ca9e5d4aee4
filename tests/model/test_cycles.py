import numpy as np
import pytest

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


# walks of the testbench's bank trees: the root and one of slots 1 and 2 pick
# chain k, which stays in bank k
def bank_chain(chain, length):
    return [0, 1 if chain < 2 else 2] + [4 * i + chain for i in range(1, length + 2)]


def retry_chain(chain, short=12, long=24):
    if chain == 0:
        return [0, 1] + [4 * i for i in range(1, short + 2)]
    if chain == 1:
        return [0, 1] + [4 * i for i in range(short + 2, 2 * short + 3)]
    if chain == 2:
        return [0, 2] + [4 * i + 1 for i in range(1, long + 2)]
    return [0, 2, 6, 10, 14]


def directed_pass(walks, trees, clusters, lanes):
    rtl = settings(lanes=lanes, timing=cycles.RTL_TIMING)
    cycles_per_tree = cycles.score_tree(walks, rtl, cycles.Counts())
    return cycles.pass_length([[cycles_per_tree] * trees] * clusters, rtl)


def test_bench_pass_lengths():
    for lanes in (8, 10):
        batch = 2 * lanes
        spreads = [[(p % lanes + r) % 4 for p in range(batch)] for r in range(1, 5)]
        spreads += [[(p % lanes // 4 + r) % 4 for p in range(batch)] for r in range(5, 9)]
        for chains in [[0] * batch] + spreads:
            assert directed_pass([bank_chain(c, 26) for c in chains], 4, 1, lanes) == 730
        for seventh in range(2):
            chains = [{0: 0, 6: 2, 7: seventh}.get(p % lanes, 3) for p in range(batch)]
            assert directed_pass([retry_chain(c) for c in chains], 6, 1, lanes) == 1010
        assert directed_pass([[0]], 5, 1, lanes) == 184
        assert directed_pass([[0]] * batch, 5, 1, lanes) == 185
        assert directed_pass([[0]] * batch, 5, 4, lanes) == 185


def test_tree_change_with_the_next_tree_complete():
    timing = cycles.RTL_TIMING
    walk = bank_chain(0, 26)
    one = directed_pass([walk] * 20, 1, 1, 10)
    four = directed_pass([walk] * 20, 4, 1, 10)
    # 29 records at 6 cycles, both halves
    assert one == timing.job_end + timing.pass_start + 6 * 29 + timing.first_score
    assert four - one == 3 * (6 * 29 + timing.turnaround)


def test_tree_change_waits_for_the_slot():
    timing = cycles.RTL_TIMING
    result = cycles.run_pass([[6] * 3], 0, 0, settings(lanes=10, timing=timing))
    # tree 1 is read from cycle 1 and tree 2 once the store port is free again
    tail = timing.broadcast - 1 + timing.broadcast_tail
    second = 1 + tail
    third = 1 + timing.broadcast + timing.broadcast_gap + tail
    assert result.trees_done == third + 6
    assert third - (second + 6) > timing.turnaround


def test_tree_limit_is_a_setting():
    scoring = [[40] * 65] * 4
    with pytest.raises(ValueError):
        cycles.run_pass(scoring, 0, 0, settings(lanes=8))
    result = cycles.run_pass(scoring, 0, 0, settings(lanes=8, max_trees=128))
    assert result.trees_done == 2 + 65 * 40 + 64 * 2


def test_full_large_pass_timeline():
    timing = cycles.Timing()
    result = cycles.run_pass([[40] * 128] * 4, 0, 0, settings(lanes=8, max_trees=128))
    # slot 0 holds tree 126 last, so the next tree 0 is read while tree 127 runs
    assert result.trees_done == 2 + 128 * 40 + 127 * 2
    assert result.end == result.trees_done + 64 + timing.drain_tail


def test_reference_workload_at_128_trees():
    rng = np.random.default_rng(1)
    trees = workload.make_trees(rng, 128)
    bins = workload.make_documents(rng, 2 * 64)
    paths, lengths = workload.paths(trees, bins)
    summary = cycles.simulate(paths, lengths, settings(lanes=8, max_trees=128), 2)
    assert summary.trees == 128
    assert summary.tree_cycles <= 52
    with pytest.raises(ValueError):
        cycles.simulate(paths, lengths, settings(lanes=8), 2)
