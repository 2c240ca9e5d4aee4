#!/usr/bin/env python3
"""Standard cells and flops by unit, from a netlist with the units' modules kept."""
import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
MODULE = re.compile(r"^module\s+\\?([\w$]+)")

# ASAP7 flip-flops, scan twins included
FLOP_PREFIXES = ("DFF", "SDF")


def read_netlist(path):
    instances = {}
    module = None
    with open(path) as netlist:
        for line in netlist:
            start = MODULE.match(line)
            if start:
                module = start.group(1)
                instances[module] = []
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            found = INSTANCE.match(line) if module else None
            if found and found.group(1) not in KEYWORDS:
                instances[module].append((found.group(1), found.group(2).lstrip("\\")))
    return instances


class Counts:
    def __init__(self, instances, apart):
        self.instances = instances
        self.apart = set(apart)
        self.memo = {}

    def of(self, module):
        """cells, flops and apart masters below one module, its kept modules included"""
        if module not in self.memo:
            cells = flops = 0
            apart = Counter()
            for master, _ in self.instances[module]:
                if master in self.apart:
                    apart[master] += 1
                elif master in self.instances:
                    below = self.of(master)
                    cells += below[0]
                    flops += below[1]
                    apart += below[2]
                else:
                    cells += 1
                    flops += master.startswith(FLOP_PREFIXES)
            self.memo[module] = (cells, flops, apart)
        return self.memo[module]

    def own(self, module):
        cells = flops = 0
        for master, _ in self.instances[module]:
            if master not in self.apart and master not in self.instances:
                cells += 1
                flops += master.startswith(FLOP_PREFIXES)
        return cells, flops


def base_name(module):
    # variants of one module: by parameters (m__hash) and by place (m$1, m$v1)
    return re.sub(r"(\$v?\d+)$", "", re.sub(r"__[0-9a-f]{8}(?=$|\$)", "", module))


def row(columns, widths):
    return "  ".join(str(text).ljust(width) if index < 2 else str(text).rjust(width)
                     for index, (text, width) in enumerate(zip(columns, widths))).rstrip()


def table(header, rows):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    lines = [row(header, widths), row(["-" * width for width in widths], widths)]
    lines += [row(line, widths) for line in rows]
    return lines


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def share(cells, total):
    return f"{100.0 * cells / total:.1f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist with the units kept")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flat", help="the level's flat netlist, for its own count")
    parser.add_argument("--apart", nargs="*", default=[], help="macros and blocks counted apart")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    if args.top not in instances:
        sys.exit(f"{args.netlist}: no module {args.top}")
    counts = Counts(instances, args.apart)
    total_cells, total_flops, apart = counts.of(args.top)
    own_cells, own_flops = counts.own(args.top)

    # by instance of the top
    units = []
    for master, name in instances[args.top]:
        if master in instances and master not in counts.apart:
            cells, flops, _ = counts.of(master)
            units.append((name, master, cells, flops))
    units.sort(key=lambda unit: natural(unit[0]))
    units.insert(0, (f"({args.top})", args.top, own_cells, own_flops))
    by_instance = [[name, master, f"{cells:,}", f"{flops:,}", share(cells, total_cells)]
                   for name, master, cells, flops in units]
    by_instance.append(["total", "", f"{total_cells:,}", f"{total_flops:,}", "100.0%"])

    # by module, variants joined
    modules = {}
    for name, master, cells, flops in units:
        key = base_name(master)
        count, sum_cells, sum_flops = modules.get(key, (0, 0, 0))
        modules[key] = (count + 1, sum_cells + cells, sum_flops + flops)
    by_module = [[key, f"{count}", f"{cells:,}", f"{flops:,}", share(cells, total_cells)]
                 for key, (count, cells, flops) in sorted(modules.items(), key=lambda item: -item[1][1])]

    lines = [f"{args.top}: standard cells with the units' modules kept", ""]
    lines += table(["instance", "module", "cells", "flops", "share"], by_instance)
    lines += [""]
    lines += table(["module", "instances", "cells", "flops", "share"], by_module)
    lines += [""]
    if apart:
        lines.append("apart: " + ", ".join(f"{master} {count}" for master, count in sorted(apart.items())))
    if args.flat:
        flat = read_netlist(args.flat)
        flat_cells, flat_flops, _ = Counts(flat, args.apart).of(args.top)
        difference = total_cells - flat_cells
        lines.append(f"flat synthesis: {flat_cells:,} cells, {flat_flops:,} flops")
        lines.append(f"kept units against flat: {difference:+,} cells ({100.0 * difference / flat_cells:+.1f}%), "
                     f"{total_flops - flat_flops:+,} flops")

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
