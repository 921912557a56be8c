"""GDS of a routed level from its DEF and the cells' layouts."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layout of cells and macros")
    parser.add_argument("--allow-empty", action="append", default=[], help="cell that may have no layout")
    parser.add_argument("--inputs", help="file of lines 'lef PATH', 'gds PATH' or 'empty CELL', read after the options")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()
    if args.inputs:
        with open(args.inputs) as handle:
            for line in handle:
                kind, value = line.split()
                {"lef": args.lef, "gds": args.gds, "empty": args.allow_empty}[kind].append(value)

    # Read the DEF with every LEF given by full path
    # The platform's technology names its LEF relative to the DEF's folder, which would lose the vias,
    # and a macro whose LEF is not found becomes an empty dummy with only a warning.
    args.lef = [os.path.abspath(path) for path in args.lef]
    missing_lef = [path for path in args.lef if not os.path.isfile(path)]
    if missing_lef:
        sys.exit(f"merge: LEF not found: {', '.join(missing_lef)}")
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # Empty the abstract cells, then read their layouts
    # Each abstract is marked as a ghost cell, which a later file fills, while a cell that a file
    # has already filled is skipped. A hardened block's GDS holds the standard cells again, and
    # they would otherwise be drawn twice.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    # Rename the DEF's vias that a block's GDS also names
    # The router names a via by its layers and cuts, not its enclosures, so a block can hold a
    # different via of the same name, which the block's GDS must keep.
    for path in args.gds:
        names = db.Layout()
        names.read(path)
        for cell in names.each_cell():
            ours = layout.cell(cell.name)
            if ours is not None and ours.name.startswith("VIA_") and not ours.ghost_cell:
                layout.rename_cell(ours.cell_index(), f"{args.top}_{ours.name}")
                print(f"merge: renamed the top's {cell.name}, which {os.path.basename(path)} also draws")
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        print(f"merge: reading {path}")
        layout.read(path, gds_options)
    for cell in layout.each_cell():
        cell.ghost_cell = False

    # Check that every used cell has a layout
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in args.allow_empty:
            missing.append(cell.name)
        elif cell.is_empty():
            print(f"merge: {cell.name} has no layout and stays empty")
    if missing:
        sys.exit(f"merge: no layout for {', '.join(sorted(missing))}")

    # Keep only the top cell's tree
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    merged.write(args.out)
    print(f"merge: wrote {args.out} with {len(list(merged.each_cell()))} cells")


if __name__ == "__main__":
    main()
