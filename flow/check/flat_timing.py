#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

CONTEXTS = ("u_cluster_sw", "u_cluster_nw", "u_cluster_se", "u_cluster_ne")

# ports that share one budget line in the cluster constraints
GROUPS = (
    ("reset", ("core_rst_n",)),
    ("broadcast", ("bc_valid", "bc_slot", "bc_group", "bc_record", "bc_last")),
    ("pass control in", ("ctl_pass_start", "ctl_join", "ctl_trees")),
    ("pass control out", ("st_tree_done", "st_pass_done")),
    ("feature write", ("fw_valid", "fw_doc", "fw_entry", "fw_data")),
    ("score drain in", ("sc_ready",)),
    ("score drain out", ("sc_valid", "sc_doc", "sc_score", "sc_error")),
    ("scan in", ("scan_in",)),
    ("scan out", ("scan_out",)),
)



class CheckError(Exception):
    pass


def group_of(port):
    base = port.split("[")[0]
    for name, members in GROUPS:
        if base in members:
            return name
    raise CheckError(f"port {port} belongs to no budget group")


def read_budgets(path):
    # port delays as the cluster's own constraints give them, from write_sdc
    period = None
    budgets = {}
    pattern = re.compile(r"set_(input|output)_delay\s+(-?[\d.]+)\s+.*-(min|max)\s.*\[get_ports \{(\S+)\}\]")
    for line in Path(path).read_text().splitlines():
        clock = re.match(r"create_clock .*-period\s+([\d.]+)", line)
        if clock:
            period = float(clock.group(1))
            continue
        match = pattern.search(line)
        if match:
            direction, value, side, port = match.groups()
            budgets[(port, direction, side)] = float(value)
    if period is None or not budgets:
        raise CheckError(f"{path}: no clock or no port delays")
    return period, budgets


def read_session(path):
    session = {"means": {}, "ports": {}, "open": [], "sides": []}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "port" and words[-1] == "open":
            session["open"].append(f"{words[1]}/{words[2]}")
        elif words[0] == "port":
            _, instance, port, direction, side = words
            if side not in session["sides"]:
                raise CheckError(f"{path}:{index}: side {side} is not among the session's sides")
            body = []
            while index < len(lines) and lines[index] != "end":
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise CheckError(f"{path}: the block of {instance}/{port} has no end")
            index += 1
            try:
                checks = json.loads("\n".join(body))["checks"]
            except (ValueError, KeyError) as error:
                raise CheckError(f"{path}: cannot read the path of {instance}/{port}: {error}")
            session["ports"][(side, instance, port)] = (direction, checks[0] if checks else None)
        elif words[0] == "mean_arrival":
            session["means"][words[1]] = float(words[2])
        elif words[0] in ("corner", "mode", "clocks"):
            session[words[0]] = words[1]
        elif words[0] == "sides":
            session["sides"] = [side for side in words[1:] if side in ("setup", "hold")]
            if len(session["sides"]) != len(words) - 1 or not session["sides"]:
                raise CheckError(f"{path}:{index}: cannot read '{lines[index - 1]}'")
        elif words[0] in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
            session[words[0]] = float(words[1])
        else:
            raise CheckError(f"{path}:{index}: cannot read '{lines[index - 1]}'")
    for key in ("corner", "mode", "sides", "setup_wns", "hold_wns"):
        if key not in session:
            raise CheckError(f"{path}: no {key} line")
    missing = [instance for instance in CONTEXTS if instance not in session["means"]]
    if missing:
        raise CheckError(f"{path}: no mean arrival for {', '.join(missing)}")
    return session


def boundary_arrival(check, instance, direction):
    # The wire that crosses the boundary counts to the top side, since nearly
    # all of it runs in the top: an input is timed at the first cluster pin of
    # the path, an output at the last one.
    inside = [point for point in check["source_path"] if point["pin"].startswith(instance + "/")]
    if not inside:
        raise CheckError(f"the path through {instance} has no pin inside it")
    point = inside[0] if direction == "input" else inside[-1]
    return point["arrival"] * 1e12


def split(check, instance, port, direction, side, mean, period, budgets):
    slack = check["slack"] * 1e12
    arrival = boundary_arrival(check, instance, direction)
    if side == "setup":
        if direction == "input":
            top = mean + budgets[(port, "input", "max")] - arrival
            return slack, top, slack - top
        cluster = mean + period - budgets[(port, "output", "max")] - arrival
        return slack, slack - cluster, cluster
    if direction == "input":
        top = arrival - mean - budgets[(port, "input", "min")]
        return slack, top, slack - top
    cluster = arrival - mean + budgets[(port, "output", "min")]
    return slack, slack - cluster, cluster


