from dataclasses import dataclass, field

from . import ecc

MASK32 = 0xFFFFFFFF
SLOTS = 128
STEP_BOUND = 128
TREE_BEATS = 32
MAX_TREES = 64
CLUSTERS = 4
FEATURES = 256
MISSING = 255
DOCUMENT_BEATS = 16


# records

def internal_record(feature, threshold, left, right, default_right):
    return ((default_right & 1) << 30 | (feature & 0xFF) << 22
            | (threshold & 0xFF) << 14 | (left & 0x7F) << 7 | (right & 0x7F))


def leaf_record(value):
    return 1 << 31 | (value & 0xFFFF)


def is_leaf(record):
    return record >> 31 & 1


def leaf_value(record):
    value = record & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def next_slot(record, features):
    feature = record >> 22 & 0xFF
    threshold = record >> 14 & 0xFF
    bin_value = features[feature]
    if bin_value == MISSING:
        go_right = record >> 30 & 1
    else:
        go_right = bin_value > threshold
    return record & 0x7F if go_right else record >> 7 & 0x7F


# walk and score

@dataclass
class Walk:
    value: int
    bounded: bool
    slots: list


def walk(tree, features):
    slot = 0
    slots = []
    internal = 0
    while True:
        record = tree[slot]
        slots.append(slot)
        if is_leaf(record):
            return Walk(leaf_value(record), False, slots)
        internal += 1
        if internal == STEP_BOUND:
            return Walk(0, True, slots)
        slot = next_slot(record, features)


def score(trees, features):
    """Cluster sum of one document, before BASE_SCORE, and the bound flag."""
    total = 0
    bounded = False
    for tree in trees:
        result = walk(tree, features)
        total = (total + result.value) & MASK32
        bounded |= result.bounded
    return total, bounded


# model stream

def model_beats(trees):
    beats = []
    for tree in trees:
        for k in range(TREE_BEATS):
            beat = 0
            for b in range(4):
                beat |= (tree[4 * k + b] & MASK32) << (32 * b)
            beats.append(beat)
    return beats


@dataclass
class LoadedModel:
    trees: list
    format_error: bool


def load_model(beats, max_trees=MAX_TREES):
    """Trees as the block takes them from beats up to and including tlast.

    Records that a short model never sent are None, since the block leaves
    them undefined. max_trees is 64 in releases 1.0 to 1.5 and 128 in the
    large-model derivative.
    """
    limit = max_trees * TREE_BEATS
    format_error = len(beats) % TREE_BEATS != 0 or len(beats) > limit
    kept = beats[:limit]
    count = -(-len(kept) // TREE_BEATS)
    trees = [[None] * SLOTS for _ in range(count)]
    for index, beat in enumerate(kept):
        tree, k = divmod(index, TREE_BEATS)
        for b in range(4):
            trees[tree][4 * k + b] = beat >> (32 * b) & MASK32
    return LoadedModel(trees, format_error)


# model store with SEC-DED

def flip(word, positions):
    for position in positions:
        if 0 <= position < ecc.CODE_BITS:
            word ^= 1 << position
    return word


def store_model(trees, inject=None):
    """Stored code words by tree; inject maps (tree, record) to bit positions."""
    inject = inject or {}
    stored = []
    for t, tree in enumerate(trees):
        words = []
        for r, record in enumerate(tree):
            word = ecc.encode(record if record is not None else 0)
            words.append(flip(word, inject.get((t, r), ())))
        stored.append(words)
    return stored


def inject_register(value):
    """Bit positions and record b of one ECC_INJECT register value."""
    positions = []
    if value >> 6 & 1:
        positions.append(value & 0x3F)
    if value >> 14 & 1:
        positions.append(value >> 8 & 0x3F)
    return positions, value >> 16 & 3


@dataclass
class Broadcast:
    tree: list
    corrected: int
    detected: int


def broadcast(words):
    records = []
    corrected = detected = 0
    for word in words:
        data, status = ecc.decode(word)
        records.append(data)
        corrected += status == ecc.CORRECTED
        detected += status == ecc.DOUBLE
    return Broadcast(records, corrected, detected)


# documents

def document_entries(features):
    return [sum(features[8 * e + i] << (8 * i) for i in range(8)) for e in range(32)]


def document_beats(features):
    entries = document_entries(features)
    return [entries[2 * j] | entries[2 * j + 1] << 64 for j in range(DOCUMENT_BEATS)]


def features_from_beats(beats):
    features = []
    for beat in beats:
        for i in range(16):
            features.append(beat >> (8 * i) & 0xFF)
    return features


# score stream

@dataclass
class ScoreBeat:
    tag: int
    score: int
    last: bool
    error: bool

    @property
    def tdata(self):
        return self.tag << 32 | self.score


@dataclass
class Pass:
    documents: list
    error: bool
    bounded: bool
    double: bool
    clusters: int = 0
    beats: list = field(default_factory=list)


def pass_groups(jobs, lanes):
    """Documents of each pass: a job is cut every four full batches."""
    size = CLUSTERS * 2 * lanes
    groups = []
    for job in jobs:
        for start in range(0, len(job), size):
            groups.append((job[start:start + size], start + size >= len(job)))
    return groups


def score_stream(stored, jobs, lanes=8, base_score=0, next_tag=0):
    """Passes with their score beats for jobs scored with one stored model.

    Every pass broadcasts every tree, so a double-bit error anywhere in the
    store marks every pass of the model.
    """
    broadcasts = [broadcast(words) for words in stored]
    trees = [b.tree for b in broadcasts]
    double = any(b.detected for b in broadcasts)

    tag = next_tag & MASK32
    passes = []
    for documents, ends_job in pass_groups(jobs, lanes):
        sums = [score(trees, features) for features in documents]
        bounded = any(flag for _, flag in sums)
        result = Pass(documents, bounded or double, bounded, double)
        result.clusters = -(-len(documents) // (2 * lanes))
        for index, (total, _) in enumerate(sums):
            last = ends_job and index == len(documents) - 1
            value = (total + base_score) & MASK32
            result.beats.append(ScoreBeat(tag, value, last, result.error))
            tag = (tag + 1) & MASK32
        passes.append(result)
    return passes


def broadcast_counts(stored, passes):
    """ECC_CORRECTED and ECC_DETECTED increments over a model's life.

    Tree 0 is broadcast once after the load and once more at the end of every
    pass for the next one; every other tree once a pass.
    """
    corrected = detected = 0
    for t, words in enumerate(stored):
        times = passes + (1 if t == 0 else 0)
        result = broadcast(words)
        corrected += times * result.corrected
        detected += times * result.detected
    return min(corrected, 0xFFFF), min(detected, 0xFFFF)
