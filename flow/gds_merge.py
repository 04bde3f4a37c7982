#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge the cell layouts into it."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="macros without a layout, left as empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, since the technology's own count from the DEF's folder.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Cells come from their GDS, never from LEF geometry.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # MERGE
    wanted = {layout.cell(index).name for index in top.each_child_cell()}
    for path in args.gds:
        layout.read(path)
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            cell.ghost_cell = False

    # Unused library cells are dropped, so that the design is the only top cell.
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != args.top]:
        layout.prune_cell(index, -1)

    missing = []
    for name in sorted(wanted):
        cell = layout.cell(name)
        if cell.is_empty() and name not in args.empty and not name.startswith("VIA") and "via" not in name.lower():
            missing.append(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # No timestamps, so that the same layout always gives the same bytes and a
    # rebuild leaves the file that sign-off judged as it was.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: {len(wanted)} cells under {args.top}, dbu {layout.dbu} um")


if __name__ == "__main__":
    main()
