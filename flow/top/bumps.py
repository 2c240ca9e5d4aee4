"""Print the top's bump feed points for the sign-off configuration.

Each rail has a 16 um pad on a grid of 43.2 um unless given, and the two
rails are staggered by half that grid in both directions. A pad feeds every strap of its rail that
runs under it, at five points along each.

Each cluster draws its current at the middle of its M6 supply pins. Over each
cluster, the free sites of the pad column nearest that middle take pads of the
rail whose own columns lie further away, so both rails have pads within a few
um of the cluster middles. Those free sites are only half a pitch from the
pads above and below them, so a grid under 32 um leaves them out
(--no-cluster-pads).
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--block-lef", help="LEF of the hardened cluster, for its size")
parser.add_argument("--block", default="score_cluster")
parser.add_argument("--pitch", type=float, default=43.2)
parser.add_argument("--row-pitch", type=float, help="pitch of the pad rows, if not the column pitch")
parser.add_argument("--cluster-pads", action=argparse.BooleanOptionalAction, default=True,
                    help="pads of the far rail in the free sites over each cluster's middle")
parser.add_argument("--pad", type=float, default=16.0)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

straps = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    found = re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \) \( \2 \d+ \)", block)
    # narrow pieces at the die edge would shift the pad grid
    widest = max((int(width) for width, x in found), default=0)
    xs = {int(x) / units for width, x in found if int(width) == widest}
    if xs:
        straps[net] = sorted(xs)
if sorted(straps) != ["VDD", "VSS"]:
    raise SystemExit(f"expected M9 straps of VDD and VSS, found {sorted(straps)}")

row_pitch = arguments.row_pitch or arguments.pitch
half = arguments.pitch / 2
reach = arguments.pad / 2
columns = {}
rows = {}
for net in ("VDD", "VSS"):
    shift = 0.0 if net == "VDD" else half
    first = straps[net][0] + shift
    columns[net] = [first + index * arguments.pitch for index in range(int((die[2] - first) / arguments.pitch) + 1)]
    first_row = reach + 2.0 + (0.0 if net == "VDD" else row_pitch / 2)
    rows[net] = [first_row + index * row_pitch for index in range(int((die[3] - reach - first_row) / row_pitch) + 1)]
pads = {net: [(x, y) for x in columns[net] for y in rows[net]] for net in ("VDD", "VSS")}

# extra pads over the clusters
if arguments.block_lef:
    lef = open(arguments.block_lef).read()
    size = re.search(r"MACRO " + arguments.block + r"\b.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
    if not size:
        raise SystemExit(f"no SIZE for {arguments.block} in {arguments.block_lef}")
    block_size = (float(size.group(1)), float(size.group(2)))
    placed = re.findall(r"- \S+ " + arguments.block + r" \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text)
    if not placed:
        raise SystemExit(f"no {arguments.block} placed in {arguments.def_file}")
    blocks = []
    for x, y, orient in placed:
        left, bottom = int(x) / units, int(y) / units
        width, height = block_size if orient in ("N", "S", "FN", "FS") else block_size[::-1]
        blocks.append((left, bottom, width, height))
        middle = left + width / 2
        near = min(("VDD", "VSS"), key=lambda net: min(abs(column - middle) for column in columns[net]))
        other = "VSS" if near == "VDD" else "VDD"
        column = min(columns[near], key=lambda column: abs(column - middle))
        if arguments.cluster_pads:
            pads[other] += [(column, row) for row in rows[other] if bottom <= row <= bottom + height]

# pads whose centre lies over each cluster, as a comment
if arguments.block_lef:
    for left, bottom, width, height in blocks:
        counts = [sum(1 for x, y in set(pads[net]) if left <= x <= left + width and bottom <= y <= bottom + height)
                  for net in ("VDD", "VSS")]
        print(f"# pads over the {arguments.block} at {left:.1f} {bottom:.1f}: VDD {counts[0]}, VSS {counts[1]}")

for net in ("VDD", "VSS"):
    points = []
    for center_x, center_y in sorted(set(pads[net])):
        for x in [x for x in straps[net] if abs(x - center_x) <= reach - 1.0]:
            for step in range(-2, 3):
                offset = step * arguments.pad * 3 / 16
                points.append(f'["M9", {x:.3f}, {center_y + offset:.3f}]')
    print(f"sources.{net} = [")
    for index in range(0, len(points), 5):
        print("  " + ", ".join(points[index:index + 5]) + ",")
    print("]")
