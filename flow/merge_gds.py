import argparse
import fnmatch
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"{args.def_file} has no design {args.design}")

    # the reader draws each cell from its LEF; emptied and marked as placeholders, the cells take
    # their layouts from the first file that holds them, and a later copy is skipped
    masters = macro_names(args.lef)
    used = [layout.cell(index) for index in top.each_child_cell()]
    cells = [cell for cell in used if cell.name in masters]
    for cell in cells:
        cell.clear()
        cell.ghost_cell = True

    load = db.LoadLayoutOptions()
    load.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, load)

    # each cell needs its layout, except the ones allowed to stay empty, such as SRAM models that
    # have only a LEF; cells of the libraries that the design does not use are dropped
    missing = [cell.name for cell in cells if cell.is_ghost_cell()
               and not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.allow_empty)]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")
    for cell in cells:
        cell.ghost_cell = False
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.delete_cell_rec(index)
    renamed = [cell.name for cell in layout.each_cell() if re.search(r"\$\d+$", cell.name)]
    if renamed:
        sys.exit(f"cells were read twice: {', '.join(renamed[:20])}")

    # without dates in the headers, the same layout gives the same file, so that a partition's GDS keeps the
    # hash that its sign-off recorded when it is merged again
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    empty = sorted(cell.name for cell in cells if cell.is_empty())
    print(f"{args.out}: {len(cells)} cells placed from {len(args.gds)} layouts"
          + (f", without a layout: {', '.join(empty)}" if empty else ""))


if __name__ == "__main__":
    main()
