#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

LAYER_ORDER = {f"M{n}": n for n in range(1, 10)}
BUFFER_MASTERS = ("BUF*", "INV*", "HB*")
FLOP_MASTERS = ("*DFF*", "SDF*")
CLUSTERS = ("sw", "nw", "se", "ne")
STORE_MASTER = "fakeram7_2048x39"

# targets of the specification
START_UTILIZATION = 0.53
CLUSTER_ASPECT = (1.0, 1.3)
PLAIN_CHANNEL = 12.0
CLUSTER_LAYER = "M6"
TOP_LAYER = "M7"
CLUSTER_CHAINS = 4
TOP_CHAINS = 4


class CheckError(Exception):
    pass


# the lines that let a derivative's settings file replace values; the check
# reads that file itself, after the level's own
VARIANT_HOOK = ("if {[info exists ::env(VARIANT_SETTINGS)]} {", "source $::env(VARIANT_SETTINGS)", "}")


def read_settings(paths):
    values = {}
    for path in paths:
        values.update(read_settings_file(path))
    return values


def read_settings_file(path):
    values = {}
    pending = ""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if pending:
            pending += " " + line
            if pending.count("{") > pending.count("}"):
                continue
            line, pending, number = pending, "", start
        elif not line or line.startswith("#") or line in VARIANT_HOOK:
            continue
        elif line.count("{") > line.count("}"):
            pending, start = line, number
            continue
        included = re.fullmatch(r"source\s+(\S+)", line)
        if included:
            values.update(read_settings_file(included.group(1)))
            continue
        match = re.fullmatch(r"set\s+(\w+(?:\(\w+\))?)\s+(\{.*\}|\S+)", line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        name, value = match.groups()
        if value.startswith("{"):
            values[name] = value[1:-1].split()
        else:
            try:
                values[name] = float(value)
            except ValueError:
                values[name] = value
    if pending:
        raise CheckError(f"{path}: a brace is left open at the end")
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    if not sizes:
        raise CheckError("no macro sizes in the LEF files")
    return sizes


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = {}
        self.parse(Path(path).read_text())

    def parse(self, text):
        statements = text.replace("\n", " ").split(";")
        section = None
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) >= 2:
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES") and len(words) == 2:
                section = words[0]
                continue
            if section is None:
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "NETS":
                self.net(words)
        if self.units is None or self.die is None:
            raise CheckError(f"{self.path}: no UNITS or DIEAREA")

    def header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / self.units for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            x, y = float(words[3]) / self.units, float(words[4]) / self.units
            count_x = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
            step_x = float(words[11]) / self.units if len(words) > 11 and words[10] == "STEP" else 0.0
            self.rows.append((words[1], x, y, count_x, step_x))

    def component(self, words):
        if words[0] != "-":
            return
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units, words[index + 5])
        self.components[name] = (master, place)

    def pin(self, words):
        if words[0] != "-":
            return
        name = words[1]
        layer = None
        place = None
        direction = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
            elif word == "DIRECTION":
                direction = words[index + 1]
        self.pins[name] = (layer, place, direction)

    def net(self, words):
        if words[0] != "-":
            return
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = connections
        layers = set()
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words) and words[position + 1] in LAYER_ORDER:
                layers.add(words[position + 1])
        if layers:
            self.wire_layers[name] = layers


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_of(design, sizes, name):
    master, place = design.components[name]
    if place is None:
        raise CheckError(f"{design.path}: {name} is not placed")
    if master not in sizes:
        raise CheckError(f"{design.path}: no LEF size for {master}")
    width, height = sizes[master]
    if place[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def is_macro(master, sizes):
    return master in sizes and (sizes[master][1] > 2.0)


def check_halos(report, label, design, sizes, halos, row_halo):
    macros = {name: box_of(design, sizes, name) for name, (master, place) in design.components.items()
              if is_macro(master, sizes)}
    intruders = []
    for name, (master, place) in design.components.items():
        if name in macros or place is None or master not in sizes:
            continue
        box = box_of(design, sizes, name)
        for macro, macro_box in macros.items():
            if overlaps(box, grow(macro_box, halos(design.components[macro][0]))):
                intruders.append(f"{name} in the halo of {macro}")
                break
    report.item(not intruders, f"{label} halos", "no cell inside a macro halo" if not intruders
                else f"{len(intruders)} cells, first {intruders[0]}")
    row_hits = []
    for row_name, x, y, count_x, step_x in design.rows:
        row_box = (x, y, x + count_x * step_x, y + 0.27)
        for macro, macro_box in macros.items():
            if overlaps(row_box, grow(macro_box, row_halo - 0.001)):
                row_hits.append(f"{row_name} by {macro}")
                break
    report.item(not row_hits, f"{label} keep-outs", f"rows keep {row_halo:.2f} um from every macro" if not row_hits
                else f"{len(row_hits)} rows, first {row_hits[0]}")


def check_orientation(report, label, design, sizes):
    wrong = [f"{name} {place[2]}" for name, (master, place) in design.components.items()
             if is_macro(master, sizes) and place and place[2] not in ("N", "FN")]
    report.item(not wrong, f"{label} macro orientation", "every macro R0 or MY" if not wrong
                else f"{len(wrong)} others, first {wrong[0]}")


def port_side(design, name, tolerance=0.5):
    layer, place, _ = design.pins[name]
    if place is None:
        return "unplaced"
    x, y = place
    x0, y0, x1, y1 = design.die
    if abs(x - x0) < tolerance:
        return "west"
    if abs(x - x1) < tolerance:
        return "east"
    if abs(y - y0) < tolerance:
        return "south"
    if abs(y - y1) < tolerance:
        return "north"
    return "inside"


def base_name(pin):
    return pin.split("[")[0]


def check_pin_layers(report, label, design, top_layer):
    limit = LAYER_ORDER[top_layer]
    high = [f"{name} on {layer}" for name, (layer, _, _) in design.pins.items()
            if layer in LAYER_ORDER and LAYER_ORDER[layer] > limit and name not in ("VDD", "VSS")]
    high += [f"net {name} on {'/'.join(sorted(layers))}" for name, layers in design.wire_layers.items()
             if max(LAYER_ORDER[layer] for layer in layers) > limit]
    report.item(not high, f"{label} routing layers", f"signal pins and wires up to {top_layer}" if not high
                else f"{len(high)} above {top_layer}, first {high[0]}")


def pin_map(design):
    pins = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
    return pins


def next_link(design, pins, net, stop, depth=64):
    # the next scan flop or the end port, through buffers and inverters
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            connections = design.nets.get(current, [])
            if any(stop(inst, pin) for inst, pin in connections):
                return "end", None
            for inst, pin in connections:
                master = design.components.get(inst, ("", None))[0]
                if pin == "SI" and master.startswith("SDF"):
                    return "flop", inst
            for inst, pin in connections:
                master = design.components.get(inst, ("", None))[0]
                if pin == "A" and any(fnmatch.fnmatch(master, pattern) for pattern in BUFFER_MASTERS):
                    output = pins.get((inst, "Y"))
                    if output:
                        following.append(output)
        frontier = following
    return None, None


def trace_chain(design, pins, start_net, stop, members=None):
    flops = 0
    net = start_net
    seen = set()
    while True:
        kind, inst = next_link(design, pins, net, stop)
        if kind == "end":
            return flops, None
        if kind is None:
            return flops, f"stops at net {net}"
        if inst in seen:
            return flops, f"loops at {inst}"
        seen.add(inst)
        if members is not None:
            members.add(inst)
        flops += 1
        net = pins.get((inst, "QN")) or pins.get((inst, "Q"))


def check_chains(report, label, design, chains, members=None):
    pins = pin_map(design)
    lengths = []
    for start, end in chains:
        start_net = pins.get(("PIN", start))
        if start_net is None:
            report.item(False, f"{label} chain {start}", "port has no net")
            lengths.append(None)
            continue
        flops, problem = trace_chain(design, pins, start_net, lambda inst, pin, end=end: inst == "PIN" and pin == end,
                                     members)
        report.item(problem is None and flops > 0, f"{label} chain {start}",
                    f"{flops} flops to {end}" if problem is None else f"{problem} after {flops} flops")
        lengths.append(flops if problem is None else None)
    known = [length for length in lengths if length is not None]
    if len(known) == len(chains):
        report.item(max(known) - min(known) <= 1, f"{label} chain balance", f"lengths {known}")
    scan_flops = {name for name, (master, place) in design.components.items() if master.startswith("SDF")}
    return sum(known), len(scan_flops)


def check_passthrough(report, design, clusters, chains_each, members=None):
    pins = pin_map(design)
    for number, instance in enumerate(clusters):
        for chain in range(chains_each):
            port = number * chains_each + chain
            start_net = pins.get(("PIN", f"scan_in[{port}]"))
            ok = start_net is not None and trace_chain(
                design, pins, start_net, lambda inst, pin, i=instance, c=chain: inst == i and pin == f"scan_in[{c}]",
                members)[1] is None
            out_net = pins.get((instance, f"scan_out[{chain}]"))
            ok = ok and out_net is not None and trace_chain(
                design, pins, out_net, lambda inst, pin, p=port: inst == "PIN" and pin == f"scan_out[{p}]",
                members)[1] is None
            report.item(ok, f"top chain scan_in[{port}]", f"passes through {instance} chain {chain}" if ok
                        else f"does not reach scan_out[{port}] through {instance} chain {chain}")


def read_spares(path):
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if len(words) != 5:
                raise ValueError(line)
            float(words[3]), float(words[4])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        if words[0] in spares:
            raise CheckError(f"{path}:{number}: {words[0]} is listed twice")
        spares[words[0]] = (words[1], words[2])
    if not spares:
        raise CheckError(f"{path}: no spares listed")
    return spares


def read_used(path):
    used = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 1:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        used.add(words[0])
    if not used:
        raise CheckError(f"{path}: no spares listed as used")
    return used


def cell_kind(master):
    match = re.match(r"([A-Za-z0-9_]+?)x(p?\d+)", master)
    return match.group(1) if match else master


def is_flop(master):
    return any(fnmatch.fnmatch(master, pattern) for pattern in FLOP_MASTERS)


def plain(name):
    return name.replace("\\", "")


def check_spares(report, label, design, sizes, spares, used, chained, allowances):
    # The DEF escapes brackets in names and the lists may not, so names are
    # compared without their escapes.
    masters = {plain(name): master for name, (master, _) in design.components.items()}
    spares = {plain(name): entry for name, entry in spares.items()}
    used = {plain(name) for name in used}
    chained = {plain(name) for name in chained}

    # spares against the DEF
    missing = [name for name in spares if name not in masters]
    moved = [name for name in spares if name in masters and masters[name] != spares[name][0]]
    kinds = Counter(cell_kind(master) for master, _ in spares.values())
    groups = len({group for _, group in spares.values()})
    unsized = sorted({master for master, _ in spares.values() if master not in sizes})
    if unsized:
        area = f"no LEF size for {unsized[0]}"
    else:
        area = f"{sum(sizes[master][0] * sizes[master][1] for master, _ in spares.values()):.3f} um2"
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    if missing:
        detail = f"{len(missing)} of {len(spares)} not in the DEF, first {missing[0]}"
    elif moved:
        first = moved[0]
        detail = f"{len(moved)} of {len(spares)} of another master, first {first} {masters[first]} (listed {spares[first][0]})"
    else:
        detail = f"{len(spares)} in {groups} group{'s' if groups > 1 else ''}, all in the DEF: {counts}, {area}"
    report.item(not missing and not moved, f"{label} spare cells", detail)

    if used:
        stray = sorted(name for name in used if name not in spares)
        used_flops = [name for name in used if name in spares and is_flop(spares[name][0])]
        report.item(not stray, f"{label} spares used", f"{len(used)} of {len(spares)}, {len(used_flops)} of them flops"
                    if not stray else f"{len(stray)} not in the spare list, first {stray[0]}")

    # A used spare flop is a functional flop, so it must be on a chain. A
    # functional flop may stay off the chains only by an allowance.
    flops = {name for name, master in masters.items() if is_flop(master)}
    listed_flops = {name for name in flops if name in spares}
    spare_flops = listed_flops - used
    functional = flops - spare_flops
    off = sorted(functional - chained)
    allowed = [name for name in off if any(fnmatch.fnmatchcase(name, pattern) for pattern in allowances)]
    matched = {pattern for pattern in allowances if any(fnmatch.fnmatchcase(name, pattern) for name in allowed)}
    missed = [name for name in off if name not in allowed]
    taken = len(functional & used)
    detail = f"{len(functional) - len(off)} of {len(functional)} on a chain"
    if taken:
        detail += f", {taken} from the spares"
    if allowed:
        detail += f", {len(allowed)} allowed off"
    report.item(not missed, f"{label} functional flops", detail if not missed
                else f"{len(missed)} of {len(functional)} off the chains, first {missed[0]}")
    stitched = sorted(spare_flops & chained)
    report.item(not stitched, f"{label} spare flops",
                f"{len(listed_flops)} listed, {len(spare_flops)} unused and none of them on a chain" if not stitched
                else f"{len(stitched)} of {len(spare_flops)} unused on a chain, first {stitched[0]}")
    return matched


def check_cluster(report, args, sizes, spares=None):
    design = Def(args.cluster_def)
    settings = read_settings(args.cluster_settings)
    floorplan = {}
    for line in Path(args.cluster_report).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            floorplan[words[0]] = words[1:]
    if "utilization" not in floorplan:
        raise CheckError(f"{args.cluster_report}: no utilization line")
    start = float(floorplan["utilization"][0])
    report.item(abs(start - args.start_utilization) <= 0.01, "cluster utilization",
                f"starting {100 * start:.1f}% (target {100 * args.start_utilization:.0f}%)")
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    if args.aspect == "height":
        aspect, reading = height / width, "height to width"
    else:
        aspect, reading = max(width, height) / min(width, height), "longer to shorter side"
    report.item(CLUSTER_ASPECT[0] <= aspect <= CLUSTER_ASPECT[1], "cluster outline",
                f"{width:.3f} x {height:.3f} um, {reading} {aspect:.2f}")
    check_halos(report, "cluster", design, sizes, lambda master: settings["macro_halo"], settings["macro_halo"])
    check_orientation(report, "cluster", design, sizes)
    ports = [name for name in design.pins if name not in ("VDD", "VSS")]
    off_edge = [name for name in ports if port_side(design, name) != "east"]
    report.item(not off_edge, "cluster pin side", f"all {len(ports)} ports on the east edge" if not off_edge
                else f"{len(off_edge)} elsewhere, first {off_edge[0]} on the {port_side(design, off_edge[0])}")
    check_pin_layers(report, "cluster", design, CLUSTER_LAYER)
    chains = [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(CLUSTER_CHAINS)]
    members = set()
    chained, total = check_chains(report, "cluster", design, chains, members)
    if spares:
        return check_spares(report, "cluster", design, sizes, spares, set(), members, args.off_chain)
    report.item(chained == total, "cluster chain coverage", f"{chained} of {total} scan flops on a chain")
    return set()


def check_top(report, args, sizes, spares=None, used=None):
    design = Def(args.top_def)
    settings = read_settings(args.top_settings)
    masters = {name: master for name, (master, _) in design.components.items()}
    clusters = {}
    for name, master in masters.items():
        if master == settings["cluster_master"]:
            corner = re.search(r"(sw|nw|se|ne)$", name)
            if not corner:
                raise CheckError(f"cannot tell the position of cluster {name}")
            clusters[corner.group(1)] = name
    if sorted(clusters) != sorted(CLUSTERS):
        raise CheckError(f"expected four clusters, found {sorted(clusters)}")
    stores = sorted((name for name, master in masters.items() if master == STORE_MASTER),
                    key=lambda name: design.components[name][1][0])
    # orientations in the order of the stores' names, which is their order from west to east
    want_orients = [{"R0": "N", "MY": "FN"}[orient] for orient in settings["store_orient"]]
    if len(stores) != len(want_orients):
        raise CheckError(f"expected {len(want_orients)} store SRAMs, found {len(stores)}")
    box = {corner: box_of(design, sizes, name) for corner, name in clusters.items()}
    width, height = sizes[settings["cluster_master"]]
    x0, y0, x1, y1 = design.die
    die_width, die_height = x1 - x0, y1 - y0

    # outline
    want_width = 2 * (settings["side_margin"] + width) + settings["spine"]
    want_height = settings["south_channel"] + 2 * height + settings["west_band"] + settings["north_margin"]
    report.item(abs(die_width - want_width) < 0.2 and abs(die_height - want_height) < 0.3, "top outline",
                f"die {die_width:.3f} x {die_height:.3f} um for clusters of {width:.3f} x {height:.3f} um")
    stack = box["nw"][3] - y0
    report.item(stack <= die_height, "top west column", f"stacks {stack:.3f} um in {die_height:.3f} um")

    # columns and channels
    west = [box["sw"], box["nw"]]
    east = [box["se"], box["ne"]]
    report.item(box["sw"][2] <= box["se"][0] and box["nw"][2] <= box["ne"][0] and box["sw"][3] <= box["nw"][1]
                and box["se"][3] <= box["ne"][1], "top cluster array", "SW below NW, SE below NE, west column left of east")
    south = box["sw"][1] - y0
    band = box["nw"][1] - box["sw"][3]
    plain = box["ne"][1] - box["se"][3]
    spine = box["se"][0] - box["sw"][2]
    report.item(south <= PLAIN_CHANNEL, "top south channel", f"{south:.3f} um (at most {PLAIN_CHANNEL:.0f})")
    report.item(plain <= PLAIN_CHANNEL, "top east channel",
                f"{plain:.3f} um between SE and NE (at most {PLAIN_CHANNEL:.0f})")
    channel = (box["se"][0], box["se"][3], box["se"][2], box["ne"][1])
    in_channel = [name for name, (master, place) in design.components.items()
                  if place and master in sizes and not master.startswith("TAPCELL")
                  and not is_macro(master, sizes) and overlaps(box_of(design, sizes, name), channel)]
    report.item(not in_channel, "top east channel cells", "no logic in the plain channel" if not in_channel
                else f"{len(in_channel)} cells, first {in_channel[0]}")
    report.item(abs(band - settings["west_band"]) <= 1.0, "top west band", f"{band:.3f} um")
    report.item(abs(spine - settings["spine"]) <= 1.0, "top spine", f"{spine:.3f} um")
    for corner, name in clusters.items():
        orient = design.components[name][1][2]
        want = "N" if corner.endswith("w") else "FN"
        report.item(orient == want, f"top {name} orientation", f"{orient} (DEF), wanted {want}")

    # store SRAMs in the spine
    store_boxes = [box_of(design, sizes, name) for name in stores]
    orients = [design.components[name][1][2] for name in stores]
    inside = all(box["sw"][2] <= b[0] and b[2] <= box["se"][0] for b in store_boxes)
    middle = (y0 + y1) / 2
    centred = all(abs((b[1] + b[3]) / 2 - middle) <= 0.3 for b in store_boxes)
    in_order = stores == sorted(stores)
    report.item(inside and centred and in_order and orients == want_orients, "top store SRAMs",
                f"{len(stores)}, orientations {' '.join(orients)} (wanted {' '.join(want_orients)}), "
                f"in name order from west to east {in_order}, centred {centred}, in the spine {inside}")

    # rows at the die centre, for the clock root and the broadcast launch registers
    centre_x, centre_y = (x0 + x1) / 2, middle
    row_height = 0.27
    at_centre = [row for row in design.rows
                 if row[2] <= centre_y < row[2] + row_height and row[1] <= centre_x <= row[1] + row[3] * row[4]]
    report.item(bool(at_centre), "top rows at the die centre",
                f"{len(at_centre)} row at ({centre_x:.3f}, {centre_y:.3f}) um" if at_centre
                else f"none at ({centre_x:.3f}, {centre_y:.3f}) um")
    check_orientation(report, "top", design, sizes)

    # keep-outs
    check_halos(report, "top", design, sizes, lambda master: settings["macro_halo"], settings["macro_halo"])

    # pins
    sides = {}
    for name in design.pins:
        if name in ("VDD", "VSS"):
            continue
        sides.setdefault(name, port_side(design, name))
    groups = (("model, feature and register", ("s_model_", "s_feat_", "reg_"), "west"),
              ("score and scan", ("m_score_", "scan_"), "south"))
    for label, prefixes, side in groups:
        members = [name for name in sides if name.startswith(prefixes)]
        wrong = [name for name in members if sides[name] != side]
        report.item(members and not wrong, f"top {label} pins",
                    f"{len(members)} on the {side} edge" if not wrong
                    else f"{len(wrong)} elsewhere, first {wrong[0]} on the {sides[wrong[0]]}")
    spine_ports = [name for name in sides if name.startswith(("m_score_", "scan_"))]
    off_spine = [name for name in spine_ports if not box["sw"][2] <= design.pins[name][1][0] <= box["se"][0]]
    report.item(not off_spine, "top spine foot pins", "score and scan pins under the spine" if not off_spine
                else f"{len(off_spine)} outside, first {off_spine[0]}")
    band_ports = [name for name in sides if name.startswith(("s_model_", "s_feat_", "reg_"))]
    reach = settings["west_pin_reach"]
    off_band = [name for name in band_ports
                if not box["sw"][3] - reach - 0.1 <= design.pins[name][1][1] <= box["nw"][1] + reach + 0.1]
    report.item(not off_band, "top west band pins", "next to the west band" if not off_band
                else f"{len(off_band)} away from it, first {off_band[0]}")
    corner_reach = settings["side_margin"]
    far = [name for name in ("core_clk", "core_rst_n")
           if name not in design.pins or design.pins[name][1] is None
           or design.pins[name][1][0] - x0 > corner_reach or design.pins[name][1][1] - y0 > corner_reach]
    report.item(not far, "top clock pins", f"core_clk and core_rst_n within {corner_reach} um of the south-west corner"
                if not far else f"{' '.join(far)} away from the corner")
    report.item(LAYER_ORDER[settings["top_signal_layer"]] <= LAYER_ORDER[TOP_LAYER], "top layer setting",
                f"signals up to {settings['top_signal_layer']}")
    check_pin_layers(report, "top", design, TOP_LAYER)

    # scan
    order = [clusters[corner] for corner in CLUSTERS]
    members = set()
    check_passthrough(report, design, order, CLUSTER_CHAINS, members)
    first = len(order) * CLUSTER_CHAINS
    chains = [(f"scan_in[{first + i}]", f"scan_out[{first + i}]") for i in range(TOP_CHAINS)]
    chained, total = check_chains(report, "top", design, chains, members)
    if spares:
        return check_spares(report, "top", design, sizes, spares, used, members, args.off_chain)
    report.item(chained == total, "top chain coverage", f"{chained} of {total} scan flops on a chain")
    return set()


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--top-settings", nargs="+", default=["flow/top/settings.tcl"])
    parser.add_argument("--cluster-def")
    parser.add_argument("--cluster-settings", nargs="+", default=["flow/cluster/settings.tcl"])
    parser.add_argument("--cluster-report")
    # the release's start and reading of the aspect by default; a derivative names its own
    parser.add_argument("--start-utilization", type=float, default=START_UTILIZATION)
    parser.add_argument("--aspect", choices=("height", "sides"), default="height")
    # spare cells of each level, and the spares that an ECO on the top used
    parser.add_argument("--cluster-spares")
    parser.add_argument("--top-spares")
    parser.add_argument("--spares-used")
    parser.add_argument("--off-chain", nargs="+", default=[], metavar="PATTERN",
                        help="functional flops allowed off the chains, by instance name")
    args = parser.parse_args()
    if not args.top_def and not args.cluster_def:
        parser.error("give --top-def, --cluster-def or both")
    if args.cluster_spares and not args.cluster_def or args.top_spares and not args.top_def:
        parser.error("a spare list needs the DEF of its level")
    if args.spares_used and not args.top_spares:
        parser.error("--spares-used needs --top-spares")
    if args.off_chain and not args.cluster_spares and not args.top_spares:
        parser.error("--off-chain needs --cluster-spares or --top-spares")
    report = Report()
    try:
        sizes = read_lef_sizes(args.lef)
        cluster_spares = read_spares(args.cluster_spares) if args.cluster_spares else None
        top_spares = read_spares(args.top_spares) if args.top_spares else None
        used = read_used(args.spares_used) if args.spares_used else set()
        matched = set()
        if args.cluster_def:
            if not args.cluster_report:
                parser.error("--cluster-def needs --cluster-report")
            matched |= check_cluster(report, args, sizes, cluster_spares)
        if args.top_def:
            matched |= check_top(report, args, sizes, top_spares, used)

        # an allowance that matches no flop off the chains is stale
        patterns = args.off_chain
        if patterns:
            stale = [pattern for pattern in patterns if pattern not in matched]
            report.item(not stale, "off-chain allowance",
                        f"{len(patterns)} pattern{'s' if len(patterns) > 1 else ''}, each matching a flop off the chains"
                        if not stale else f"{len(stale)} match no flop off the chains, first {stale[0]}")
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        report.item(False, "floorplan check", f"cannot run: {error!r}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
