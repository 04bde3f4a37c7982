#!/usr/bin/env python3
"""Hold the top's placed slices to one R0 row along the north edge with narrow channels."""

import argparse
import pathlib
import sys

from layout_read import LayoutError, read_def, read_lef_macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--lef", required=True, help="the slice's LEF")
    parser.add_argument("--master", default="prc_slice")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel between slices, um")
    parser.add_argument("--strap-pitch", type=float, default=12.0, help="the slice pitch is a multiple of this, um")
    args = parser.parse_args()

    for path in (args.def_file, args.lef):
        if not pathlib.Path(path).is_file():
            sys.exit(f"FAIL  slice row: no {path} yet")
    try:
        layout = read_def(args.def_file)
        (width, height), _ = read_lef_macro(args.lef, args.master)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL  slice row: cannot read the layout: {error}")

    faults = 0

    def rule(ok, text):
        nonlocal faults
        print(("PASS  " if ok else "FAIL  ") + text)
        faults += not ok

    slices = {n: i for n, i in layout["instances"].items() if i["master"] == args.master}
    rule(len(slices) == args.count, f"{len(slices)} instances of {args.master}, {args.count} required")
    unplaced = sorted(n for n, i in slices.items() if i["place"] is None)
    rule(not unplaced, f"every slice is placed ({len(unplaced)} are not)")
    placed = sorted(((i["place"], n) for n, i in slices.items() if i["place"]), key=lambda p: p[0][0])
    if not placed:
        sys.exit("FAIL  slice row: no placed slice to judge")

    turned = [n for place, n in placed if place[2] != "N"]
    rule(not turned, f"every slice is in orientation R0 ({', '.join(turned) or 'none'} turned)")
    rows = sorted({place[1] for place, _ in placed})
    rule(len(rows) == 1, f"the slices stand in one row (lower edges at {', '.join(f'{y / 1000:g}' for y in rows)} um)")

    # The row counts as along the north edge where no more than a channel's
    # width is left above it.
    north = layout["die"][3] - max(rows) - height
    limit = round(args.channel * 1000)
    rule(0 <= north <= limit, f"{north / 1000:g} um between the slice row and the north edge, at most {args.channel:g}")

    channels = [(b[0][0] - a[0][0] - width, a[1], b[1]) for a, b in zip(placed, placed[1:])]
    for gap, west, east in channels:
        if gap < 0:
            rule(False, f"channel {west} to {east}: the slices overlap by {-gap / 1000:g} um")
        else:
            rule(gap <= limit, f"channel {west} to {east} is {gap / 1000:g} um, at most {args.channel:g}")

    # Every slice must see the same landing points of the top's straps.
    step = round(args.strap_pitch * 1000)
    pitches = [b[0][0] - a[0][0] for a, b in zip(placed, placed[1:])]
    off_grid = [p for p in pitches if p % step]
    rule(not off_grid, f"slice pitches {', '.join(sorted({f'{p / 1000:g}' for p in pitches}))} um "
                       f"are multiples of {args.strap_pitch:g} um")

    if faults:
        sys.exit(f"{faults} slice row rules broken in {args.def_file}")
    print(f"PASS  slice row: {len(placed)} slices in one R0 row along the north edge")


if __name__ == "__main__":
    main()
