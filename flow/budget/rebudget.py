#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

# the cluster port groups as the cluster constraints name them, with their
# direction and the per-port table's group
GROUPS = (
    ("reset", "input", "reset"),
    ("broadcast", "input", "broadcast"),
    ("pass_in", "input", "pass control in"),
    ("pass_out", "output", "pass control out"),
    ("feature", "input", "feature write"),
    ("drain_in", "input", "score drain in"),
    ("drain_out", "output", "score drain out"),
    ("scan_in", "input", "scan in"),
    ("scan_out", "output", "scan out"),
)

OLD_TOP_SHARE = 550.0
STEP = 10.0
BUDGET_MODE = "func"
CONTEXTS = {"u_cluster_sw", "u_cluster_nw", "u_cluster_se", "u_cluster_ne"}


def main():
    parser = argparse.ArgumentParser(description="the one revision of the cluster port budgets")
    parser.add_argument("--ports", required=True, help="per-port table of the first flat timing")
    parser.add_argument("--out", required=True, help="Tcl file of top-side shares")
    args = parser.parse_args()

    worst = {}
    contexts = set()
    with open(args.ports) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            if row["mode"] != BUDGET_MODE:
                continue
            if not row["setup_top"] or not row["setup_cluster"]:
                sys.exit(f"rebudget: {row['context']}/{row['port']} has no setup split")
            contexts.add(row["context"])
            top, cluster = worst.get(row["group"], (float("inf"), float("inf")))
            worst[row["group"]] = (min(top, float(row["setup_top"])), min(cluster, float(row["setup_cluster"])))
    if contexts != CONTEXTS:
        sys.exit(f"rebudget: contexts {sorted(contexts)} in {args.ports}, expected all four")

    lines = [f"# written by flow/budget/rebudget.py from {args.ports}",
             "# top-side share of each cluster port group, in ps, after the one revision"]
    for name, direction, group in GROUPS:
        if group not in worst:
            sys.exit(f"rebudget: no {group} ports in {args.ports}")
        top, cluster = worst[group]
        share = STEP * round((OLD_TOP_SHARE - (top - cluster) / 2.0) / STEP)
        lines.append(f"set top_share({name}) {share:.0f}")
        print(f"{group:18s} {direction:6s} top {top:7.1f} cluster {cluster:7.1f} -> {share:.0f} ps")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
