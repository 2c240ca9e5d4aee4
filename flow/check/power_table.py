#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

GROUPS = (
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
)
KINDS = (
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
)
FIGURES = [figure for _, figure in GROUPS + KINDS] + ["power_mw", "period_ns", "clock_slew_ps"]

# units by hierarchy prefix, [*] for a generate index and a trailing * for a name stem
UNITS = {
    "cluster": ("g_lane[*].u_lane", "u_window", "u_crossbar", "u_control", "u_drain"),
    "top": ("u_model_store", "u_register_port", "u_score_collector", "u_model_slice", "u_feature_slice",
            "u_feature_dispatch", "u_score_slice", "u_broadcast_spine", "u_tree_sequencer",
            "u_register_slice", "g_port[*].u_cluster_port", "u_reset_sync*"),
}

# cells that the layout flow adds, by the names it gives them
CLOCK_TREE = r"(clkbuf_|clkload|clock_|memory_clock_buffer_).*"
PHYSICAL = r"(FILLER_|TAP_|PHY_EDGE_ROW_).*"
ADDED = (
    ("spare cells", r"spare_.*"),
    ("logic without hierarchy", r"_\d+_"),
    ("hold buffers", r"hold\d+"),
    ("repair buffers", r"(rebuffer|remap|load_slew|max_length|split|wire)\d+"),
    ("port buffers", r"(input|output|scan_enable_port)\d+"),
    ("fillers and taps", PHYSICAL),
)

ENABLES = ("ren_in", "wen_in", "ce_in", "we_in")
BANKS_SHOWN = 25


class TableError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"{path}: no such file")
    return path


def read_text(path):
    path = need(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def read_figures(run):
    path = need(run / "report.json")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            raise TableError(f"{path}: no figure {name}")
    return report["name"], report["top"], figures


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    with path.open() as handle:
        lines = handle.read().split("\n")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if lines[0].split("\t") != header:
        raise TableError(f"{path}:1: unexpected header")
    if lines[-1] != "":
        raise TableError(f"{path}:{len(lines)}: last line is cut off")
    instances = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise TableError(f"{path}:{number}: {fields[0]} does not add up")
        if fields[0] in instances:
            raise TableError(f"{path}:{number}: {fields[0]} a second time")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise TableError(f"{path}: no instances")
    return instances


def read_activity(run):
    path = need(run / "activity" / "activity.tcl")
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    lines = path.read_text().split("\n")
    for number, line in enumerate(lines, 1):
        match = pattern.fullmatch(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise TableError(f"{path}:{number}: cannot read '{line}'")
            continue
        # the file ends with the loop that applies the values
        if line.startswith("foreach ") and "::so::activity(" in "\n".join(lines[number - 1:]):
            break
        raise TableError(f"{path}:{number}: cannot read '{line}'")
    else:
        raise TableError(f"{path}: no loop that applies the values")
    if not activity:
        raise TableError(f"{path}: no values")
    return activity


def pin_activity(activity, instance, pin):
    name = f"{instance}.{pin}"
    if name not in activity:
        raise TableError(f"no activity for {instance}/{pin}")
    return activity[name]


def read_library_list(run):
    path = need(run / "power" / "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), re.M)
    if not match:
        raise TableError(f"{path}: no Liberty list")
    return [need(name) for name in re.findall(r'"([^"]+)"', match.group(1))]


def read_macro_figures(path):
    with need(path).open("rb") as handle:
        limits = tomllib.load(handle)
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise TableError(f"{path}: no [power.macro_mw] table")
    return figures


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)', re.S)


def tokens(text):
    words = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise TableError(f"Liberty: cannot read '{text[position:position + 40]}'")
        position = match.end()
        if match.group(1):
            words.append(match.group(1)[1:-1])
        elif match.group(2) or match.group(3):
            words.append(match.group(2) or match.group(3))
    return words


def parse_group(words, position):
    # attributes and subgroups (name, args, attributes, subgroups) of the group whose brace ends before position
    attributes = {}
    groups = []
    while position < len(words):
        word = words[position]
        position += 1
        if word == "}":
            return attributes, groups, position
        if word == ";":
            continue
        mark = words[position] if position < len(words) else None
        position += 1
        if mark == ":":
            attributes[word] = words[position]
            position += 1
        elif mark == "(":
            args = []
            while position < len(words) and words[position] != ")":
                if words[position] != ",":
                    args.append(words[position])
                position += 1
            position += 1
            if position < len(words) and words[position] == "{":
                inner_attributes, inner_groups, position = parse_group(words, position + 1)
                groups.append((word, args, inner_attributes, inner_groups))
            else:
                attributes[word] = args
        else:
            raise TableError(f"Liberty: unexpected '{mark}' after '{word}'")
    raise TableError("Liberty: a group has no end")


def scale_of(text, unit):
    match = re.fullmatch(r"([\d.]+)\s*([a-zA-Z]*)", text.strip())
    prefixes = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    if not match or not match.group(2).endswith(unit) or match.group(2)[:-len(unit)] not in prefixes:
        raise TableError(f"Liberty: cannot read the unit '{text}'")
    return float(match.group(1)) * prefixes[match.group(2)[:-len(unit)]]


class Library:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M)]
        if not starts:
            raise TableError(f"{path}: no cells")
        header = text[:starts[0][0]]
        self.blocks = {}
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            self.blocks[name] = text[start:end]
        self.time = scale_of(self.header_value(header, "time_unit"), "s")
        volt = scale_of(self.header_value(header, "voltage_unit"), "V")
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", header)
        if not load:
            raise TableError(f"{path}: no capacitive_load_unit")
        # internal power tables hold energy in the load unit times the voltage unit squared
        self.energy = scale_of(load.group(1) + load.group(2).lower(), "f") * volt * volt
        self.cells = {}

    @staticmethod
    def header_value(header, name):
        match = re.search(rf'^\s*{name}\s*:\s*"?([^";]+)"?\s*;', header, re.M)
        if not match:
            raise TableError(f"Liberty: no {name}")
        return match.group(1)

    def cell(self, name):
        if name not in self.cells:
            words = tokens(self.blocks[name])
            attributes, groups, _ = parse_group(words, words.index("{") + 1)
            self.cells[name] = Cell(name, self, attributes, groups)
        return self.cells[name]


