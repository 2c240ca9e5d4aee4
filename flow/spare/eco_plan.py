#!/usr/bin/env python3
"""Plan a metal-only change on the routed spare base: the nearest free spare
for each gate of the mapped change, the base nets that it taps, the scan link
of its flop, and the database edits and nets to route again."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "check"))
from floorplan_check import Def, pin_map, trace_chain  # noqa: E402

HELD = ("M5", "M6", "M7", "M8", "M9")
HELD_VIAS = ("VIA45", "VIA56", "VIA67", "VIA78", "VIA89")
KIND = {"NAND2x1": "nand2", "NOR2x1": "nor2", "INVx1": "inv", "AOI22x1": "aoi22",
        "OAI22x1": "oai22", "XNOR2x1": "xnor2", "BUFx4f": "buf"}
INPUT_PINS = {"nand2": ["A", "B"], "nor2": ["A", "B"], "inv": ["A"], "buf": ["A"], "xnor2": ["A", "B"],
              "aoi22": ["A1", "A2", "B1", "B2"], "oai22": ["A1", "A2", "B1", "B2"], "flop": ["D", "SI", "SE"]}


def fail(message):
    print(f"eco plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_change(path):
    text = Path(path).read_text()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    gates = []
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))
        base = master.split("_ASAP7")[0]
        if base not in KIND:
            fail(f"{name} is {master}, which no spare group holds")
        gates.append((name, KIND[base], {pin: net.strip() for pin, net in pins.items()}))
    if re.search(r"^\s*assign\s", text, re.M):
        fail("the mapped change holds an assign, which no spare can make")
    return ports, gates


def read_taps(path):
    """Nets chosen for the change's inputs and joins."""
    taps = {}
    joins = {}
    sources = {}
    registers = {}
    branches = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "tap":
            taps[words[1]] = words[2]
            sources[words[1]] = words[5].split(",") if len(words) > 5 and words[5] != "-" else []
            if "branch" in words[6:]:
                at = words.index("branch", 6)
                branches[words[1]] = (words[at + 1], words[at + 2])
        elif words[0] == "join":
            joins[words[1]] = (words[2], words[4], words[5])
            registers[words[1]] = words[7]
    return taps, joins, sources, registers, branches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--taps", required=True, help="the nets that the change reads and joins")
    parser.add_argument("--flop-group", required=True, help="the groups whose flop may take the new register")
    parser.add_argument("--top-chains", type=int, nargs=2, required=True, metavar=("FIRST", "COUNT"))
    parser.add_argument("--prefix", required=True, help="names of the new nets")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pairs", required=True, help="launch and capture registers of the new paths")
    parser.add_argument("--branches", required=True,
                        help="nets read by a branch: net, load pin where the branch starts, new pins")
    parser.add_argument("--buffer-span", type=float, default=30.0, help="um from a driver past which a net is buffered")
    parser.add_argument("--relay-span", type=float, default=100.0, help="um of scan link past which a second buffer relays it")
    parser.add_argument("--allow-high-taps", action="store_true",
                        help="route changed nets whose base wiring reaches above M4 again, on those layers too")
    args = parser.parse_args()

    design = Def(args.def_file)
    pins = pin_map(design)
    text = Path(args.def_file).read_text()
    held_via_nets = set()
    for match in re.finditer(r"^    - (\S+) .*?;\s*$", text, re.M | re.S):
        if any(via in match.group(0) for via in HELD_VIAS):
            held_via_nets.add(match.group(1))

    def on_low_layers(net):
        return not (design.wire_layers.get(net, set()) & set(HELD)) and net not in held_via_nets

    def place(inst):
        entry = design.components.get(inst)
        if entry is None or entry[1] is None:
            fail(f"{inst} is not placed in {args.def_file}")
        return entry[1][0], entry[1][1]

    spares = []
    for line in Path(args.spares).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        inst, master, group, x, y = line.split()
        kind = inst[len(group) + 1:-1]
        spares.append({"inst": inst, "master": master, "group": group, "kind": kind, "x": float(x), "y": float(y)})
    for spare in spares:
        if spare["inst"] not in design.components:
            fail(f"spare {spare['inst']} is not in the base")

    ports, gates = read_change(args.change)
    taps, joins, sources, join_registers, branch_taps = read_taps(args.taps)

    def net_place(net):
        ends = [place(inst) for inst, pin in design.nets.get(net, []) if inst in design.components]
        if not ends:
            fail(f"net {net} has no placed end")
        return (sum(x for x, y in ends) / len(ends), sum(y for x, y in ends) / len(ends))

    # a tap starts where its net is driven
    def driver_place(net):
        for inst, pin in design.nets.get(net, []):
            if inst in design.components and pin in ("Y", "QN", "Q", "CON", "SN"):
                return place(inst)
        return net_place(net)

    # where each port of the change leads in the base
    anchors = {}
    for port in ports:
        if port.startswith("tap_"):
            name = port[4:]
            if name not in taps:
                fail(f"change port {port} has no tap")
            anchors[port] = place(branch_taps[name][0]) if name in branch_taps else driver_place(taps[name])
        elif port.endswith("_old") or port.endswith("_new"):
            join = port[:-4]
            if join not in joins:
                fail(f"change port {port} has no join")
            anchors[port] = place(joins[join][1])
        elif port not in ("flag_qn", "flag_d"):
            fail(f"change port {port} is neither a tap, a join nor the flag")
    centre = (sum(x for x, y in anchors.values()) / len(anchors), sum(y for x, y in anchors.values()) / len(anchors))
    used = set()

    # Each spare already used in a group counts as 5 um more, so that the
    # change's nets do not crowd one group's pins on M2.
    def nearest(kind, point, groups=None):
        best = None
        for spare in spares:
            if spare["kind"] != kind or spare["inst"] in used:
                continue
            if groups and not re.fullmatch(groups, spare["group"]):
                continue
            crowd = sum(1 for other in spares if other["group"] == spare["group"] and other["inst"] in used)
            distance = abs(spare["x"] - point[0]) + abs(spare["y"] - point[1]) + 5.0 * crowd
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None:
            fail(f"no free spare {kind} left")
        used.add(best[1]["inst"])
        return best[1]

    # the new register: the free spare flop of the named groups nearest the taps
    flop = nearest("flop", centre, args.flop_group)
    anchors["flag_qn"] = anchors["flag_d"] = (flop["x"], flop["y"])

    # Each gate stands by the registers that it feeds: its target is the mean
    # of the places where the change's outputs that it reaches join the base,
    # so that each output's cone is one local cluster and only the taps cross
    # the die. Placing each gate at the mean of its nets' ends spread the cones
    # over a dozen groups, and x1 gates then drove the long wires.
    output_points = {port: anchors[port] for port, direction in ports.items() if direction == "output"}
    following = {}
    for name, kind, connections in gates:
        output = connections.get("Y")
        for pin, net in connections.items():
            if pin != "Y":
                following.setdefault(net, set()).add(output)

    def reached_outputs(net):
        seen, frontier = set(), [net]
        while frontier:
            for each in following.get(frontier.pop(), ()):
                if each not in seen:
                    seen.add(each)
                    frontier.append(each)
        found = {net} | seen
        return [output_points[each] for each in found if each in output_points]

    # gates nearest the outputs choose first, so that a join's own gate takes
    # the spare nearest the join, where its wire is on the base's path
    level = {}
    for name, kind, connections in gates:
        if connections["Y"] in output_points:
            level[name] = 0
    for sweep in range(len(gates)):
        for name, kind, connections in gates:
            loads = [other for other, other_kind, other_connections in gates
                     if other in level and connections["Y"] in [net for pin, net in other_connections.items() if pin != "Y"]]
            if loads and name not in level:
                level[name] = 1 + min(level[other] for other in loads)

    def sequential_tap(net):
        return any(pin in ("QN", "Q") for inst, pin in design.nets.get(net, []))

    choice = {}
    for name, kind, connections in sorted(gates, key=lambda gate: level.get(gate[0], len(gates))):
        points = reached_outputs(connections["Y"])
        target = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)) if points \
            else centre
        choice[name] = nearest(kind, target)

    # A net that spans more than the buffer span from its driver gets a spare
    # buffer beside the driver, since an x1 gate or a register's own output
    # on a long wire was the slowest stage of the first layouts of the change.
    # A tap that a base gate drives keeps its driver, which a far spare buffer
    # would only load with a longer wire.
    def point_of(net):
        if net in anchors:
            return anchors[net]
        for name, kind, connections in gates:
            if connections.get("Y") == net:
                return (choice[name]["x"], choice[name]["y"])
        return None

    buffered = 0
    for net in sorted({net for name, kind, connections in gates for net in connections.values()}):
        driver = point_of(net) if not net.endswith("_new") and net != "flag_d" else \
            next(((choice[name]["x"], choice[name]["y"]) for name, kind, connections in gates
                  if connections.get("Y") == net), None)
        loads = [(choice[name]["x"], choice[name]["y"]) for name, kind, connections in gates
                 for pin, each in connections.items() if each == net and pin != "Y"]
        if net.endswith("_new") or net == "flag_d":
            loads.append(anchors[net])
        if driver is None or not loads:
            continue
        span = max(abs(x - driver[0]) + abs(y - driver[1]) for x, y in loads)
        if span <= args.buffer_span or (net.startswith("tap_") and not sequential_tap(taps[net[4:]])):
            continue
        # A buffer far from the driver would only lengthen the wire, except on
        # a register's own output, whose load it halves if it stands within
        # half the span.
        reach = span / 2 if net.startswith("tap_") or net == "flag_qn" else args.buffer_span / 2
        free = [spare for spare in spares if spare["kind"] == "buf" and spare["inst"] not in used
                and abs(spare["x"] - driver[0]) + abs(spare["y"] - driver[1]) <= reach]
        if not free:
            continue
        buffer = nearest("buf", driver)
        inner = f"buffer{buffered}"
        buffered += 1
        if net.endswith("_new") or net == "flag_d":
            for name, kind, connections in gates:
                if connections.get("Y") == net:
                    connections["Y"] = inner
            gates.append((f"buffer_{inner}", "buf", {"A": inner, "Y": net}))
        else:
            for name, kind, connections in gates:
                for pin in connections:
                    if connections[pin] == net and pin != "Y":
                        connections[pin] = inner
            gates.append((f"buffer_{inner}", "buf", {"A": net, "Y": inner}))
        choice[f"buffer_{inner}"] = buffer

    edits = []
    changed = set()
    new_nets = set()

    def net_for(net):
        if net.startswith("tap_"):
            return taps[net[4:]]
        if net.endswith("_old"):
            return joins[net[:-4]][0]
        name = f"{args.prefix}_{net.strip('_')}"
        new_nets.add(name)
        return name

    placed = []
    for name, kind, connections in gates:
        spare = choice[name]
        placed.append((name, spare))
        for pin, net in connections.items():
            target = net_for(net)
            edits.append(f"connect_pin {spare['inst']} {pin} {target}")
    # a branch keeps its net's wiring and is routed from its load pin on
    branch_nets = {taps[name]: anchor for name, anchor in branch_taps.items()}
    changed.update(taps[port[4:]] for port in ports if port.startswith("tap_") and taps[port[4:]] not in branch_nets)
    for join, (net, load, pin) in joins.items():
        changed.add(net)
        edits.append(f"disconnect_pin {load} {pin}")
        edits.append(f"connect_pin {load} {pin} {net_for(join + '_new')}")
    edits.append(f"connect_pin {flop['inst']} QN {net_for('flag_qn')}")
    edits.append(f"connect_pin {flop['inst']} D {net_for('flag_d')}")
    # scan: the new register joins the shortest top chain beside its nearest
    # member, with its scan enable from that member's own net
    chains = []
    for port in range(args.top_chains[0], args.top_chains[0] + args.top_chains[1]):
        members = set()
        start = pins.get(("PIN", f"scan_in[{port}]"))
        flops, problem = trace_chain(design, pins, start,
                                     lambda inst, pin, end=f"scan_out[{port}]": inst == "PIN" and pin == end, members)
        if problem:
            fail(f"top chain scan_in[{port}] {problem}")
        chains.append((flops, port, members))
    shortest = min(length for length, port, members in chains)
    best = None
    for length, port, members in chains:
        if length != shortest:
            continue
        for member in members:
            x, y = place(member)
            si_net = pins.get((member, "SI"))
            if si_net is None or not on_low_layers(si_net):
                continue
            distance = abs(x - flop["x"]) + abs(y - flop["y"])
            if best is None or distance < best[0]:
                best = (distance, port, member, si_net, length)
    if best is None:
        fail("no member of a shortest top chain has its scan nets in M1 to M4")
    distance, chain_port, follower, si_net, length = best

    # Spare buffers drive the links into and out of the new register: one
    # beside the driving register, so that its own output keeps a short wire,
    # and one more halfway along a link longer than the relay span.
    def relay(source, start, end, name):
        net = source
        stages = [start]
        if abs(start[0] - end[0]) + abs(start[1] - end[1]) > args.relay_span:
            stages.append(((start[0] + end[0]) / 2, (start[1] + end[1]) / 2))
        for index, point in enumerate(stages):
            buffer = nearest("buf", point)
            placed.append((f"{name}{index}", buffer))
            edits.append(f"connect_pin {buffer['inst']} A {net}")
            net = net_for(f"{name}{index}")
            edits.append(f"connect_pin {buffer['inst']} Y {net}")
        return net

    ahead = next((place(inst) for inst, pin in design.nets.get(si_net, []) if pin in ("QN", "Q", "Y")
                  and inst in design.components), (flop["x"], flop["y"]))
    edits.append(f"connect_pin {flop['inst']} SI {relay(si_net, ahead, (flop['x'], flop['y']), 'scan_entry')}")
    # scan enable from the nearest scan flop whose enable net stays in M1 to M4
    enables = []
    for inst, (master, where) in design.components.items():
        if not master.startswith("SDF") or where is None or inst == flop["inst"]:
            continue
        net = pins.get((inst, "SE"))
        if net and on_low_layers(net) and not net.endswith("_low"):
            enables.append((abs(where[0] - flop["x"]) + abs(where[1] - flop["y"]), net))
    if not enables:
        fail("no scan enable net in M1 to M4")
    se_net = min(enables)[1]
    edits.append(f"connect_pin {flop['inst']} SE {se_net}")
    link = relay(net_for("flag_qn"), (flop["x"], flop["y"]), place(follower), "scan_link")
    edits.append(f"disconnect_pin {follower} SI")
    edits.append(f"connect_pin {follower} SI {link}")
    changed.update([si_net, se_net])

    # every used spare leaves its tie; the tie nets lose pins
    used_spares = [flop] + [spare for name, spare in placed]
    ties = sorted({f"{spare['group']}_low" for spare in used_spares})
    changed.update(ties)
    header = [f"clear_dont_touch_net {tie}" for tie in ties]
    header += [f"clear_dont_touch {spare['inst']}" for spare in used_spares]
    header += [f"disconnect_pin {spare['inst']} {pin}" for spare in used_spares for pin in INPUT_PINS[spare["kind"]]]
    header += [f"create_net {net}" for net in sorted(new_nets)]
    changed.update(new_nets)
    high = sorted(net for net in changed if not on_low_layers(net))
    if high and not args.allow_high_taps:
        fail("nets with wiring above M4 in the base: " + ", ".join(high))

    # new register pairs: each tapped register to the registers whose next
    # state its tap reaches, and the new register to the read data registers
    reach = {}
    for name, kind, connections in gates:
        outputs = [net for pin, net in connections.items() if pin in ("Y",)]
        for pin, net in connections.items():
            if pin != "Y":
                for output in outputs:
                    reach.setdefault(net, set()).add(output)
    captures = {"flag_d": flop["inst"]}
    captures.update({join + "_new": join_registers[join] for join in joins})

    def reached(net):
        seen, frontier = set(), [net]
        while frontier:
            current = frontier.pop()
            for following in reach.get(current, ()):
                if following not in seen:
                    seen.add(following)
                    frontier.append(following)
        return {captures[each] for each in seen if each in captures}

    pairs = set()
    for port in ports:
        if port.startswith("tap_"):
            for capture in reached(port):
                pairs.update((launch, capture) for launch in sources.get(port[4:], []))
        if port == "flag_qn":
            pairs.update((flop["inst"], capture) for capture in reached(port))
    # the shift paths of the scan links into and out of the new register
    ahead_register = None
    net = si_net
    for hop in range(4):
        drivers = [(inst, pin) for inst, pin in design.nets.get(net, []) if pin in ("QN", "Q", "Y")]
        if not drivers:
            break
        inst, pin = drivers[0]
        if pin != "Y":
            ahead_register = inst
            break
        net = pins.get((inst, "A"))
    if ahead_register:
        pairs.add((ahead_register, flop["inst"]))
    pairs.add((flop["inst"], follower))
    Path(args.pairs).write_text("".join(f"{launch} {capture}\n" for launch, capture in sorted(pairs)))

    branch_lines = []
    for net, (inst, pin) in sorted(branch_nets.items()):
        new_pins = [f"{words[1]} {words[2]}" for words in (edit.split() for edit in edits)
                    if words[0] == "connect_pin" and words[3] == net]
        branch_lines.append(" ".join([net, inst, pin] + new_pins))
    Path(args.branches).write_text("".join(line + "\n" for line in branch_lines))
    Path(args.edits).write_text("\n".join(header + edits) + "\n")
    Path(args.nets).write_text("\n".join(sorted(changed)) + "\n")
    Path(args.used).write_text("\n".join(spare["inst"] for spare in used_spares) + "\n")
    with open(args.report, "w") as report:
        report.write(f"gates {len(gates)}\n")
        report.write(f"buffers {buffered}\n")
        report.write(f"flop {flop['inst']} {flop['x']:.2f} {flop['y']:.2f}\n")
        for kind in sorted({spare['kind'] for spare in used_spares}):
            report.write(f"used_{kind} {sum(1 for spare in used_spares if spare['kind'] == kind)}\n")
        report.write(f"groups_used {len({spare['group'] for spare in used_spares})}\n")
        wire = 0.0
        for name, kind, connections in gates:
            for net in connections.values():
                if net in anchors:
                    wire += abs(choice[name]["x"] - anchors[net][0]) + abs(choice[name]["y"] - anchors[net][1])
        report.write(f"gate_to_base_um {wire:.1f}\n")
        report.write(f"taps {len(taps)}\n")
        report.write(f"branches {len(branch_nets)}\n")
        report.write(f"joins {len(joins)}\n")
        report.write(f"scan_chain scan_in[{chain_port}] {length} flops, before {follower}, {distance:.1f} um\n")
        report.write(f"new_nets {len(new_nets)}\n")
        report.write(f"changed_nets {len(changed)}\n")
        report.write(f"nets_above_m4 {len(high)}\n")
        for net in high:
            report.write(f"net_above_m4 {net}\n")
    print(Path(args.report).read_text(), end="")


if __name__ == "__main__":
    main()
