"""Random-pattern values of every net of a placed DEF, from the cells' Liberty
functions, with every register, macro and input port as a free source. Two
nets with equal values over 16,384 patterns are taken as equal functions;
sign-off's equivalence check proves the result."""

import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "check"))
from floorplan_check import Def  # noqa: E402

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


def read_functions(paths):
    """Output pins and their functions, and input pins, of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = pin = None
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    cells[cell] = {"inputs": [], "outputs": {}, "sequential": False}
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cells[cell]["sequential"] = True
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and pin:
                    if found.group(1) == "input":
                        cells[cell]["inputs"].append(pin)
                    else:
                        cells[cell]["outputs"].setdefault(pin, None)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and pin:
                    cells[cell]["outputs"][pin] = found.group(1)
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text).strip()


class Values:
    def __init__(self, def_path, liberty_paths, seed=1):
        self.design = Def(def_path)
        self.cells = read_functions(liberty_paths)
        self.random = random.Random(seed)
        self.compiled = {}
        self.drivers = {}
        self.loads = {}
        for net, connections in self.design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    direction = (self.design.pins.get(pin) or (None, None, None))[2]
                    if direction == "INPUT":
                        self.drivers[net] = (inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
                    continue
                master = self.design.components[inst][0]
                cell = self.cells.get(master)
                if cell and pin in cell["outputs"]:
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.pin_net = {}
        for net, connections in self.design.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
        self.sources = {}
        self.overrides = {}
        self.values = {}

    def bias_bus(self, nets, likely, inverted=True):
        """Sources of one register bus, drawn half the time from the likely
        values, so that decodes of them are seen often enough."""
        bits = [0] * len(nets)
        for pattern in range(PATTERNS):
            value = self.random.choice(likely) if self.random.random() < 0.5 else self.random.getrandbits(len(nets))
            for index in range(len(nets)):
                if (value >> index) & 1:
                    bits[index] |= 1 << pattern
        for net, bit in zip(nets, bits):
            self.sources[("net", net)] = (~bit & MASK) if inverted else bit

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.random.getrandbits(PATTERNS)
        return self.sources[key]

    def is_combinational(self, inst):
        master = self.design.components[inst][0]
        cell = self.cells.get(master)
        return bool(cell) and not cell["sequential"] and all(cell["outputs"].values())

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "PIN" or not self.is_combinational(driver[0]):
                self.values[current] = self.source(("net", current))
                stack.pop()
                continue
            inst, pin = driver
            master = self.design.components[inst][0]
            cell = self.cells[master]
            waiting = [self.pin_net.get((inst, name)) for name in cell["inputs"]]
            waiting = [each for each in waiting if each is not None and each not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {}
            for name in cell["inputs"]:
                each = self.pin_net.get((inst, name))
                inputs[name] = self.values[each] if each is not None else self.source(("open", inst, name))
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(cell["outputs"][pin]), master, "eval")
            result = eval(self.compiled[key], {}, {"v": inputs}) & MASK
            if current in self.overrides:
                result = self.overrides[current](result)
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def reset(self):
        self.values = {}
