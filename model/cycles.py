from dataclasses import dataclass, field

from . import ugento

BANKS = 4


def bank_modulo(record):
    return record & 3


def bank_xor(record):
    return (record ^ record >> 2 ^ record >> 4) & 3


def bank_rotate(record):
    return (record + (record >> 2)) & 3


# Every mapping keeps address {slot, record div 4}, so broadcast beat k still
# writes one record into each bank at one address.
MAPPINGS = {"modulo": bank_modulo, "xor": bank_xor, "rotate": bank_rotate}
POLICIES = ("lane", "rotate", "retry", "merge")


# Cycle counts that the loop and the port registers set. turnaround runs from
# the last step of a tree to the first issue of the next, release from that
# step to the first store read, broadcast_gap counts the idle cycles of the
# store port between two broadcasts, broadcast_tail runs from the last store
# read to the first issue from the new slot, and drain_tail from the last step
# of a pass to the next ctl_pass_start, less one cycle per score. job_end runs
# from the feature beat that ends a job to ctl_pass_start, and first_score
# from the last step of a pass to its first score at the port.
@dataclass
class Timing:
    loop: int = 6
    issue_to_step: int = 5
    turnaround: int = 2
    pass_start: int = 2
    release: int = 3
    broadcast: int = 32
    broadcast_gap: int = 0
    broadcast_tail: int = 6
    drain_tail: int = 5
    write_cycles_per_document: int = 32
    job_end: int = 10
    first_score: int = 13


# The defaults are the planning values, which the throughput runs were made
# with. The RTL's drain gives a cluster its credits only after the cluster
# before it has sent its last score, hence the tail of 32 for four clusters.
RTL_TIMING = Timing(pass_start=5, release=5, broadcast_gap=6, broadcast_tail=10, drain_tail=32)


@dataclass
class Settings:
    lanes: int = 8
    mapping: str = "modulo"
    phase: int = 1
    policy: str = "retry"
    timing: Timing = field(default_factory=Timing)
    max_trees: int = ugento.MAX_TREES


@dataclass
class Counts:
    requests: int = 0
    retries: int = 0
    lane_waits: int = 0
    grants: int = 0
    merged: int = 0


