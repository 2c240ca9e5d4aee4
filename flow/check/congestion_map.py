"""Draw a placed top's macros and the global router's congested gcells as a PNG."""
import argparse
import re
import struct
import zlib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the macros' sizes")
parser.add_argument("--report", required=True, help="the router's congestion report")
parser.add_argument("--out", required=True)
parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
arguments = parser.parse_args()

sizes = {}
for path in arguments.lef:
    macro = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

text = Path(arguments.def_file).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;", text):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))
if not macros:
    raise SystemExit(f"no macro of the LEFs placed in {arguments.def_file}")

cells = []
report = Path(arguments.report).read_text()
for usage, box in re.findall(r"usage:(\d+) congestion:\d+\s+bbox = (\([^)]*\) - \([^)]*\))", report):
    x0, y0, x1, y1 = (float(value) for value in re.findall(r"[\d.]+", box))
    cells.append((x0, y0, x1, y1))
if "violation type" in report and not cells:
    raise SystemExit(f"cannot read the gcells of {arguments.report}")

# raster, with y upwards as in the layout
scale = arguments.scale
width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
pixels = [bytearray(b"\x00\x00\x00" * width) for _ in range(height)]


def fill(x0, y0, x1, y1, colour, outline=False):
    left, right = max(0, int(x0 * scale)), min(width - 1, int(x1 * scale))
    bottom, top = max(0, int(y0 * scale)), min(height - 1, int(y1 * scale))
    for row in range(bottom, top + 1):
        line = pixels[height - 1 - row]
        for column in range(left, right + 1):
            if not outline or row in (bottom, top) or column in (left, right):
                line[3 * column:3 * column + 3] = colour


fill(0, 0, die[2], die[3], bytes((90, 90, 90)), outline=True)
for x, y, w, h in macros:
    fill(x, y, x + w, y + h, bytes((40, 70, 110)))
    fill(x, y, x + w, y + h, bytes((120, 170, 230)), outline=True)
for x0, y0, x1, y1 in cells:
    fill(x0, y0, x1, y1, bytes((255, 40, 40)))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in pixels)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) \
    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
Path(arguments.out).write_bytes(png)
print(f"{len(macros)} macros, {len(cells)} congested gcells, die {die[2]:.1f} x {die[3]:.1f} um, {arguments.out}")
