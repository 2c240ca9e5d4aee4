#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CONTEXTS = ("u_cluster_sw", "u_cluster_nw", "u_cluster_se", "u_cluster_ne")

# clock limits and budget by segment, in ps from the core_clk port, at every corner
INSERTION = 595.0
CLUSTER_PIN = 240.0
INSIDE_CLUSTER = 180.0
OFFSET_REGISTER = 270.0
REGISTER_PORT_OUTPUT = 150.0
SKEW = 100.0


class CheckError(Exception):
    pass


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
                session["sinks"].append((words[1], words[2], words[3], float(words[4]), float(words[5])))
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

            # registers clocked apart for pin timing, and the other port registers
            offset = session["offset"]
            late = max(offset, key=lambda entry: entry[2])
            item(late[2] <= OFFSET_REGISTER, f"{corner} offset registers",
                 f"latest {late[2]:.1f} ps at {late[0]}, earliest {min(entry[1] for entry in offset):.1f} ps, "
                 f"{len(offset)} registers (at most {OFFSET_REGISTER:.0f})")
            # from a port register's clock pin to its output pin
            paths = {port: arrival - clock for port, (arrival, clock) in session["outputs"].items()}
            register_port = {port: time for port, time in paths.items() if port.startswith("reg_")}
            if not register_port:
                raise CheckError(f"{path}: no register port output")
            port = max(register_port, key=register_port.get)
            item(register_port[port] <= REGISTER_PORT_OUTPUT, f"{corner} register port clock to pin",
                 f"{register_port[port]:.1f} ps at {port} (at most {REGISTER_PORT_OUTPUT:.0f})")
            for prefix in ("s_model_", "s_feat_", "m_score_"):
                group = {port: time for port, time in paths.items() if port.startswith(prefix)}
                if group:
                    port = max(group, key=group.get)
                    print(f"  {prefix}* clock to pin: {group[port]:.1f} ps at {port}")

            names = {entry[0] for entry in offset}
            others = [times for pin, times in session["port_registers"].items() if pin not in names]
            if others:
                print(f"  other port registers: {len(others)}, {min(times[0] for times in others):.1f} to "
                      f"{max(times[1] for times in others):.1f} ps")

            # skew between launch and capture, without the uncertainty that the report adds
            for which, label in (("skew", "skew"), ("apart", "skew without the offset registers")):
                for check in ("setup", "hold"):
                    skew = session["skew"][(which, check, f"{check}_skew")] - session["skew"][(which, check, "clock_uncertainty")]
                    item(abs(skew) <= SKEW, f"{corner} {check} {label}",
                         f"{skew:.1f} ps, source {session['skew'][(which, check, 'source_latency')]:.1f}, "
                         f"target {-session['skew'][(which, check, 'target_latency')]:.1f} (at most {SKEW:.0f})")
    except (CheckError, OSError, ValueError) as error:
        item(False, "clock check", f"cannot run: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
