import numpy as np

from . import ugento

TREES = 64
DEPTH = 6
INTERNAL = 2 ** DEPTH - 1
LEAVES = 2 ** DEPTH
MISSING_RATE = 1 / 16


def make_trees(rng, count=TREES):
    trees = []
    for _ in range(count):
        features = rng.integers(0, ugento.FEATURES, INTERNAL)
        thresholds = rng.integers(0, ugento.MISSING, INTERNAL)
        defaults = rng.integers(0, 2, INTERNAL)
        values = rng.integers(-0x8000, 0x8000, LEAVES)
        tree = [0] * ugento.SLOTS
        for n in range(INTERNAL):
            tree[n] = ugento.internal_record(int(features[n]), int(thresholds[n]),
                                             2 * n + 1, 2 * n + 2, int(defaults[n]))
        for i in range(LEAVES):
            tree[INTERNAL + i] = ugento.leaf_record(int(values[i]))
        trees.append(tree)
    return trees


def make_documents(rng, count):
    # one draw per document, so the first documents do not depend on count
    bins = np.empty((count, ugento.FEATURES), dtype=np.uint8)
    for row in bins:
        row[:] = rng.integers(0, ugento.MISSING, ugento.FEATURES)
        row[rng.random(ugento.FEATURES) < MISSING_RATE] = ugento.MISSING
    return bins


def paths(trees, documents):
    """Slots read by every document in every tree, shape (docs, trees, steps).

    Vectorized walk for trees without cycles. Finished walks repeat their
    leaf slot, and the step count of each walk comes back beside it.
    """
    table = np.asarray(trees, dtype=np.uint32)
    docs = np.asarray(documents)
    count = docs.shape[0]
    rows = np.arange(count)
    result = []
    lengths = []
    for tree in table:
        slot = np.zeros(count, dtype=np.int64)
        steps = [slot.copy()]
        length = np.ones(count, dtype=np.int64)
        for _ in range(ugento.STEP_BOUND):
            record = tree[slot]
            leaf = (record >> 31).astype(bool)
            if leaf.all():
                break
            feature = (record >> 22 & 0xFF).astype(np.int64)
            threshold = record >> 14 & 0xFF
            bins = docs[rows, feature]
            right = np.where(bins == ugento.MISSING, record >> 30 & 1, bins > threshold)
            child = np.where(right.astype(bool), record & 0x7F, record >> 7 & 0x7F)
            slot = np.where(leaf, slot, child).astype(np.int64)
            length += ~leaf
            steps.append(slot.copy())
        result.append(np.stack(steps, axis=1))
        lengths.append(length)
    width = max(p.shape[1] for p in result)
    padded = [np.pad(p, ((0, 0), (0, width - p.shape[1])), mode="edge") for p in result]
    return np.stack(padded, axis=1), np.stack(lengths, axis=1)