def score_tree(walks, settings, counts):
    """Cycles from the first issue of a tree to the last document's step.

    walks holds the slot sequence of each active document, document p in lane
    p mod LANES, half p div LANES.
    """
    lanes = settings.lanes
    timing = settings.timing
    bank_of = MAPPINGS[settings.mapping]
    policy = settings.policy

    count = len(walks)
    level = [0] * count
    ready = [settings.phase * (p // lanes) for p in range(count)]
    waited = [False] * count
    by_lane = [[p for p in (lane, lane + lanes) if p < count] for lane in range(lanes)]
    pointer = [0] * BANKS
    remaining = count
    finish = 0
    cycle = 0

    while remaining:
        # one request per lane, oldest first
        requests = []
        for lane, documents in enumerate(by_lane):
            candidates = [p for p in documents if level[p] < len(walks[p]) and ready[p] <= cycle]
            if not candidates:
                continue
            chosen = min(candidates, key=lambda p: (ready[p], p))
            counts.lane_waits += len(candidates) - 1
            requests.append((lane, chosen, walks[chosen][level[chosen]]))

        if not requests:
            cycle = min(ready[p] for p in range(count) if level[p] < len(walks[p]))
            continue

        # one node per bank, with merge
        by_bank = {}
        for lane, p, node in requests:
            by_bank.setdefault(bank_of(node), []).append((lane, p, node))
        for bank, entries in by_bank.items():
            if policy == "lane":
                winner = min(entries, key=lambda e: e[0])
            elif policy == "rotate":
                winner = min(entries, key=lambda e: (e[0] - pointer[bank]) % lanes)
                pointer[bank] = (winner[0] + 1) % lanes
            elif policy == "retry":
                winner = min(entries, key=lambda e: (not waited[e[1]], e[0]))
            else:
                tally = {}
                for entry in entries:
                    tally[entry[2]] = tally.get(entry[2], 0) + 1
                winner = min(entries, key=lambda e: (-tally[e[2]], e[0]))
            node = winner[2]
            counts.grants += 1
            for lane, p, requested in entries:
                counts.requests += 1
                if requested != node:
                    counts.retries += 1
                    waited[p] = True
                    continue
                counts.merged += requested == node and p != winner[1]
                waited[p] = False
                level[p] += 1
                if level[p] == len(walks[p]):
                    remaining -= 1
                    finish = max(finish, cycle + timing.issue_to_step)
                else:
                    ready[p] = cycle + timing.loop
        cycle += 1

    return finish


@dataclass
class PassResult:
    start: int
    trees_done: int
    end: int


def cluster_tree_cycles(paths, lengths, settings, counts):
    """Scoring cycles of each cluster for each tree of one pass.

    paths and lengths come from workload.paths for the pass's documents, in
    arrival order, 2 x LANES a cluster.
    """
    size = 2 * settings.lanes
    clusters = -(-paths.shape[0] // size)
    trees = paths.shape[1]
    result = []
    for c in range(clusters):
        rows = range(c * size, min((c + 1) * size, paths.shape[0]))
        cycles = []
        for t in range(trees):
            walks = [list(paths[p, t, :lengths[p, t]]) for p in rows]
            cycles.append(score_tree(walks, settings, counts))
        result.append(cycles)
    return result


def run_pass(scoring, start, loaded, settings):
    """Timeline of one pass from ctl_pass_start at cycle start.

    scoring[c][t] is the cycle count of cluster c for tree t, loaded is the
    cycle at which the next pass's loading batches are full. Tree 0 sits in
    slot 0 already, since it is broadcast during the previous pass.
    """
    timing = settings.timing
    clusters = len(scoring)
    trees = len(scoring[0])
    if trees > settings.max_trees:
        raise ValueError(f"{trees} trees in a pass, over the limit of {settings.max_trees}")
    tail = timing.broadcast - 1 + timing.broadcast_tail

    complete = [None] * (trees + 1)
    complete[0] = start
    engine_free = start + 1
    if trees > 1:
        complete[1] = engine_free + tail
        engine_free += timing.broadcast + timing.broadcast_gap

    # tree 0 of the next pass waits for the last tree held in slot 0
    last_in_slot0 = (trees - 1) // 2 * 2
    done = [start + timing.pass_start - timing.turnaround] * clusters
    prefetch = start
    for t in range(trees):
        for c in range(clusters):
            first_issue = max(done[c] + timing.turnaround, complete[t])
            done[c] = first_issue + scoring[c][t]
        released = max(done) + timing.release
        if t + 2 < trees or t == last_in_slot0:
            read = max(released, engine_free)
            engine_free = read + timing.broadcast + timing.broadcast_gap
            if t + 2 < trees:
                complete[t + 2] = read + tail
            else:
                prefetch = read + tail

    last = max(done)
    documents = 2 * settings.lanes * clusters
    drained = last + documents + timing.drain_tail
    following = max(drained, prefetch, loaded)
    return PassResult(start, last, following)


def pass_length(scoring, settings):
    """Cycles from the feature beat that ends a job to its pass's first score.

    The pass starts in an idle block with tree 0 in slot 0, the feature
    stream runs without gaps and the score stream is always ready.
    """
    timing = settings.timing
    result = run_pass(scoring, timing.job_end, 0, settings)
    return result.trees_done + timing.first_score


@dataclass
class Summary:
    settings: Settings
    passes: int
    trees: int
    tree_cycles: float
    scoring_cycles: float
    slowest_cluster_cycles: float
    gap: float
    retry_rate: float
    lane_wait_rate: float
    counts: Counts


def simulate(paths, lengths, settings, passes):
    """Back-to-back full passes; paths rows are the documents in arrival order."""
    size = 4 * 2 * settings.lanes
    counts = Counts()
    timing = settings.timing
    start = 0
    starts = []
    gaps = []
    scoring_sum = 0
    slowest_sum = 0
    trees = paths.shape[1]
    for k in range(passes):
        rows = slice(k * size, (k + 1) * size)
        scoring = cluster_tree_cycles(paths[rows], lengths[rows], settings, counts)
        loaded = start + size * timing.write_cycles_per_document
        result = run_pass(scoring, start, loaded, settings)
        starts.append(start)
        gaps.append(result.end - result.trees_done)
        scoring_sum += sum(sum(cycles) + timing.turnaround * trees for cycles in scoring) / len(scoring)
        slowest_sum += sum(max(column) + timing.turnaround for column in zip(*scoring))
        start = result.end
    starts.append(start)

    span = starts[-1] - starts[0]
    return Summary(
        settings=settings,
        passes=passes,
        trees=trees,
        tree_cycles=span / (passes * trees),
        scoring_cycles=scoring_sum / (passes * trees),
        slowest_cluster_cycles=slowest_sum / (passes * trees),
        gap=sum(gaps) / len(gaps),
        retry_rate=counts.retries / max(counts.requests, 1),
        lane_wait_rate=counts.lane_waits / max(counts.requests, 1),
        counts=counts,
    )
