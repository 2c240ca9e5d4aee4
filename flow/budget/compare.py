#!/usr/bin/env python3
import argparse
import csv
import sys

CONTEXTS = ("u_cluster_sw", "u_cluster_nw", "u_cluster_se", "u_cluster_ne")


def worst(path, mode):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if row["mode"] != mode:
                continue
            for side in ("setup", "hold"):
                if not row[f"{side}_slack"]:
                    continue
                key = (row["group"], row["context"], side)
                table[key] = min(table.get(key, float("inf")), float(row[f"{side}_slack"]))
    if not table:
        sys.exit(f"compare: no {mode} rows in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description="worst cluster port slack by group and context, before and after")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--labels", nargs=2, default=("before", "after"), help="column labels of the two tables")
    args = parser.parse_args()
    before = worst(args.before, args.mode)
    after = worst(args.after, args.mode)
    groups = sorted({key[0] for key in before} | {key[0] for key in after})
    print(f".. table written by flow/budget/compare.py from {args.before} and {args.after}, mode {args.mode}, in ps")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - group")
    print("     - check")
    for context in CONTEXTS:
        for label in args.labels:
            print(f"     - {context[10:].upper()} {label}")
    for group in groups:
        for side in ("setup", "hold"):
            print(f"   * - {group}")
            print(f"     - {side}")
            for context in CONTEXTS:
                for table in (before, after):
                    value = table.get((group, context, side))
                    print(f"     - {value:.1f}" if value is not None else "     - none")
    missing = [key for key in before if key not in after]
    if missing:
        sys.exit(f"compare: {len(missing)} group and context pairs have no slack after, first {missing[0]}")


if __name__ == "__main__":
    main()