class Cell:
    def __init__(self, name, library, attributes, groups):
        self.name = name
        self.library = library
        kinds = {group[0] for group in groups}
        self.is_memory = "memory" in kinds
        self.is_clock_gate = "clock_gating_integrated_cell" in attributes
        self.is_register = (bool(kinds & {"ff", "latch", "ff_bank", "latch_bank"})
                            and not self.is_memory and not self.is_clock_gate)
        self.pins = {}
        for kind, args, pin_attributes, pin_groups in groups:
            if kind in ("pin", "bus"):
                self.pins[args[0]] = (pin_attributes, pin_groups)
        self.clock_pins = [pin for pin, (attributes, _) in self.pins.items() if attributes.get("clock") == "true"]
        self.outputs = [pin for pin, (attributes, _) in self.pins.items() if attributes.get("direction") == "output"]

    def clock_energy(self, pin, slew_s, duty):
        # mean of rise and fall energy per transition, each group weighted by its when condition
        energy = 0.0
        for kind, _, attributes, groups in self.pins[pin][1]:
            if kind != "internal_power":
                continue
            tables = [table for table in groups if table[0] in ("rise_power", "fall_power")]
            if len(tables) != 2:
                raise TableError(f"{self.name}/{pin}: internal_power needs a rise and a fall table")
            mean = sum(self.lookup(table, slew_s) for table in tables) / 2
            when = attributes.get("when")
            energy += mean * (condition_duty(when, duty) if when else 1.0)
        return energy * self.library.energy

    def lookup(self, table, slew_s):
        _, args, attributes, _ = table
        values = [float(value) for value in ",".join(attributes["values"]).split(",")]
        if args == ["scalar"]:
            return values[0]
        if "index_2" in attributes:
            raise TableError(f"{self.name}: a clock pin's energy depends on more than its slew")
        index = [float(value) for value in ",".join(attributes["index_1"]).split(",")]
        if len(index) != len(values):
            raise TableError(f"{self.name}: an energy table's index and values differ in length")
        if len(index) == 1:
            return values[0]
        slew = slew_s / self.library.time
        segment = 0
        while segment < len(index) - 2 and slew > index[segment + 1]:
            segment += 1
        left, right = index[segment], index[segment + 1]
        return values[segment] + (values[segment + 1] - values[segment]) * (slew - left) / (right - left)