def main():
    parser = argparse.ArgumentParser(description="flat timing of both levels, per cluster port and context")
    parser.add_argument("--sessions", nargs="+", required=True,
                        help="one a mode and corner: setup and hold at SS, hold at FF")
    parser.add_argument("--cluster-sdc", nargs="+", required=True, help="MODE=FILE from write_sdc")
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    failed = 0
    passed = 0

    def item(ok, name, detail):
        nonlocal failed, passed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    # table columns: setup at SS, hold at FF, hold at SS
    columns = (("setup", "SS", "setup"), ("hold", "FF", "hold"), ("hold", "SS", "hold_ss"))

    try:
        budgets = {}
        for entry in args.cluster_sdc:
            mode, _, path = entry.partition("=")
            budgets[mode] = read_budgets(path)
        sessions = [read_session(path) for path in args.sessions]
        timed = {(session["mode"], side, session["corner"]) for session in sessions for side in session["sides"]}
        for mode in sorted(budgets):
            for side, corner, _ in columns:
                if (mode, side, corner) not in timed:
                    raise CheckError(f"no session times {side} in mode {mode} at {corner}")
        rows = {}
        for session in sessions:
            mode, corner = session["mode"], session["corner"]
            if mode not in budgets:
                raise CheckError(f"no cluster constraints for mode {mode}")
            period, port_budgets = budgets[mode]
            for side in session["sides"]:
                column = next((name for column_side, column_corner, name in columns
                               if column_side == side and column_corner == corner), None)
                if column is None:
                    raise CheckError(f"{side} at {corner} has no column in the table")
                worst = session[f"{side}_wns"]
                item(worst >= 0, f"flat {side} {mode} {corner}",
                     f"worst {worst:.1f} ps, total {session.get(f'{side}_tns', 0.0):.1f} ps, clocks {session.get('clocks')}")
                ports = {key[1:]: value for key, value in session["ports"].items() if key[0] == side}
                unreached = []
                for (instance, port), (direction, check) in sorted(ports.items()):
                    row = rows.setdefault((mode, instance, port), {"direction": direction})
                    if check is None:
                        unreached.append(f"{instance}/{port}")
                        continue
                    mean = session["means"][instance]
                    row[column] = split(check, instance, port, direction, side, mean, period, port_budgets)
                item(not unreached and ports, f"flat {side} {mode} {corner} ports",
                     f"{len(ports)} port pins timed, {len(session['open'])} left open by one side"
                     if not unreached else f"{len(unreached)} without a path, first {unreached[0]}")
            if session["open"]:
                names = sorted({name.split("/", 1)[1] for name in session["open"]})
                print(f"note: open in every context: {' '.join(names)}")

        # per-port table
        csv_path = Path(args.csv)
        csv_path.parent.mkdir(parents=True, exist_ok=True)
        with csv_path.open("w", newline="") as handle:
            handle.write(f"# written by flow/check/flat_timing.py from the sessions in {Path(args.sessions[0]).parent}; "
                         "slack in ps, setup at SS, hold at FF and hold at SS (hold_ss), split at the cluster pin "
                         "against the cluster's own port delays\n")
            writer = csv.writer(handle)
            header = ["mode", "context", "port", "direction", "group"]
            for _, _, name in columns:
                header += [f"{name}_slack", f"{name}_top", f"{name}_cluster"]
            writer.writerow(header)
            for (mode, instance, port), row in sorted(rows.items()):
                values = []
                for _, _, name in columns:
                    values += [f"{value:.1f}" for value in row[name]] if name in row else ["", "", ""]
                writer.writerow([mode, instance, port, row["direction"], group_of(port)] + values)

        # worst of each budget group over the four contexts, against the budget in force
        for mode in sorted({key[0] for key in rows}):
            period, port_budgets = budgets[mode]
            print(f"\n{mode}: worst slack per group over the four contexts (ps)")
            print(f"{'group':18} {'setup top':>10} {'setup cl':>10} {'hold top':>10} {'hold cl':>10} "
                  f"{'hold SS top':>12} {'hold SS cl':>11} {'budget':>7}")
            for name, _ in GROUPS:
                members = [(key, row) for key, row in rows.items() if key[0] == mode and group_of(key[2]) == name]
                if not members:
                    continue
                figures = []
                for _, _, column in columns:
                    for part in (1, 2):
                        values = [row[column][part] for _, row in members if column in row]
                        figures.append(min(values) if values else float("nan"))
                (_, instance, port), row = members[0]
                direction = row["direction"]
                budget = port_budgets.get((port, direction, "max"), float("nan"))
                print(f"{name:18} {figures[0]:10.1f} {figures[1]:10.1f} {figures[2]:10.1f} {figures[3]:10.1f} "
                      f"{figures[4]:12.1f} {figures[5]:11.1f} {budget:7.0f}")
            for context in CONTEXTS:
                for side, corner, column in columns:
                    values = [(row[column][0], key[2]) for key, row in rows.items()
                              if key[0] == mode and key[1] == context and column in row]
                    if not values:
                        item(False, f"{mode} {context} ports {side} {corner}", "no port timed")
                        continue
                    slack, port = min(values)
                    item(slack >= 0, f"{mode} {context} ports {side} {corner}", f"worst {slack:.1f} ps at {port}")
        print(f"\nper-port table written to {csv_path}")
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        item(False, "flat timing", f"cannot run: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
