# klayout -b -r flow/spare/gds_layers.py -rd base=... -rd changed=... -rd top=... -rd out=...
# The layers on which two layouts of one top differ, from a hierarchical XOR
# of every drawn layer, so that the masks that a change costs can be named.
import sys

import pya

LAYERS = [("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45),
          ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85),
          ("M9", 90), ("V0", 18)]

layouts = []
for path in (base, changed):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"no cell {top} in {path}")
    layouts.append((layout, cell))

store = pya.DeepShapeStore()
lines = ["layer differing_polygons differing_area_um2"]
changed_layers = []
for name, number in LAYERS:
    regions = []
    for layout, cell in layouts:
        index = layout.find_layer(number, 0)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(cell.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() * layouts[0][0].dbu ** 2
    lines.append(f"{name} {count} {area:.4f}")
    if count:
        changed_layers.append(name)
lines.append("changed " + (" ".join(changed_layers) if changed_layers else "none"))
with open(out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
