#!/usr/bin/env python3
"""Choose the base nets that a metal-only change reads and where it joins the
base's logic. Each input of the change is a function of the base registers,
given in the taps file; it is read from a net of the routed base whose values
equal it, or its inverse, over random patterns, and which the base routes in
M1 to M4 alone, or where the taps file allows it, from a branch in M1 to M4
off one load pin of a net routed higher. Each register whose next state
changes takes the change at a single-load net of its cone, in M1 to M4, where
an OR or an AND with the inverse gives exactly the old next state OR the new
term (with its qualifying taps), and no other register, port or macro sees a
difference."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_values import MASK, Values  # noqa: E402

HELD = {"M5", "M6", "M7", "M8", "M9"}
HELD_VIAS = ("VIA45", "VIA56", "VIA67", "VIA78", "VIA89")


def fail(message):
    print(f"eco taps: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


class Registers:
    """Register outputs by RTL name, as the base's flops give them."""

    def __init__(self, values):
        self.values = values
        self.by_name = {}
        for inst in values.design.components:
            self.by_name.setdefault(plain(inst).split("$")[0], []).append(inst)

    def instance(self, name):
        found = self.by_name.get(name, [])
        if len(found) != 1:
            fail(f"register {name} matches {len(found)} instances")
        return found[0]

    def output_net(self, name):
        inst = self.instance(name)
        for pin, inverted in (("QN", True), ("Q", False)):
            net = self.values.pin_net.get((inst, pin))
            if net:
                return net, inverted
        fail(f"register {name} drives no net")

    def value(self, name):
        net, inverted = self.output_net(name)
        value = self.values.value(net)
        return (~value & MASK) if inverted else value


