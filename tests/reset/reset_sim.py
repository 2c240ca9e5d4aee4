#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from cell_models import write_cell_models

HERE = os.path.dirname(os.path.abspath(__file__))


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


# an edit file names a source, an anchor line, and the first line after it to delete
def edited_sources(sources, edit, folder):
    with open(edit) as handle:
        words = dict(line.rstrip("\n").split(" ", 1) for line in handle if line.strip() and not line.startswith("#"))
    for key in ("file", "after", "delete"):
        if key not in words:
            cannot_run(f"{edit} gives no {key}")
    if words["file"] not in sources:
        cannot_run(f"{words['file']} is not among the sources")
    os.makedirs(folder, exist_ok=True)
    copies = []
    notes = []
    for source in sources:
        copy = os.path.join(folder, os.path.basename(source))
        shutil.copyfile(source, copy)
        copies.append(copy)
        if source != words["file"]:
            continue
        with open(source) as handle:
            lines = handle.readlines()
        anchor = next((index for index, line in enumerate(lines) if line.strip() == words["after"].strip()), None)
        target = None if anchor is None else next(
            (index for index in range(anchor, len(lines)) if lines[index].strip() == words["delete"].strip()), None)
        if target is None:
            cannot_run(f"no line '{words['delete'].strip()}' after '{words['after'].strip()}' in {source}")
        notes.append(f"edit: {source} line {target + 1} removed: {lines[target].strip()}")
        del lines[target]
        with open(copy, "w") as handle:
            handle.writelines(lines)
    return copies, notes


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    notes = []
    for path in args.sources + args.models + args.netlists:
        if not os.path.exists(path):
            cannot_run(f"no file {path}")
    sources = args.sources
    if args.edit:
        sources, notes = edited_sources(sources, args.edit, os.path.join(args.out, "rtl"))
    files = list(args.models)
    if args.netlists:
        cells = os.path.join(args.out, "cells.v")
        write_cell_models(args.kit, args.netlists, cells)
        files = [cells] + files + args.netlists
    files += sources + [os.path.join(HERE, "reset_tb.sv")]
    options = ["+define+TOP_LEVEL"] if args.level == "top" else []
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(options + [os.path.abspath(path) for path in files]) + "\n")
    with open(os.path.join(args.out, "notes.txt"), "w") as handle:
        handle.write("".join(note + "\n" for note in notes))
    print("\n".join(notes + [f"{len(files)} files for the {args.level}"]))


def check(args):
    log_path = os.path.join(args.out, "sim.log")
    if not os.path.exists(log_path):
        cannot_run(f"no {log_path}")
    with open(os.path.join(args.out, "notes.txt")) as handle:
        notes = handle.read().splitlines()
    with open(log_path) as handle:
        log = handle.read().splitlines()

    results = [line for line in log if re.match(r"(reset|traffic|checked):", line)]
    failures = [line for line in log if line.startswith("FAIL")]
    verdict = any(line.startswith("reset simulation: every control output known") for line in log)
    checked = [line for line in log if line.startswith("checked:")]
    for line in notes + results + failures:
        print(line)
    problems = []
    if not checked:
        problems.append("the log holds no count of checked outputs")
    if args.status != 0 and not failures:
        problems.append(f"the simulator ended with status {args.status} and no result")
    if args.status == 0 and (failures or not verdict):
        problems.append("the simulator passed a run with failures or without its verdict")
    for problem in problems:
        print(f"FAIL {args.label}: {problem}")
    if failures or problems:
        print(f"FAIL {args.label}: {len(failures)} failures")
        sys.exit(1)
    print(f"PASS {args.label}: every control output known after reset")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--level", choices=["cluster", "top"], required=True)
    first.add_argument("--sources", nargs="*", default=[], help="RTL sources")
    first.add_argument("--netlists", nargs="*", default=[])
    first.add_argument("--models", nargs="*", default=[])
    first.add_argument("--kit", help="the kit's verilog/stdcell folder, for netlists")
    first.add_argument("--edit")
    first.add_argument("--out", required=True)
    second = commands.add_parser("check")
    second.add_argument("--out", required=True)
    second.add_argument("--status", type=int, required=True)
    second.add_argument("--label", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        if not args.sources and not args.netlists:
            cannot_run("no sources and no netlists")
        if args.netlists and not args.kit:
            cannot_run("netlists need --kit")
        prepare(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
