#!/usr/bin/env python3

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    found = []
    inside = False
    place = re.compile(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = place.match(line)
                if match:
                    found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                                  match.group(5)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="names of the cells that the ECO added")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    added = set(open(args.cells).read().split())
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["macro", "cell", "added"], 1)}

    # rotated cells swap their sides
    points = []
    for name, master, x, y, orient in components(args.def_file):
        if master.startswith("FILLER") or master.startswith("TAPCELL") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * 1000), y + round(height * 1000))
        if name in added:
            top.shapes(layers["added"]).insert(box)
            points.append((x, y))
        elif width > 10 or height > 10:
            top.shapes(layers["macro"]).insert(box)
        else:
            top.shapes(layers["cell"]).insert(box)
    if not points:
        raise SystemExit("picture: none of the added cells is placed in the DEF")

    # the box that holds the middle nine tenths of the added cells
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    low = len(points) // 20
    high = len(points) - 1 - low
    margin = 8000
    area = db.DBox(db.Box(xs[low] - margin, ys[low] - margin, xs[high] + margin, ys[high] + margin).to_dtype(layout.dbu))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for kind, colour, pattern in (("macro", 0x8fa8c8, 0), ("cell", 0xb8b8b8, 0), ("added", 0xd0202a, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind] + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(area)
    height = round(args.width * area.height() / area.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {len(points)} added cells, area {area}")


if __name__ == "__main__":
    main()
