"""Print the top's bump feed points for the sign-off configuration.

Each rail has a 16 um pad on a 43.2 um grid, and the two rails are staggered by
half that grid in both directions. A pad feeds every strap of its rail that
runs under it, at five points along each.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=43.2)
parser.add_argument("--pad", type=float, default=16.0)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

straps = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    xs = {int(x) / units for x in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)", block)}
    if xs:
        straps[net] = sorted(xs)
if sorted(straps) != ["VDD", "VSS"]:
    raise SystemExit(f"expected M9 straps of VDD and VSS, found {sorted(straps)}")

half = arguments.pitch / 2
reach = arguments.pad / 2
for net in ("VDD", "VSS"):
    shift = 0.0 if net == "VDD" else half
    first = straps[net][0] + (half if net == "VSS" else 0.0)
    points = []
    center_x = first
    while center_x <= die[2]:
        under = [x for x in straps[net] if abs(x - center_x) <= reach - 1.0]
        y = reach + 2.0 + shift
        while y + reach <= die[3]:
            for x in under:
                for step in range(-2, 3):
                    offset = step * arguments.pad * 3 / 16
                    points.append(f'["M9", {x:.3f}, {y + offset:.3f}]')
            y += arguments.pitch
        center_x += arguments.pitch
    print(f"sources.{net} = [")
    for index in range(0, len(points), 5):
        print("  " + ", ".join(points[index:index + 5]) + ",")
    print("]")
