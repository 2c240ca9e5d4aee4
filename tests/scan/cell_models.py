import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s", re.M)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule", re.M | re.S)


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as handle:
            cells.update(CELL.findall(handle.read()))
    return cells


def write_cell_models(kit, netlists, out, flop_delay="0.02"):
    text = []
    modules = {}
    for name in KIT_FILES:
        path = os.path.join(kit, name)
        if not os.path.exists(path):
            sys.exit(f"cannot run: no cell models at {path}")
        with open(path) as handle:
            source = handle.read()
        source = re.sub(r"^module\s+(\w+).*?^endmodule", delay_outputs(flop_delay), source, flags=re.M | re.S)
        for match in MODULE.finditer(source):
            modules[match.group(1)] = match.group(0)
        text.append(source)

    # the kit models RVT cells only; LVT and SLVT cells are renamed copies
    missing = []
    for cell in sorted(used_cells(netlists)):
        if cell in modules:
            continue
        base = re.sub(r"_(L|SL)$", "_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        text.append("`timescale 1ns/10ps\n`celldefine\n"
                    + re.sub(r"^module\s+\w+", "module " + cell, modules[base], count=1)
                    + "\n`endcelldefine\n")
    if missing:
        sys.exit("cannot run: no model for " + " ".join(missing))

    with open(out, "w") as handle:
        handle.write("\n".join(text))


# With the timing paths off every cell is zero delay, so a flop deeper in the
# clock tree would take its neighbour's new value in the same time step. Register
# and latch outputs get a small delay to avoid that race.
def delay_outputs(delay):
    def edit(match):
        block = match.group(0)
        if match.group(1).startswith("ICG") or not re.search(r"\baltos_(dff|latch)", block):
            return block
        return re.sub(r"^(\s*)buf \(", rf"\1buf #({delay}) (", block, flags=re.M)
    return edit


