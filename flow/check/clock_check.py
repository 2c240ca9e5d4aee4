#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CONTEXTS = ("u_cluster_sw", "u_cluster_nw", "u_cluster_se", "u_cluster_ne")

# clocking limits of the specification, in ps from the core_clk port
INSERTION = 595.0
CLUSTER_PIN = 300.0
INSIDE_CLUSTER = 250.0
PORT_REGISTER = 330.0
PORT_REGISTER_CORNER = "SS"
SKEW = 100.0


class CheckError(Exception):
    pass


def read_session(path):
    session = {"sinks": [], "cluster_pins": {}, "ports": {}, "port_registers": {}, "skew": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            kind = words[0]
            if kind in ("corner", "mode", "clocks"):
                session[kind] = words[1]
            elif kind == "sink":
                session["sinks"].append((words[1], words[2], words[3], float(words[4]), float(words[5])))
            elif kind == "cluster_pin":
                session["cluster_pins"].setdefault(words[1], []).append(float(words[4]))
            elif kind == "port":
                session["ports"][words[1]] = (words[2], float(words[3]))
            elif kind == "port_register":
                session["port_registers"].setdefault(words[2], (float(words[3]), float(words[4]), words[1]))
            elif kind in ("skew_setup", "skew_hold"):
                session["skew"][(kind[5:], words[1])] = float(words[2])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    for key in ("corner", "clocks"):
        if key not in session:
            raise CheckError(f"{path}: no {key} line")
    if not session["sinks"] or not session["ports"] or not session["port_registers"]:
        raise CheckError(f"{path}: no clock sinks, ports or port registers")
    for check in ("setup", "hold"):
        for what in ("source_latency", "target_latency", "clock_uncertainty", f"{check}_skew"):
            if (check, what) not in session["skew"]:
                raise CheckError(f"{path}: the {check} skew report has no {what.replace('_', ' ')}")
    missing = [instance for instance in CONTEXTS if instance not in session["cluster_pins"]]
    if missing:
        raise CheckError(f"{path}: no clock pin arrival for {', '.join(missing)}")
    return session


def main():
    parser = argparse.ArgumentParser(description="insertion delay, skew and port registers, flat over both levels")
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
        for path in args.sessions:
            session = read_session(path)
            corner = session["corner"]
            item(session["clocks"] == "propagated", f"{corner} clocks", f"{session['clocks']} (a built tree is timed propagated)")

            # insertion to every flop and macro clock pin
            sinks = [sink for sink in session["sinks"] if sink[1] in ("flop", "macro")]
            latest = max(sinks, key=lambda sink: sink[4])
            earliest = min(sinks, key=lambda sink: sink[3])
            item(latest[4] <= INSERTION, f"{corner} insertion",
                 f"latest {latest[4]:.1f} ps at {latest[2]}, earliest {earliest[3]:.1f} ps, {len(sinks)} clock pins "
                 f"(at most {INSERTION:.0f})")
            for level in ("top",) + CONTEXTS:
                for kind in ("flop", "macro"):
                    group = [sink for sink in sinks if sink[0] == level and sink[1] == kind]
                    if group:
                        print(f"  {level:13} {kind:5} {len(group):6} pins, "
                              f"{min(sink[3] for sink in group):7.1f} to {max(sink[4] for sink in group):7.1f} ps")

            # each copy's clock pin and its own tree
            for instance in CONTEXTS:
                pin = max(session["cluster_pins"][instance])
                inside = max(sink[4] for sink in sinks if sink[0] == instance) - pin
                item(pin <= CLUSTER_PIN, f"{corner} {instance} clock pin", f"{pin:.1f} ps (at most {CLUSTER_PIN:.0f})")
                item(inside <= INSIDE_CLUSTER, f"{corner} {instance} own tree",
                     f"{inside:.1f} ps past its pin (at most {INSIDE_CLUSTER:.0f})")

            # port registers clocked early enough for the port delays from the port edge
            registers = session["port_registers"]
            late = max(registers.items(), key=lambda entry: entry[1][1])
            times = [late_time for _, late_time, _ in registers.values()]
            mean = sum(times) / len(times)
            detail = (f"latest {late[1][1]:.1f} ps at {late[0]} ({late[1][2]}), mean {mean:.1f} ps, "
                      f"spread {max(times) - min(times):.1f} ps over {len(registers)} registers")
            if corner == PORT_REGISTER_CORNER:
                item(late[1][1] <= PORT_REGISTER, f"{corner} port registers", f"{detail} (at most {PORT_REGISTER:.0f})")
            else:
                print(f"  port registers: {detail}")
            worst = min(session["ports"].items(), key=lambda entry: entry[1][1])
            item(worst[1][1] >= 0, f"{corner} ports from the core_clk edge",
                 f"worst setup slack {worst[1][1]:.1f} ps at {worst[0]} ({worst[1][0]}), {len(session['ports'])} ports")

            # skew between launch and capture, without the uncertainty that the report adds
            for check in ("setup", "hold"):
                skew = session["skew"][(check, f"{check}_skew")] - session["skew"][(check, "clock_uncertainty")]
                item(abs(skew) <= SKEW, f"{corner} {check} skew",
                     f"{skew:.1f} ps, source {session['skew'][(check, 'source_latency')]:.1f}, "
                     f"target {-session['skew'][(check, 'target_latency')]:.1f} (at most {SKEW:.0f})")
    except (CheckError, OSError, ValueError) as error:
        item(False, "clock check", f"cannot run: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
