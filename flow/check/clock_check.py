#!/usr/bin/env python3
import argparse
import sys
import tomllib
from fnmatch import fnmatchcase
from pathlib import Path

CONTEXTS = ("u_cluster_sw", "u_cluster_nw", "u_cluster_se", "u_cluster_ne")
TREE_LIMITS = ("insertion", "cluster_pin", "inside_cluster", "offset_register", "skew")
OUTPUT_BOUNDS = ("latest_clock", "clock_to_pin")


class CheckError(Exception):
    pass


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def read_budget(path):
    with open(path, "rb") as file:
        budget = tomllib.load(file)
    tree = budget.get("tree", {})
    limits = {}
    for key in TREE_LIMITS:
        if not number(tree.get(key)):
            raise CheckError(f"{path}: no {key.replace('_', ' ')} limit under [tree]")
        limits[key] = float(tree[key])
    if "clock_slew" in tree:
        if not number(tree["clock_slew"]):
            raise CheckError(f"{path}: the clock slew limit under [tree] is not a number")
        limits["clock_slew"] = float(tree["clock_slew"])

    rows = []
    for index, entry in enumerate(budget.get("output", []), 1):
        if not isinstance(entry, dict):
            raise CheckError(f"{path}: output row {index} is not a table")
        name = entry.get("name")
        ports = entry.get("ports")
        if not isinstance(name, str) or not name:
            raise CheckError(f"{path}: output row {index} has no name")
        if name in (row["name"] for row in rows):
            raise CheckError(f"{path}: two output rows are named {name}")
        if not isinstance(ports, list) or not ports or not all(isinstance(port, str) for port in ports):
            raise CheckError(f"{path}: output row {name} has no port patterns")
        if not number(entry.get("due")):
            raise CheckError(f"{path}: output row {name} has no due time")
        informational = entry.get("informational", False)
        if not isinstance(informational, bool):
            raise CheckError(f"{path}: informational must be true or false in output row {name}")
        bounds = [key for key in OUTPUT_BOUNDS if key in entry]
        if informational and bounds:
            raise CheckError(f"{path}: output row {name} is informational, so it takes no bounds")
        if not informational and not all(number(entry.get(key)) for key in OUTPUT_BOUNDS):
            raise CheckError(f"{path}: output row {name} needs both a latest clock and a clock to pin bound")
        rows.append(entry)
    if not rows:
        raise CheckError(f"{path}: no output rows")
    return limits, rows


def group_outputs(path, outputs, rows):
    groups = {row["name"]: {} for row in rows}
    for port, times in outputs.items():
        names = [row["name"] for row in rows if any(fnmatchcase(port, pattern) for pattern in row["ports"])]
        if not names:
            raise CheckError(f"{path}: output {port} is in no row of the budget")
        if len(names) > 1:
            raise CheckError(f"{path}: output {port} is in rows {' and '.join(names)}")
        groups[names[0]][port] = times
    empty = [name for name, group in groups.items() if not group]
    if empty:
        raise CheckError(f"{path}: no output line for {', '.join(empty)}")
    return groups


