#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import write_cell_models
from chains import Netlist, trace

HERE = os.path.dirname(os.path.abspath(__file__))
CLUSTER_CHAINS = 4
TOP_CHAINS = 20
# chain 4c+i of the top runs through chain i of cluster c
CLUSTER_ORDER = ["u_cluster_sw", "u_cluster_nw", "u_cluster_se", "u_cluster_ne"]


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


def read_netlist(path):
    if not os.path.exists(path):
        cannot_run(f"no netlist {path}")
    netlist = Netlist(path)
    if not netlist.scan_flops():
        cannot_run(f"no scan flops in {path}")
    return netlist


def read_spares(path):
    """Flop instances of a spare list; a spare off the chains holds its tied value and is not shifted."""
    if path is None:
        return set()
    if not os.path.exists(path):
        cannot_run(f"no spare list {path}")
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#") and words[1].startswith("SDF"):
                names.add(words[0])
    if not names:
        cannot_run(f"no spare flops in {path}")
    return names


def chain_lines(level, netlist, results, clusters=None, spares=frozenset()):
    lines = []
    own = sum(result["own"] for result in results)
    for result in results:
        through = "".join(f" through {inst} chain {inner}" for inst, inner in result["through"])
        if result["fault"]:
            lines.append(f"FAIL trace {level} chain {result['chain']}: {result['fault']} after {result['own']} flops{through}")
        else:
            polarity = "inverted" if result["invert"] else "true"
            lines.append(f"trace {level} chain {result['chain']}: {result['length']} flops, {polarity}{through}")
    chained = set().union(*(result["members"] for result in results)) if results else set()
    idle = [name for name in netlist.scan_flops() if name in spares and name not in chained]
    if spares:
        missing = sorted(name for name in spares if name not in netlist.cells)
        if missing:
            lines.append(f"FAIL trace {level}: {len(missing)} listed spare flops not in the netlist, first {missing[0]}")
        lines.append(f"trace {level}: {len(idle)} spare flops off the chains, not shifted")
    flops = len(netlist.scan_flops()) - len(idle)
    lines.append(f"trace {level}: {flops} scan flops, {own} of them on the traced chains")
    if own != flops:
        lines.append(f"FAIL trace {level}: {flops - own} scan flops on no chain")
    if clusters is not None:
        for result in results:
            chain = result["chain"]
            expected = [(CLUSTER_ORDER[chain // 4], chain % 4)] if chain < 4 * len(CLUSTER_ORDER) else []
            if not result["fault"] and result["through"] != expected:
                lines.append(f"FAIL trace top chain {chain}: runs through {result['through']}, expected {expected}")
    return lines


# each line of an edit file: INSTANCE PIN 1'b0|1'b1, or INSTANCE PIN SOURCE_INSTANCE SOURCE_PIN
def apply_edits(source, edits, target, notes):
    netlist = Netlist(source)
    with open(source) as handle:
        text = handle.read()
    with open(edits) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for words in lines:
        if len(words) == 3:
            inst, pin, net = words
        elif len(words) == 4:
            inst, pin = words[:2]
            if words[2] not in netlist.pins or words[3] not in netlist.pins[words[2]]:
                cannot_run(f"edit names no pin {words[2]} {words[3]}")
            net = netlist.pins[words[2]][words[3]]
        else:
            cannot_run(f"edit line not understood: {' '.join(words)}")
        match = re.search(r"\s" + re.escape(inst) + r"\s*\(", text)
        if not match:
            cannot_run(f"edit names no instance {inst}")
        end = text.index(");", match.end())
        statement = text[match.end():end]
        changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", statement)
        if count != 1:
            cannot_run(f"edit names no pin {pin} on {inst}")
        text = text[:match.end()] + changed + text[end:]
        notes.append(f"edit: {inst} {pin} now on {net}")
    with open(target, "w") as handle:
        handle.write(text)


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    cluster_path = args.netlist if args.level == "cluster" else args.cluster_netlist
    cluster = read_netlist(cluster_path)
    cluster_results = trace(cluster, CLUSTER_CHAINS)
    lines = [f"netlist cluster: {cluster_path}"] + chain_lines("cluster", cluster, cluster_results,
                                                                 spares=read_spares(args.cluster_spares))
    results = cluster_results
    if args.level == "top":
        top = read_netlist(args.netlist)
        results = trace(top, TOP_CHAINS, cluster_results)
        lines += [f"netlist top: {args.netlist}"] + chain_lines("top", top, results, cluster_results,
                                                                read_spares(args.top_spares))

    # the edits inject a fault into the simulated copy only; the expected chains stay those of the netlist
    netlists = [args.netlist] if args.level == "cluster" else [args.cluster_netlist, args.netlist]
    if args.edit:
        edited = os.path.join(args.out, "edited_" + os.path.basename(netlists[0]))
        apply_edits(netlists[0], args.edit, edited, lines)
        netlists[0] = edited

    with open(os.path.join(args.out, "trace.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump([{key: value for key, value in result.items() if key != "members"} for result in results], handle, indent=1)
    with open(os.path.join(args.out, "chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(results)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(r["length"]) for r in results))
        handle.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(str(r["invert"]) for r in results))

    cells = os.path.join(args.out, "cells.v")
    write_cell_models(args.kit, netlists, cells)
    options = [f"+incdir+{os.path.abspath(args.out)}"]
    if args.level == "top":
        options.append("+define+TOP_LEVEL")
    files = [cells] + args.models + netlists + [os.path.join(HERE, "scan_tb.sv")]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(options + [os.path.abspath(path) for path in files]) + "\n")


def check(args):
    problems = []
    trace_path = os.path.join(args.out, "trace.txt")
    log_path = os.path.join(args.out, "sim.log")
    for path in (trace_path, log_path):
        if not os.path.exists(path):
            cannot_run(f"no {path}")
    with open(trace_path) as handle:
        trace_lines = handle.read().splitlines()
    with open(os.path.join(args.out, "chains.json")) as handle:
        chains = len(json.load(handle))
    with open(log_path) as handle:
        log = handle.read().splitlines()

    shift = [line for line in log if line.startswith("shift:")]
    measured = [line for line in log if re.match(r"(FAIL )?chain \d+:", line)]
    failures = [line for line in trace_lines + log if line.startswith("FAIL")]
    verdict = any(line.startswith("scan shift: every chain") for line in log)
    for line in [line for line in trace_lines + shift + measured if not line.startswith("FAIL")]:
        print(line)
    for line in failures:
        print(line)
    if not shift or len(measured) != chains:
        problems.append(f"the log holds {len(measured)} chain results for {chains} chains")
    if args.status != 0 and not failures:
        problems.append(f"the simulator ended with status {args.status} and no result")
    if args.status == 0 and (failures or not verdict):
        problems.append("the simulator passed a run with failures or without its verdict")
    for problem in problems:
        print(f"FAIL {args.label}: {problem}")
    if failures or problems:
        print(f"FAIL {args.label}: {len(failures)} failures")
        sys.exit(1)
    print(f"PASS {args.label}: {chains} chains shifted, no SRAM enable rose")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--level", choices=["cluster", "top"], required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--cluster-netlist")
    first.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    first.add_argument("--models", nargs="*", default=[])
    first.add_argument("--edit")
    first.add_argument("--cluster-spares", help="spare list of the cluster, whose unused flops stay off the chains")
    first.add_argument("--top-spares", help="spare list of the top")
    first.add_argument("--out", required=True)
    second = commands.add_parser("check")
    second.add_argument("--out", required=True)
    second.add_argument("--status", type=int, required=True)
    second.add_argument("--label", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        if args.level == "top" and not args.cluster_netlist:
            cannot_run("the top needs --cluster-netlist")
        prepare(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
