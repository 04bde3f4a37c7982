#!/usr/bin/env python3
"""Move one standard cell of a routed GDS by one site, a change no metal-only ECO may make."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--step", type=float, default=0.054, help="move in x, um (one site)")
    parser.add_argument("--cells", default=r"_ASAP7_75t_(R|L|SL)$", help="names of the kit's cells")
    parser.add_argument("--skip", default=r"^(FILLER|DECAP|TAPCELL)", help="cells never moved")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds} has no cell {args.top}")

    # The logic cell nearest the middle is taken, so that the choice does not
    # depend on the order of instances in the file.
    cells, skip = re.compile(args.cells), re.compile(args.skip)
    middle = top.bbox().center()
    candidates = [inst for inst in top.each_inst() if cells.search(inst.cell.name) and not skip.search(inst.cell.name)]
    if not candidates:
        sys.exit(f"{args.top} places no cell that matches {args.cells}")
    chosen = min(candidates, key=lambda inst: (inst.bbox().center().distance(middle),
                                               inst.cell.name, inst.bbox().left, inst.bbox().bottom))

    step = round(args.step / layout.dbu)
    origin = chosen.dbbox().p1
    chosen.transform(db.Trans(db.Vector(step, 0)))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: {chosen.cell.name} at ({origin.x:.3f}, {origin.y:.3f}) um moved by {step * layout.dbu:.3f} um in x")


if __name__ == "__main__":
    main()