def read_session(path):
    session = {"sinks": [], "cluster_pins": {}, "port_registers": {}, "offset": [], "outputs": {}, "skew": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            kind = words[0]
            if kind in ("corner", "mode", "clocks"):
                session[kind] = words[1]
            elif kind == "sink":
                slew = float(words[6]) if len(words) > 6 else None
                session["sinks"].append((words[1], words[2], words[3], float(words[4]), float(words[5]), slew))
            elif kind == "cluster_pin":
                session["cluster_pins"].setdefault(words[1], []).append(float(words[4]))
            elif kind == "output":
                session["outputs"][words[1]] = (float(words[2]), float(words[3]))
            elif kind == "offset":
                session["offset"].append((words[1], float(words[2]), float(words[3])))
            elif kind == "port_register":
                session["port_registers"].setdefault(words[2], (float(words[3]), float(words[4]), words[1]))
            elif kind in ("skew_setup", "skew_hold", "apart_setup", "apart_hold"):
                which, check = kind.split("_")
                session["skew"][(which, check, words[1])] = float(words[2])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    for key in ("corner", "clocks"):
        if key not in session:
            raise CheckError(f"{path}: no {key} line")
    if not session["sinks"] or not session["port_registers"] or not session["offset"] or not session["outputs"]:
        raise CheckError(f"{path}: no clock sinks, port registers, offset registers or outputs")
    for which in ("skew", "apart"):
        for check in ("setup", "hold"):
            for what in ("source_latency", "target_latency", "clock_uncertainty", f"{check}_skew"):
                if (which, check, what) not in session["skew"]:
                    raise CheckError(f"{path}: the {check} skew report ({which}) has no {what.replace('_', ' ')}")
    missing = [instance for instance in CONTEXTS if instance not in session["cluster_pins"]]
    if missing:
        raise CheckError(f"{path}: no clock pin arrival for {', '.join(missing)}")
    return session


def read_pairs(path):
    pairs = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        pairs.append(tuple(word.replace("\\", "") for word in words))
    if not pairs:
        raise CheckError(f"{path}: no register pairs")
    return pairs


def main():
    parser = argparse.ArgumentParser(description="insertion delay, skew, port registers and output groups, flat over both levels")
    parser.add_argument("--budget", required=True, help="clock limits and output rows of the variant")
    parser.add_argument("--pairs", help="launch and capture register of a path, a pair a line")
    parser.add_argument("sessions", nargs="+", help="one clock session a corner")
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
        limits, rows = read_budget(args.budget)
        pairs = read_pairs(args.pairs) if args.pairs else []

        # the two bounds of each output row share its due time
        for row in rows:
            if not row.get("informational", False):
                total = row["latest_clock"] + row["clock_to_pin"]
                item(total <= row["due"], f"budget {row['name']}",
                     f"{row['latest_clock']:g} + {row['clock_to_pin']:g} = {total:g} ps (due {row['due']:g})")

        for path in args.sessions:
            session = read_session(path)
            corner = session["corner"]
            item(session["clocks"] == "propagated", f"{corner} clocks", f"{session['clocks']} (a built tree is timed propagated)")

            # insertion to every flop, clock gate and macro clock pin
            sinks = [sink for sink in session["sinks"] if sink[1] in ("flop", "gate", "macro")]
            latest = max(sinks, key=lambda sink: sink[4])
            earliest = min(sinks, key=lambda sink: sink[3])
            item(latest[4] <= limits["insertion"], f"{corner} insertion",
                 f"latest {latest[4]:.1f} ps at {latest[2]}, earliest {earliest[3]:.1f} ps, {len(sinks)} clock pins "
                 f"(at most {limits['insertion']:g})")
            for level in ("top",) + CONTEXTS:
                for kind in ("flop", "gate", "macro"):
                    group = [sink for sink in sinks if sink[0] == level and sink[1] == kind]
                    if group:
                        print(f"  {level:13} {kind:5} {len(group):6} pins, "
                              f"{min(sink[3] for sink in group):7.1f} to {max(sink[4] for sink in group):7.1f} ps")

            # clock slew at every one of those pins, where the budget limits it
            if "clock_slew" in limits:
                unread = [sink[2] for sink in sinks if sink[5] is None]
                if unread:
                    raise CheckError(f"{path}: no slew at {unread[0]} and {len(unread) - 1} more clock pins")
                slowest = max(sinks, key=lambda sink: sink[5])
                item(slowest[5] <= limits["clock_slew"], f"{corner} clock slew",
                     f"{slowest[5]:.1f} ps at {slowest[2]}, {len(sinks)} clock pins (at most {limits['clock_slew']:g})")

            # each copy's clock pin and its own tree
            for instance in CONTEXTS:
                pin = max(session["cluster_pins"][instance])
                inside = max(sink[4] for sink in sinks if sink[0] == instance) - pin
                item(pin <= limits["cluster_pin"], f"{corner} {instance} clock pin",
                     f"{pin:.1f} ps (at most {limits['cluster_pin']:g})")
                item(inside <= limits["inside_cluster"], f"{corner} {instance} own tree",
                     f"{inside:.1f} ps past its pin (at most {limits['inside_cluster']:g})")

            # registers clocked apart for pin timing, and the other port registers
            offset = session["offset"]
            late = max(offset, key=lambda entry: entry[2])
            item(late[2] <= limits["offset_register"], f"{corner} offset registers",
                 f"latest {late[2]:.1f} ps at {late[0]}, earliest {min(entry[1] for entry in offset):.1f} ps, "
                 f"{len(offset)} registers (at most {limits['offset_register']:g})")

            # each output group: the latest clock pin behind its ports, and
            # from a register's clock pin to the output pin
            groups = group_outputs(path, session["outputs"], rows)
            for row in rows:
                name = row["name"]
                group = groups[name]
                paths = {port: arrival - clock for port, (arrival, clock) in group.items()}
                slowest = max(paths, key=paths.get)
                latest = max(group, key=lambda port: group[port][1])
                clock = group[latest][1]
                if row.get("informational", False):
                    print(f"  {name} clock to pin: {paths[slowest]:.1f} ps at {slowest}, "
                          f"latest register clock {clock:.1f} ps (due {row['due']:g}, reported only)")
                    continue
                item(clock <= row["latest_clock"], f"{corner} {name} latest register clock",
                     f"{clock:.1f} ps behind {latest}, {len(group)} port{'s' if len(group) > 1 else ''} "
                     f"(at most {row['latest_clock']:g})")
                item(paths[slowest] <= row["clock_to_pin"], f"{corner} {name} clock to pin",
                     f"{paths[slowest]:.1f} ps at {slowest} (at most {row['clock_to_pin']:g})")

            names = {entry[0] for entry in offset}
            others = [times for pin, times in session["port_registers"].items() if pin not in names]
            if others:
                print(f"  other port registers: {len(others)}, {min(times[0] for times in others):.1f} to "
                      f"{max(times[1] for times in others):.1f} ps")

            # skew between launch and capture, without the uncertainty that the report adds
            for which, label in (("skew", "skew"), ("apart", "skew without the offset registers")):
                for check in ("setup", "hold"):
                    skew = session["skew"][(which, check, f"{check}_skew")] - session["skew"][(which, check, "clock_uncertainty")]
                    item(abs(skew) <= limits["skew"], f"{corner} {check} {label}",
                         f"{skew:.1f} ps, source {session['skew'][(which, check, 'source_latency')]:.1f}, "
                         f"target {-session['skew'][(which, check, 'target_latency')]:.1f} "
                         f"(at most {limits['skew']:g})")

            # Named register pairs. Both clock pins are read at their late
            # arrival, so the common part of the tree cancels without a CRPR term.
            arrivals = {}
            for _, _, pin, _, late, _ in session["sinks"]:
                arrivals[pin.rsplit("/", 1)[0]] = late
            for launch, capture in pairs:
                name = f"{corner} pair {launch} to {capture}"
                absent = [instance for instance in (launch, capture) if instance not in arrivals]
                if absent:
                    item(False, name, f"no clock pin of {absent[0]} in the session")
                    continue
                difference = arrivals[capture] - arrivals[launch]
                item(abs(difference) <= limits["skew"], name,
                     f"{difference:.1f} ps, launch {arrivals[launch]:.1f}, capture {arrivals[capture]:.1f} "
                     f"(at most {limits['skew']:g})")
    except (CheckError, OSError, ValueError) as error:
        item(False, "clock check", f"cannot run: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
