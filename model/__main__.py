import argparse
import dataclasses
import os
import sys

import numpy as np

from . import cycles, ugento, workload


def reference(seed, documents, count=workload.TREES):
    rng = np.random.default_rng(seed)
    trees = workload.make_trees(rng, count)
    bins = workload.make_documents(rng, documents)
    return trees, bins


def row_line(cells, widths):
    return "   " + "  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip()


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(r[i])) for r in cells) for i in range(len(header))]
    rule = "   " + "  ".join("=" * w for w in widths)
    lines = [rule, row_line(header, widths), rule]
    lines += [row_line(r, widths) for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def throughput(args):
    if args.trees > args.max_trees:
        print(f"FAIL: {args.trees} trees over the tree limit of {args.max_trees}")
        return 1

    trees, bins = reference(args.seed, args.passes * 4 * 2 * max(args.lanes), args.trees)
    paths, lengths = workload.paths(trees, bins)
    timing = cycles.RTL_TIMING if args.rtl_timing else cycles.Timing()
    if args.turnaround is not None:
        timing = dataclasses.replace(timing, turnaround=args.turnaround)
    if args.broadcast_tail is not None:
        timing = dataclasses.replace(timing, broadcast_tail=args.broadcast_tail)

    def run(lanes, mapping, phase, policy):
        settings = cycles.Settings(lanes, mapping, phase, policy, timing, args.max_trees)
        return cycles.simulate(paths, lengths, settings, args.passes)

    print(f"seed {args.seed}, {args.passes} passes of 4 x 2 x LANES documents, "
          f"{len(trees)} trees of at most {args.max_trees}, phase {args.phase}, arbitration {args.policy}")
    print()

    rows = []
    chosen = {}
    for lanes in args.lanes:
        for mapping in args.mappings:
            summary = run(lanes, mapping, args.phase, args.policy)
            if mapping == args.mapping:
                chosen[lanes] = summary
            rows.append([lanes, mapping, f"{summary.tree_cycles:.2f}",
                         f"{summary.slowest_cluster_cycles:.2f}",
                         f"{summary.scoring_cycles:.2f}",
                         f"{100 * summary.retry_rate:.1f}",
                         f"{100 * summary.lane_wait_rate:.1f}",
                         f"{summary.gap:.0f}"])
    print(table(["LANES", "mapping", "tree", "slowest", "mean", "retry %", "lane wait %", "gap"], rows))
    print()

    if args.sweep_phases:
        rows = []
        for policy in cycles.POLICIES:
            cells = [policy]
            for phase in range(1, 6):
                cells.append(f"{run(8, args.mapping, phase, policy).tree_cycles:.2f}")
            rows.append(cells)
        print(table(["arbitration"] + [f"phase {p}" for p in range(1, 6)], rows))
        print()

    if args.limit is not None:
        if 8 not in chosen:
            print("FAIL: the limit applies at LANES 8, which was not run")
            return 1
        figure = chosen[8].tree_cycles
        verdict = "PASS" if figure <= args.limit else "FAIL"
        print(f"{verdict}: {figure:.2f} cycles per tree at LANES 8, limit {args.limit}")
        return 0 if verdict == "PASS" else 1
    return 0


def vectors(args):
    trees, bins = reference(args.seed, args.documents)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "model.hex"), "w") as handle:
        for beat in ugento.model_beats(trees):
            handle.write(f"{beat:032x}\n")
    with open(os.path.join(args.out, "documents.hex"), "w") as handle:
        for features in bins:
            for beat in ugento.document_beats([int(b) for b in features]):
                handle.write(f"{beat:032x}\n")
    stored = ugento.store_model(trees)
    jobs = [[[int(b) for b in features] for features in bins]]
    passes = ugento.score_stream(stored, jobs, args.lanes, args.base_score, args.next_tag)
    with open(os.path.join(args.out, "scores.hex"), "w") as handle:
        for result in passes:
            for beat in result.beats:
                handle.write(f"{beat.tdata:016x} {int(beat.last)} {int(beat.error)}\n")
    print(f"written to {args.out}: trees {len(trees)}, documents {len(bins)}, passes {len(passes)}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("throughput", help="cycle model on the reference workload")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--passes", type=int, default=16)
    run.add_argument("--trees", type=int, default=workload.TREES)
    run.add_argument("--max-trees", type=int, default=ugento.MAX_TREES, help="64, or 128 for the large-model derivative")
    run.add_argument("--lanes", type=int, nargs="+", default=[6, 7, 8, 9, 10])
    run.add_argument("--mappings", nargs="+", default=list(cycles.MAPPINGS), choices=list(cycles.MAPPINGS))
    run.add_argument("--mapping", default="modulo", choices=list(cycles.MAPPINGS))
    run.add_argument("--phase", type=int, default=1)
    run.add_argument("--policy", default="retry", choices=cycles.POLICIES)
    run.add_argument("--turnaround", type=int)
    run.add_argument("--broadcast-tail", type=int)
    run.add_argument("--rtl-timing", action="store_true", help="the RTL's intervals instead of the planning values")
    run.add_argument("--sweep-phases", action="store_true")
    run.add_argument("--limit", type=float)
    run.set_defaults(handler=throughput)

    write = commands.add_parser("vectors", help="reference workload as hex text")
    write.add_argument("--seed", type=int, default=1)
    write.add_argument("--documents", type=int, default=64)
    write.add_argument("--lanes", type=int, default=8)
    write.add_argument("--base-score", type=lambda text: int(text, 0), default=0)
    write.add_argument("--next-tag", type=lambda text: int(text, 0), default=0)
    write.add_argument("--out", required=True)
    write.set_defaults(handler=vectors)

    args = parser.parse_args(argv)
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