def parse_condition(text):
    words = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        if position == len(words):
            raise TableError(f"cannot read the condition '{text}'")
        position += 1
        return words[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return lambda values: any(term(values) for term in terms)

    def both():
        factors = [differ()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(differ())
        return lambda values: all(factor(values) for factor in factors)

    def differ():
        left = unary()
        while peek() == "^":
            take()
            right = unary()
            left = (lambda a, b: lambda values: a(values) != b(values))(left, right)
        return left

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda values: not inner(values)
        word = take()
        if word == "(":
            inner = either()
            if take() != ")":
                raise TableError(f"cannot read the condition '{text}'")
        elif word in ("0", "1"):
            inner = (lambda constant: lambda values: constant)(word == "1")
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", word):
            inner = (lambda name: lambda values: values[name])(word)
        else:
            raise TableError(f"cannot read the condition '{text}'")
        while peek() == "'":
            take()
            inner = (lambda expression: lambda values: not expression(values))(inner)
        return inner

    expression = either()
    if position != len(words):
        raise TableError(f"cannot read the condition '{text}'")
    names = sorted({word for word in words if re.fullmatch(r"[A-Za-z_][\w\[\]]*", word)})
    return names, expression


CONDITIONS = {}


def condition_duty(text, duty):
    # share of time that the condition holds, its pins taken as independent
    if text not in CONDITIONS:
        CONDITIONS[text] = parse_condition(text)
    names, expression = CONDITIONS[text]
    duties = {name: duty(name) for name in names}
    total = 0.0
    for code in range(1 << len(names)):
        values = {name: bool(code >> bit & 1) for bit, name in enumerate(names)}
        if expression(values):
            weight = 1.0
            for name in names:
                weight *= duties[name] if values[name] else 1.0 - duties[name]
            total += weight
    return total


class Libraries:
    def __init__(self, paths):
        self.libraries = [Library(path) for path in paths]

    def cell(self, name):
        for library in self.libraries:
            if name in library.blocks:
                return library.cell(name)
        return None


# rows

def prefix_pattern(prefix):
    pattern = re.escape(prefix).replace(r"\[\*\]", r"\[\d+\]")
    if pattern.endswith(r"\*"):
        pattern = pattern[:-2] + r"\w*"
    return re.compile(pattern + r"(\..*)?")


def row_of(instance, cell, units):
    if cell.is_memory:
        return f"``{cell.name}`` memories"
    if cell.is_clock_gate:
        return "clock gates"
    if re.fullmatch(CLOCK_TREE, instance):
        return "clock tree"
    for prefix, pattern in units:
        if pattern.fullmatch(instance):
            return f"``{prefix}``"
    if "." not in instance and cell.is_register and not instance.startswith("spare_"):
        return "registers at the top"
    for label, pattern in ADDED:
        if re.fullmatch(pattern, instance):
            return label
    raise TableError(f"instance {instance} ({cell.name}) belongs to no row")


def bank_of(instance):
    # the RTL register: bit indices and the synthesis suffix stripped, generate indices kept as [*]
    name = instance.split("$")[0]
    parts = name.split(".")
    parts[-1] = re.sub(r"(\[\d+\])+$", "", parts[-1])
    stem = ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1] + [""])
    return stem + parts[-1], ".".join(parts[:-1])


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(value):
    return f"{value * 100:.2f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="power of one sign-off run by group, unit, memory pin and register bank")
    parser.add_argument("--run", required=True, type=Path, help="the sign-off run's folder")
    parser.add_argument("--level", required=True, choices=("cluster", "top"))
    parser.add_argument("--limits", required=True, type=Path, help="the configuration's limits file with [power.macro_mw]")
    parser.add_argument("--cluster", type=Path, help="the sign-off run of the cluster that the top holds")
    args = parser.parse_args()

    try:
        name, _, figures = read_figures(args.run)
        instances = read_instances(args.run)
        activity = read_activity(args.run)
        libraries = Libraries(read_library_list(args.run))
        macro_mw = read_macro_figures(args.limits)
        cluster = None
        if args.cluster:
            cluster = read_figures(args.cluster)
        elif args.level == "top":
            raise TableError("the top needs --cluster")
        cycles = 1e9 / figures["period_ns"]
        slew = figures["clock_slew_ps"] * 1e-12
        out = []

        # rows by unit
        units = [(prefix, prefix_pattern(prefix)) for prefix in UNITS[args.level]]
        order = ([f"``{prefix}``" for prefix, _ in units]
                 + ["registers at the top", "clock tree", "clock gates"] + [label for label, _ in ADDED])
        rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        memories = []
        registers = []
        blocks = []
        for instance, (cell_name, internal, switching, leakage) in instances.items():
            cell = libraries.cell(cell_name)
            if cluster is not None and cell_name == cluster[1]:
                if internal + switching + leakage != 0.0:
                    raise TableError(f"instance {instance}: the hardened block has power of its own as well")
                label = f"``{instance}``"
                added = cluster[2]["power_mw"] * 1e-3
                blocks.append(label)
            elif cell is None:
                if internal + switching + leakage != 0.0 or not re.fullmatch(PHYSICAL, instance):
                    raise TableError(f"instance {instance}: no Liberty for {cell_name}")
                label = "fillers and taps"
                added = 0.0
            else:
                label = row_of(instance, cell, units)
                added = 0.0
                if cell.is_memory:
                    if cell_name not in macro_mw:
                        raise TableError(f"{args.limits}: no figure for {cell_name}")
                    added = macro_mw[cell_name] * 1e-3
                    memories.append((instance, cell, internal, switching, leakage, added))
                elif cell.is_register:
                    registers.append((instance, cell))
            row = rows[label]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            row[4] += added

        memory_labels = sorted({f"``{cell.name}`` memories" for _, cell, *_ in memories})
        listed = memory_labels + sorted(blocks) + [label for label in order if label in rows]
        unlisted = set(rows) - set(listed)
        if unlisted:
            raise TableError(f"rows without a place: {', '.join(sorted(unlisted))}")
        body = []
        sums = [0, 0.0, 0.0, 0.0, 0.0]
        for label in listed:
            count, internal, switching, leakage, added = rows[label]
            body.append([label, str(count), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                         milliwatts(added), milliwatts(internal + switching + leakage + added)])
            sums = [total + value for total, value in zip(sums, rows[label])]
        total = sum(sums[1:])
        body.append(["total", str(sums[0])] + [milliwatts(value) for value in sums[1:]] + [milliwatts(total)])

        # the rows must add up to sign-off's figures
        for index, (kind, figure) in enumerate(KINDS, 1):
            if abs(sums[index] * 1e3 - figures[figure]) > 0.01:
                raise TableError(f"{kind} power of the rows is {sums[index] * 1e3:.3f} mW, sign-off has {figures[figure]:.3f} mW")
        if abs(total * 1e3 - figures["power_mw"]) > 0.01:
            raise TableError(f"the rows add up to {total * 1e3:.3f} mW, sign-off has {figures['power_mw']:.3f} mW")
        if abs(sum(figures[figure] for _, figure in GROUPS) - figures["power_mw"]) > 0.01:
            raise TableError("sign-off's groups do not add up to its total")
        macro = sum(internal + switching + leakage + added for _, _, internal, switching, leakage, added in memories)
        macro += sum(rows[label][4] for label in blocks)
        if abs(macro * 1e3 - figures["macro_power_mw"]) > 0.01:
            raise TableError(f"memories and blocks add up to {macro * 1e3:.3f} mW, sign-off's macro group has "
                             f"{figures['macro_power_mw']:.3f} mW")

        # figures by group
        group_rows = [[group, f"{figures[figure]:.3f}", f"{figures[figure] / figures['power_mw'] * 100:.1f}"]
                      for group, figure in GROUPS]
        group_rows.append(["total", f"{figures['power_mw']:.3f}", "100.0"])
        out.append(table(f"{name}: sign-off power by group (mW, %)", ["group", "power", "share"], group_rows))
        outside = figures["power_mw"] - sum(figures[figure] for _, figure in KINDS)
        kind_rows = [[kind, f"{figures[figure]:.3f}", f"{figures[figure] / figures['power_mw'] * 100:.1f}"]
                     for kind, figure in KINDS]
        kind_rows.append(["memory figures and clusters" if blocks else "memory figures", f"{outside:.3f}",
                          f"{outside / figures['power_mw'] * 100:.1f}"])
        kind_rows.append(["total", f"{figures['power_mw']:.3f}", "100.0"])
        out.append(table(f"{name}: sign-off power by kind (mW, %)", ["kind", "power", "share"], kind_rows))

        out.append(table(f"{name}: power by unit (mW)",
                         ["row", "cells", "internal", "switching", "leakage", "added", "total"], body))

        # memory pins
        clock_names = sorted({pin for _, cell, *_ in memories for pin in cell.clock_pins})
        enable_names = [pin for pin in ENABLES if any(pin in cell.pins for _, cell, *_ in memories)]
        memory_rows = []
        memory_sums = defaultdict(float)
        for instance, cell, internal, switching, leakage, added in sorted(memories, key=lambda item: item[0]):
            pins = {}
            for pin in cell.clock_pins:
                density, _ = pin_activity(activity, instance, pin)
                pins[pin] = cell.clock_energy(pin, slew, lambda other: pin_activity(activity, instance, other)[1]) * density
            rest = internal - sum(pins.values())
            if rest < -1e-9:
                raise TableError(f"{instance}: its clock pins draw more than its internal power")
            duties = [percent(pin_activity(activity, instance, pin)[1]) if pin in cell.pins else ""
                      for pin in enable_names]
            memory_rows.append([f"``{instance}``", cell.name]
                               + [milliwatts(pins[pin]) if pin in pins else "" for pin in clock_names]
                               + [milliwatts(value) for value in (rest, switching, leakage, added,
                                                                  internal + switching + leakage + added)]
                               + duties)
            for key, value in list(pins.items()) + [("rest", rest), ("switching", switching),
                                                     ("leakage", leakage), ("added", added)]:
                memory_sums[key] += value
        memory_total = sum(memory_sums.values())
        memory_rows.append(["total", ""] + [milliwatts(memory_sums[pin]) for pin in clock_names]
                           + [milliwatts(memory_sums[key]) for key in ("rest", "switching", "leakage", "added")]
                           + [milliwatts(memory_total)] + ["" for _ in enable_names])
        out.append(table(f"{name}: memories by pin (mW, enable duty in %)",
                         ["memory", "kind"] + [f"``{pin}``" for pin in clock_names]
                         + ["other internal", "switching", "leakage", "added", "total"]
                         + [f"``{pin}`` duty" for pin in enable_names], memory_rows))

        # register banks
        banks = defaultdict(lambda: {"flops": 0, "clock": 0.0, "copies": defaultdict(float)})
        for instance, cell in registers:
            if len(cell.clock_pins) != 1:
                raise TableError(f"{instance}: {cell.name} has {len(cell.clock_pins)} clock pins")
            pin = cell.clock_pins[0]
            density, _ = pin_activity(activity, instance, pin)
            clock = cell.clock_energy(pin, slew, lambda other: pin_activity(activity, instance, other)[1]) * density
            changes = max(pin_activity(activity, instance, output)[0] for output in cell.outputs) / cycles
            bank, copy = bank_of(instance)
            entry = banks[bank]
            entry["flops"] += 1
            entry["clock"] += clock
            entry["copies"][copy] = max(entry["copies"][copy], changes)
        clock_total = sum(entry["clock"] for entry in banks.values())
        ranked = sorted(banks.items(), key=lambda item: -item[1]["clock"])
        bank_rows = []
        for bank, entry in ranked[:BANKS_SHOWN]:
            copies = entry["copies"]
            bank_rows.append([f"``{bank}``", str(len(copies)), str(entry["flops"]), milliwatts(entry["clock"]),
                              percent(sum(copies.values()) / len(copies))])
        out.append(table(f"{name}: register banks by clock pin power, {min(BANKS_SHOWN, len(ranked))} of "
                         f"{len(ranked)} (mW, % of cycles)",
                         ["register", "copies", "flops", "clock pins", "Q changes, at least"], bank_rows))

        memory_pins = sum(len(cell.clock_pins) for _, cell, *_ in memories)
        cells = sum(rows[label][1] + rows[label][2] + rows[label][3] for label in rows
                    if label not in memory_labels and label not in blocks)
        out.append(f"| memory clock pins: {memory_pins} pins, {sum(memory_sums[pin] for pin in clock_names) * 1e3:.3f} mW\n"
                   f"| register clock pins: {len(registers)} flops, {clock_total * 1e3:.3f} mW\n"
                   f"| standard cells: {cells * 1e3:.3f} mW\n"
                   f"| clock pins taken at {figures['clock_slew_ps']:.1f} ps, {cycles / 1e9:g} GHz\n")
        print("\n".join(out), end="")
    except (TableError, OSError, KeyError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
