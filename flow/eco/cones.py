#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def read_netlist(path):
    """Return {instance: (master, {pin: net})} and the set of port bits."""
    instances = {}
    ports = set()
    current = None
    with open(path) as text:
        for line in text:
            if current is None:
                declaration = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);", line)
                if declaration:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{declaration.group(5)}[{bit}]")
                    else:
                        ports.add(declaration.group(5))
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("module", "wire", "input", "output"):
                    name = found.group(2)
                    if name.startswith("\\"):
                        name = name[1:]
                    current = name
                    instances[current] = (found.group(1), {})
                continue
            for pin, net in CONNECTION.findall(line):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        instances[current][1][f"{pin}[{index}]"] = bit
                elif net:
                    instances[current][1][pin] = net
            if line.strip().startswith(");"):
                current = None
    return instances, ports


def read_directions(lefs):
    """Return {master: {pin: direction}} from LEF files."""
    directions = {}
    for path in lefs:
        master = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--replace", nargs="*", default=[],
                        help="release registers, by RTL name, whose next state the patch changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release, _ = read_netlist(args.release)
    patched, ports = read_netlist(args.patched)
    directions = read_directions(args.lef)

    def is_output(master, pin):
        if master not in directions or pin not in directions[master]:
            sys.exit(f"cones: no direction for {master}/{pin}")
        return directions[master][pin] == "OUTPUT"

    drivers = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)

    def is_register(master):
        return REGISTER.match(master) is not None

    def is_macro(master):
        return not master.endswith("_ASAP7_75t_R") and not master.endswith("_ASAP7_75t_L") \
            and not master.endswith("_ASAP7_75t_SL")

    # Registers are matched by their RTL name. The suffix after '$' names the
    # kind of flop that synthesis inferred, and it can differ between two runs
    # for the same register.
    def base(name):
        return name.split("$")[0]

    release_registers = {base(name): name for name, (master, _) in release.items() if is_register(master)}
    patched_registers = {base(name): name for name, (master, _) in patched.items() if is_register(master)}
    new_registers = sorted(name for key, name in patched_registers.items() if key not in release_registers)
    if not new_registers:
        sys.exit("cones: the patched netlist adds no register")
    missing = sorted(name for key, name in release_registers.items() if key not in patched_registers)
    if missing:
        sys.exit(f"cones: {len(missing)} release registers are missing from the patched netlist, first {missing[0]}")

    replaced = []
    for key in args.replace:
        if key not in patched_registers or key not in release_registers:
            sys.exit(f"cones: {key} is not a register of both netlists")
        replaced.append(patched_registers[key])

    cells = set()
    net_source = {}
    pending = []
    for name in new_registers + replaced:
        master, pins = patched[name]
        for pin, net in pins.items():
            if pin != "CLK" and not is_output(master, pin):
                pending.append(net)

    # follow each net back to a register, macro, port or constant
    while pending:
        net = pending.pop()
        if net in net_source:
            continue
        if net in ports:
            net_source[net] = f"port:{net}"
            continue
        if net not in drivers:
            sys.exit(f"cones: net {net} has no driver in the patched netlist")
        driver, pin = drivers[net]
        master, pins = patched[driver]
        if driver in new_registers:
            net_source[net] = f"new:{net}"
        elif is_register(master):
            net_source[net] = f"inst:{release_registers[base(driver)]}/{pin}"
        elif is_macro(master):
            if driver not in release:
                sys.exit(f"cones: {driver} drives the cone but is not in the release")
            net_source[net] = f"inst:{driver}/{pin}"
        else:
            net_source[net] = f"new:{net}"
            cells.add(driver)
            for other_pin, other_net in pins.items():
                if not is_output(master, other_pin):
                    pending.append(other_net)

    # One record a line: "register NAME MASTER", "replace NAME" (a release
    # register whose data input takes a new cone), "cell NAME MASTER",
    # "pin INST PIN NET" and "data REGISTER PIN NET", where NET is new:NAME
    # (a net of the patch), inst:INST/PIN (an output of a release instance)
    # or port:NAME. Clock pins of new registers are left to the ECO stage.
    with open(args.out, "w") as out:
        for name in new_registers:
            out.write(f"register {name} {patched[name][0]}\n")
        for name in replaced:
            out.write(f"replace {release_registers[base(name)]}\n")
        for name in sorted(cells):
            out.write(f"cell {name} {patched[name][0]}\n")
        for name in new_registers + sorted(cells):
            master, pins = patched[name]
            for pin, net in sorted(pins.items()):
                if pin == "CLK" and name in new_registers:
                    continue
                if is_output(master, pin):
                    out.write(f"pin {name} {pin} new:{net}\n")
                else:
                    out.write(f"pin {name} {pin} {net_source[net]}\n")
        for name in replaced:
            master, pins = patched[name]
            for pin, net in sorted(pins.items()):
                if pin == "CLK" or is_output(master, pin):
                    continue
                out.write(f"data {release_registers[base(name)]} {pin} {net_source[net]}\n")

    boundary = sorted(set(source for source in net_source.values() if not source.startswith("new:")))
    print(f"new registers {len(new_registers)}")
    print(f"registers with a new cone {len(replaced)}")
    print(f"new cells {len(cells)}")
    print(f"boundary signals {len(boundary)}")
    for source in boundary:
        print(f"  {source}")


if __name__ == "__main__":
    main()
