"""Stream a routed DEF to GDS with the cells' own layouts in place of their LEF views."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # every cell comes from the GDS files; an empty cell stands for one that has none
    cells = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        cells.append(library)
    config.macro_layouts = cells
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # a cell whose layout was found is no longer empty; vias come from the DEF itself
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            continue
        missing.add(cell.name)
    if missing:
        print("merge: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
    if shapes == 0:
        print("merge: the top cell has no shapes of its own", file=sys.stderr)
        return 1

    layout.write(args.output)
    print(f"merge: {args.output}, top {top.name}, {top.child_instances()} instances, {shapes} shapes, "
          f"{layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
