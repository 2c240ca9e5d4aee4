#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_check import CheckError, Def, box_of, read_lef_sizes  # noqa: E402

CLUSTER_MASTER = "score_cluster"
CONTEXTS = {"sw": "N", "nw": "N", "se": "FN", "ne": "FN"}
ROW_HEIGHT = 0.27

# targets of the specification
SLVT_SHARE = 0.25
START_UTILIZATION = 0.53
START_TOLERANCE = 0.01
CLUSTER_ASPECT = (1.0, 1.3)
PLAIN_CHANNEL = 12.0

STANDARD_CELL = "*_ASAP7_75t_*"
PHYSICAL_ONLY = ("FILLER*", "DECAP*", "TAPCELL*")
SLVT = "*_ASAP7_75t_SL"


def matches(master, patterns):
    return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)


def core_box(design):
    if not design.rows:
        raise CheckError(f"{design.path}: no rows")
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    x1 = max(row[1] + row[3] * row[4] for row in design.rows)
    y1 = max(row[2] for row in design.rows) + ROW_HEIGHT
    return x0, y0, x1, y1


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def cell_counts(masters, sizes):
    logic = [master for master in masters if fnmatch.fnmatch(master, STANDARD_CELL)
             and not matches(master, PHYSICAL_ONLY)]
    slvt = [master for master in logic if fnmatch.fnmatch(master, SLVT)]
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        raise CheckError(f"no LEF size for {', '.join(unknown[:5])}")
    return logic, slvt


def placed_area(masters, sizes):
    # taps occupy rows, fillers and decaps only fill what is left
    return sum(sizes[master][0] * sizes[master][1] for master in masters if not matches(master, PHYSICAL_ONLY[:2]))


def synthesized_masters(path):
    masters = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters.append(match.group(1))
    if not masters:
        raise CheckError(f"{path}: no instances")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share, utilization and the cluster copies on the final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--cluster-synth", required=True, help="the synthesized cluster netlist, before scan")
    parser.add_argument("--top-def", required=True)
    # the release's start and reading of the aspect by default; a derivative names its own
    parser.add_argument("--start-utilization", type=float, default=START_UTILIZATION)
    parser.add_argument("--aspect", choices=("height", "sides"), default="height")
    args = parser.parse_args()
    passed = failed = 0

    def item(ok, name, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        sizes = read_lef_sizes(args.lef)
        cluster = Def(args.cluster_def)
        top = Def(args.top_def)

        # SLVT share at each level
        for label, design in (("cluster", cluster), ("top", top)):
            masters = [master for master, _ in design.components.values()]
            logic, slvt = cell_counts(masters, sizes)
            if not logic:
                raise CheckError(f"{design.path}: no standard cells")
            share = len(slvt) / len(logic)
            item(share <= SLVT_SHARE, f"{label} SLVT share",
                 f"{100 * share:.1f}% ({len(slvt)} of {len(logic)} cells, at most {100 * SLVT_SHARE:.0f}%)")

        # utilization
        cluster_core = core_box(cluster)
        cluster_masters = [master for master, _ in cluster.components.values()]
        final = placed_area(cluster_masters, sizes) / area(cluster_core)
        start = placed_area(synthesized_masters(args.cluster_synth), sizes) / area(cluster_core)
        item(abs(start - args.start_utilization) <= START_TOLERANCE, "cluster starting utilization",
             f"{100 * start:.1f}% of a {area(cluster_core):.0f} um2 core from the synthesized netlist "
             f"(target {100 * args.start_utilization:.0f}%), {100 * final:.1f}% on this layout")
        rows = sum(row[3] * row[4] * ROW_HEIGHT for row in top.rows)
        own = [master for master, _ in top.components.values() if fnmatch.fnmatch(master, STANDARD_CELL)]
        print(f"note: top standard cells fill {100 * placed_area(own, sizes) / rows:.1f}% of its {rows:.0f} um2 "
              f"of rows, for which the specification sets no figure")

        # the copies: outline, orientation, channels
        copies = [name for name, (master, _) in top.components.items() if master == CLUSTER_MASTER]
        found = {}
        for name in copies:
            position = re.search(r"_(sw|nw|se|ne)$", name)
            if not position:
                raise CheckError(f"cannot tell the position of {name}")
            found[position.group(1)] = name
        if sorted(found) != sorted(CONTEXTS):
            raise CheckError(f"expected four cluster copies, found {sorted(found)}")
        die = cluster.die
        die_size = (die[2] - die[0], die[3] - die[1])
        view = sizes[CLUSTER_MASTER]
        item(all(abs(view[i] - die_size[i]) <= 0.01 for i in (0, 1)), "cluster view outline",
             f"LEF {view[0]:.3f} x {view[1]:.3f} um, routed die {die_size[0]:.3f} x {die_size[1]:.3f} um")
        if args.aspect == "height":
            aspect, reading = die_size[1] / die_size[0], "height to width"
        else:
            aspect, reading = max(die_size) / min(die_size), "longer to shorter side"
        item(CLUSTER_ASPECT[0] <= aspect <= CLUSTER_ASPECT[1], "cluster outline",
             f"{die_size[0]:.3f} x {die_size[1]:.3f} um, {reading} {aspect:.2f}")
        boxes = {}
        for position, name in sorted(found.items()):
            box = box_of(top, sizes, name)
            boxes[position] = box
            orient = top.components[name][1][2]
            width, height = box[2] - box[0], box[3] - box[1]
            inside = top.die[0] <= box[0] and top.die[1] <= box[1] and box[2] <= top.die[2] and box[3] <= top.die[3]
            item(orient == CONTEXTS[position] and inside, f"{name} placement",
                 f"{orient} at ({box[0]:.3f}, {box[1]:.3f}), {width:.3f} x {height:.3f} um, "
                 f"wanted {CONTEXTS[position]} inside the die")
        south = boxes["sw"][1] - top.die[1]
        east = boxes["ne"][1] - boxes["se"][3]
        item(0 <= south <= PLAIN_CHANNEL, "south channel", f"{south:.3f} um under {found['sw']} (at most {PLAIN_CHANNEL:.0f})")
        item(0 <= east <= PLAIN_CHANNEL, "east channel", f"{east:.3f} um between {found['se']} and {found['ne']} "
             f"(at most {PLAIN_CHANNEL:.0f})")
        band = boxes["nw"][1] - boxes["sw"][3]
        spine = boxes["se"][0] - boxes["sw"][2]
        print(f"note: west band {band:.3f} um and spine {spine:.3f} um hold logic, so no channel limit applies")
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        item(False, "layout check", f"cannot run: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
