"""Print the top's bump feed points for the sign-off configuration.

Each rail has a bump on every second of its M9 straps, on a 43.2 um grid in
both directions, and the two rails are staggered by half that grid. A bump is a
16 um pad, fed at three points along the strap under it.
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
for net in ("VDD", "VSS"):
    shift = 0.0 if net == "VDD" else half
    points = []
    for x in straps[net][::2]:
        y = arguments.pad / 2 + 2.0 + shift
        while y + arguments.pad / 2 <= die[3]:
            for offset in (-arguments.pad * 3 / 8, 0.0, arguments.pad * 3 / 8):
                points.append(f'["M9", {x:.3f}, {y + offset:.3f}]')
            y += arguments.pitch
    print(f"sources.{net} = [")
    for index in range(0, len(points), 3):
        print("  " + ", ".join(points[index:index + 3]) + ",")
    print("]")