def bus_names(text):
    found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", text)
    if not found:
        return [text]
    name, high, low = found.group(1), int(found.group(2)), int(found.group(3))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--taps", required=True, help="the change's inputs and joins")
    parser.add_argument("--change-top", required=True)
    parser.add_argument("--wrapper", required=True, help="Verilog of the change with the taps' polarity and joins")
    parser.add_argument("--out", required=True, help="chosen nets")
    parser.add_argument("--arrivals", help="latest arrival of each net of the base, in ps")
    parser.add_argument("--register-reach", type=float, default=0.0,
                        help="um from the centre beyond which a register's own output is a last resort; 0 for none")
    parser.add_argument("--allow-high-joins", action="store_true",
                        help="let a join take a net routed above M4, the lowest such net first")
    parser.add_argument("--sdc", help="constraints that give synthesis each input's arrival at the change")
    parser.add_argument("--flag-arrival", type=float, default=400.0,
                        help="ps at which the new register's output is expected, from the spare flops' clock")
    args = parser.parse_args()

    values = Values(args.def_file, args.liberty)
    design = values.design
    registers = Registers(values)
    text = Path(args.def_file).read_text()
    high_via_nets = {match.group(1) for match in re.finditer(r"^    - (\S+) [^;]*?;", text, re.M | re.S)
                     if any(via in match.group(0) for via in HELD_VIAS)}

    def low(net):
        return net not in high_via_nets and not (design.wire_layers.get(net, set()) & HELD) \
            and net in design.wire_layers

    def top_layer(net):
        layers = [int(layer[1:]) for layer in design.wire_layers.get(net, set()) if re.fullmatch(r"M\d", layer)]
        return max(layers + ([5] if net in high_via_nets else []) + [1])

    wishes = []
    branch_wishes = set()
    joins = []
    defines = {}
    for line in Path(args.taps).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 2)
        if words[0] == "bias":
            likely = [int(word, 0) for word in words[2].split(",")]
            values.bias_bus([registers.output_net(name)[0] for name in bus_names(words[1])], likely)
        elif words[0] == "branch":
            branch_wishes.add(words[1])
        elif words[0] == "define":
            defines[words[1]] = words[2]
        elif words[0] == "tap":
            expression, care = (part.strip() for part in (words[2] + ";").split(";")[:2])
            wishes.append((words[1], expression, care or None))
        elif words[0] == "join":
            parts = [part.strip() for part in words[2].split(";")]
            register, gain, term = parts[:3]
            joins.append((words[1], register, gain, term, parts[3].split() if len(parts) > 3 else []))
        else:
            fail(f"unknown line: {line}")

    def r(name):
        return registers.value(name)

    def eq(name, number):
        result = MASK
        for bit, each in enumerate(bus_names(name)):
            value = registers.value(each)
            result &= value if (number >> bit) & 1 else (~value & MASK)
        return result

    # the new register's output is free
    names = {"r": r, "eq": eq, "MASK": MASK, "flag": values.source(("new", "flag"))}

    # an expression with its defines written out, down to register names
    def expanded(expression):
        for depth in range(len(defines) + 1):
            found = [key for key in defines if re.search(rf"\b{key}\b", expression)]
            if not found:
                return expression
            for key in found:
                expression = re.sub(rf"\b{key}\b", lambda match: f"({defines[key]})", expression)
        fail(f"defines refer to each other without end in {args.taps}")

    def evaluate(expression):
        local = dict(names)
        for key, body in defines.items():
            local[key] = eval(body, {}, local)
        return eval(expression, {}, local) & MASK

    for net in list(design.nets):
        values.value(net)
    by_value = {}
    for net, value in values.values.items():
        by_value.setdefault(value, []).append(net)

    def ends(net):
        found = [design.components[inst][1] for inst, pin in design.nets.get(net, []) if inst in design.components]
        return [(x, y) for x, y, orient in (end for end in found if end)]

    # every tap's candidates, and the median of their ends as the centre, where
    # most of the change's inputs are found
    targets = {}
    candidates = {}
    for wish, expression, care in wishes:
        target = evaluate(expression)
        if target in (0, MASK):
            fail(f"tap {wish} is constant over the patterns; bias its registers")
        targets[wish] = target
        if care is None:
            candidates[wish] = [(net, False) for net in by_value.get(target, [])] + \
                [(net, True) for net in by_value.get(~target & MASK, [])]
            continue
        # A tap with a care set need only equal its function where the care
        # set holds, since the change uses it there alone.
        mask = evaluate(care)
        if bin(mask & target).count("1") < 64 or bin(mask & ~target & MASK).count("1") < 64:
            fail(f"tap {wish} is nearly constant within its care set; bias its registers")
        candidates[wish] = [(net, inverted) for value, nets in by_value.items()
                            for inverted in (False, True)
                            if (((~value if inverted else value) ^ target) & mask) == 0 for net in nets]
    points = [point for found in candidates.values() for net, inverted in found if low(net) for point in ends(net)]
    if not points:
        fail("no tap has a net in M1 to M4")
    centre = (sorted(x for x, y in points)[len(points) // 2], sorted(y for x, y in points)[len(points) // 2])

    # A register's own output is loaded already and starts the register's
    # paths, so a buffered copy of it is read where one is near.
    # With the base's arrivals, a tap costs its arrival and 2 ps for each um
    # from the centre, so that a late net near the centre loses to an early
    # one a little further off. A register's own output costs 150 ps more,
    # since a new load there slows every path that the register starts, and
    # beyond the register reach, if one is given, it serves only where
    # nothing else does, since its x1 output cannot drive so long a wire
    # within the slew limit.
    arrivals = {}
    if args.arrivals:
        for line in Path(args.arrivals).read_text().splitlines():
            name, time = line.split()
            arrivals[plain(name)] = float(time)

    # a net that no gate drives comes from a register, a macro or a port
    def sequential(net):
        driver = values.drivers.get(net)
        return driver is None or driver[0] == "PIN" or not values.is_combinational(driver[0])

    # the expected arrival at the change, which synthesis also maps against
    def estimate(net):
        driver = values.drivers.get(net)
        start = ends(net) if driver is None or driver[0] == "PIN" else [design.components[driver[0]][1][:2]]
        near = min((abs(x - centre[0]) + abs(y - centre[1]) for x, y in start), default=1e9)
        if args.arrivals:
            if plain(net) not in arrivals:
                fail(f"no arrival for {net} in {args.arrivals}")
            return arrivals[plain(net)] + 2.0 * near + (150.0 if sequential(net) else 0.0), near
        return near + (30.0 if sequential(net) else 0.0), near

    def cost(net):
        expected, near = estimate(net)
        far = args.arrivals and args.register_reach and sequential(net) and near > args.register_reach
        return expected + (1e4 if far else 0.0)

    def distance(net):
        return min((abs(x - centre[0]) + abs(y - centre[1]) for x, y in ends(net)), default=1e9)

    # A branch is new wiring in M1 to M4 from one load pin of a net that the
    # base routes higher, which keeps that net's own wiring. It costs the
    # arrival at the load and 2 ps for each um from the load to the centre.
    def branches(net):
        found = []
        for inst, pin in values.loads.get(net, []):
            if inst == "PIN" or inst not in design.components or design.components[inst][1] is None:
                continue
            name = f"{plain(inst)}/{pin}"
            if name not in arrivals:
                fail(f"no arrival for load {name} of {net} in {args.arrivals}")
            x, y = design.components[inst][1][:2]
            found.append((arrivals[name] + 2.0 * (abs(x - centre[0]) + abs(y - centre[1])), inst, pin))
        return found

    chosen = []
    expected = {}
    for wish, expression, care in wishes:
        usable = [(cost(net), net, inverted, None) for net, inverted in candidates[wish] if low(net)]
        if wish in branch_wishes:
            if not args.arrivals:
                fail(f"tap {wish}: a branch needs --arrivals")
            usable += [(each, net, inverted, (inst, pin)) for net, inverted in candidates[wish] if not low(net)
                       and net in design.wire_layers for each, inst, pin in branches(net)]
        if not usable:
            fail(f"tap {wish}: no net in M1 to M4 carries it (nets with it: "
                 f"{', '.join(net for net, inverted in candidates[wish]) or 'none'})")
        best = min(usable, key=lambda entry: entry[:3])
        expected[wish] = best[0] if best[3] else estimate(best[1])[0]
        named = re.findall(r'"([^"]+)"', expanded(expression))
        sources = sorted({registers.instance(each) for name in named for each in bus_names(name)})
        entry = ("tap", wish, best[1], "inverted" if best[2] else "plain", f"{best[0]:.1f}", ",".join(sources) or "-")
        chosen.append(entry + (("branch",) + best[3] if best[3] else ()))

    # joins: single-load nets of the register's next-state cone
    join_qualifiers = {}
    # A join nearer the register leaves fewer base gates behind both the old
    # next state and the term. Taps that qualify the term stand for the
    # conditions that the base applies between such a join and the register.
    for join, register, gain_expression, term, qualifiers in joins:
        extra = evaluate(term)
        for qualifier in qualifiers:
            if qualifier not in targets:
                fail(f"join {join}: qualifier {qualifier} is no tap")
            extra &= targets[qualifier]
        gain = evaluate(gain_expression)
        inst = registers.instance(register)
        d_net = values.pin_net.get((inst, "D"))
        if d_net is None:
            fail(f"{register} has no D net")
        base_d = values.value(d_net)
        reference = dict(values.values)
        found = []
        frontier = [d_net]
        seen = set()
        for depth in range(12):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                driver = values.drivers.get(net)
                if driver is None or driver[0] == "PIN" or not values.is_combinational(driver[0]):
                    continue
                for pin in values.cells[design.components[driver[0]][0]]["inputs"]:
                    each = values.pin_net.get((driver[0], pin))
                    if each:
                        following.append(each)
                loads = values.loads.get(net, [])
                if len(loads) != 1 or (not low(net) and not args.allow_high_joins):
                    continue
                for operation in ("or", "and_not"):
                    values.reset()
                    values.overrides = {net: (lambda value: value | extra) if operation == "or"
                                        else (lambda value: value & ~extra & MASK)}
                    sinks_differ = []
                    for each, loads_of in values.loads.items():
                        if each not in reference:
                            continue
                        for load_inst, load_pin in loads_of:
                            if load_inst == "PIN" or not values.is_combinational(load_inst):
                                if values.value(each) != reference[each] and not (load_inst == inst and load_pin == "D"):
                                    sinks_differ.append(f"{load_inst}/{load_pin}")
                    exact = values.value(d_net) == (base_d | gain) & MASK
                    values.overrides = {}
                    values.reset()
                    for each in reference:
                        values.value(each)
                    if exact and not sinks_differ:
                        found.append((top_layer(net), depth, distance(net), net, operation, loads[0]))
            frontier = following
        if not found:
            fail(f"join {join}: no single-load net in M1 to M4 of {register}'s cone takes the term")
        layer, depth, dist, net, operation, (load_inst, load_pin) = min(found)
        print(f"eco taps: join {join} has {len(found)} places, {net} up to M{layer}, {depth} nets from the register, "
              f"{dist:.1f} um from the taps' centre")
        chosen.append(("join", join, net, operation, f"{load_inst} {load_pin} M{layer} {inst}"))
        join_qualifiers[join] = qualifiers

    # Synthesis maps the change against these arrivals, so that the latest
    # and farthest taps enter nearest the joins. A tap arrives at its cost,
    # and the old next state at the join net's arrival in the base.
    if args.sdc:
        if not args.arrivals:
            fail("--sdc needs --arrivals")
        lines = [f"# written by flow/spare/eco_taps.py from {args.taps} and the base's arrivals",
                 "create_clock -name core_clk -period 1000"]
        for kind, name, net, *rest in chosen:
            if kind == "tap":
                lines.append(f"set_input_delay -clock core_clk {expected[name]:.1f} [get_ports tap_{name}]")
            elif plain(net) not in arrivals:
                fail(f"no arrival for join net {net}")
            else:
                lines.append(f"set_input_delay -clock core_clk {arrivals[plain(net)]:.1f} [get_ports {name}_old]")
        lines.append(f"set_input_delay -clock core_clk {args.flag_arrival:.1f} [get_ports flag_qn]")
        lines.append("set_output_delay -clock core_clk 0 [all_outputs]")
        Path(args.sdc).write_text("\n".join(lines) + "\n")

    with open(args.out, "w") as out:
        out.write("# tap: name net polarity cost registers [branch load pin]; "
                  "join: name net operation load pin top_layer register\n")
        for entry in chosen:
            out.write(" ".join(entry) + "\n")

    # the wrapper reads each tap in its polarity and joins each term
    lines = [f"// written by flow/spare/eco_taps.py from {args.taps}", f"module {args.change_top}_joined ("]
    ports = [f"  input  logic tap_{wish}" for kind, wish, *rest in chosen if kind == "tap"]
    ports += ["  input  logic flag_qn", "  output logic flag_d"]
    ports += [f"  input  logic {join}_old" for kind, join, *rest in chosen if kind == "join"]
    ports += [f"  output logic {join}_new" for kind, join, *rest in chosen if kind == "join"]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    for kind, name, net, mode, *rest in chosen:
        if kind == "tap":
            lines.append(f"  logic {name};")
    for kind, name, net, mode, *rest in chosen:
        if kind == "join":
            lines.append(f"  logic {name}_term;")
    lines.append("")
    for kind, name, net, mode, *rest in chosen:
        if kind == "tap":
            lines.append(f"  assign {name} = {'~' if mode == 'inverted' else ''}tap_{name};")
    for kind, name, net, mode, *rest in chosen:
        if kind == "join":
            term = " & ".join([f"{name}_term"] + join_qualifiers[name])
            term = f"({term})" if join_qualifiers[name] else term
            operator = f"{name}_old | {term}" if mode == "or" else f"{name}_old & ~{term}"
            lines.append(f"  assign {name}_new = {operator};")
    lines.append("")
    only_qualifiers = {each for qualifiers in join_qualifiers.values() for each in qualifiers}
    connections = [f"    .{wish} ({wish})" for kind, wish, *rest in chosen if kind == "tap" and wish not in only_qualifiers]
    connections += ["    .flag_qn (flag_qn)", "    .flag_d (flag_d)"]
    connections += [f"    .{join}_term ({join}_term)" for kind, join, *rest in chosen if kind == "join"]
    lines.append(f"  {args.change_top} u_change (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    Path(args.wrapper).write_text("\n".join(lines) + "\n")
    for entry in chosen:
        print(" ".join(entry))


if __name__ == "__main__":
    main()
