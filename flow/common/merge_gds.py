"""Stream a routed DEF to GDS, with each standard cell taken from the kit's own layout."""
import argparse
import os
import sys

import klayout.db as db


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flavours", nargs="+", default=["R", "L"], help="cell flavours placed, by the kit's letters")
    parser.add_argument("--macros", nargs="*", default=[], help="macros that ship no layout and stay empty")
    args = parser.parse_args()

    platform = platform_dir()
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in args.flavours]
    lefs += [os.path.join(lef_dir, macro + ".lef") for macro in args.macros]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in args.flavours]

    # the platform's layer map, with LEF paths given here rather than relative to the DEF
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    libraries = []
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries

    layout = db.Layout()
    layout.read(args.def_file, options)
    with open(args.def_file) as handle:
        design = next(line.split()[1] for line in handle if line.startswith("DESIGN "))
    top = layout.cell(design)
    if top is None:
        sys.exit(f"no cell {design} after reading {args.def_file}")

    # every placed cell must have come with a layout, except the named macros
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    missing = [name for name in placed if layout.cell(name).bbox().empty() and name not in args.macros]
    if missing:
        sys.exit("cells without layout: " + " ".join(sorted(missing)))
    empty = [name for name in placed if layout.cell(name).bbox().empty()]

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"{design}: {sum(placed.values())} instances of {len(placed)} cells, empty by design: {' '.join(sorted(empty)) or 'none'}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
