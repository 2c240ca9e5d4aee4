# klayout -zz -r flow/top/gds.py -rd lyt=... -rd lefs="..." -rd def_file=... -rd cell_gds="..."
#   -rd block_gds="NAME=FILE ..." -rd design=... -rd empty="REGEX" -rd out_file=...
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# LEF paths count from the DEF's folder, so every LEF is given by its full path
# to keep the vias and the block outlines.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# cells from LEF are only outlines: empty them, keeping the vias of the DEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds.split():
    layout.read(path)

# A block brings its own copies of the cells and vias that the top already
# holds. Its outline cell is renamed first, and the block's file then adds only
# cells that are new, so that nothing is drawn twice.
skip_known = pya.LoadLayoutOptions()
skip_known.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for entry in block_gds.split():
    name, path = entry.split("=", 1)
    outline = layout.cell(name)
    if outline is None:
        sys.exit(f"no instance of {name} in {def_file}")
    outline.name = name + "_outline"
    layout.read(path, skip_known)
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit(f"{path} has no cell {name}")
    for parent in [layout.cell(index) for index in outline.each_parent_cell()]:
        for instance in list(parent.each_inst()):
            if instance.cell_index == outline.cell_index():
                instance.cell_index = block.cell_index()
    outline.delete()

# only the top's own tree goes out
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

errors = 0
allowed = re.compile(empty) if empty else None
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA") and not (allowed and allowed.match(cell.name)):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
merged.write(out_file)
print(f"wrote {out_file}: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
