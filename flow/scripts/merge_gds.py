import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries first, then blocks")
    args = parser.parse_args()

    # The technology names its LEF files relative to the DEF, which drops
    # every via when the DEF lies elsewhere, so absolute paths replace them.
    # Cells are read as empty placeholders, to be filled from the GDS files.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    wanted = {layout.cell(index).name for index in top.each_child_cell()}

    # CELL LAYOUTS
    # A placeholder takes the first drawn cell of its name. A block's GDS
    # brings the kit's cells again, and those copies are skipped.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)

    # The libraries bring every cell of the kit. Those that nothing uses
    # stand as top cells of their own and are dropped.
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(name for name in wanted if layout.cell(name).is_empty())
    for name in empty:
        print(f"no layout for {name}, left empty", file=sys.stderr)
    if len(layout.top_cells()) != 1:
        names = ", ".join(cell.name for cell in layout.top_cells())
        sys.exit(f"more than one top cell after the merge: {names}")

    layout.write(args.out)
    print(f"{args.out}: {len(wanted) - len(empty)} of {len(wanted)} cell types drawn")


if __name__ == "__main__":
    main()
