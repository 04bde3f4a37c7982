"""Count the distinct windows that the sign-off's DRC draws covered, from the window layouts of one or more runs."""
import argparse
import math
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb


def windows(folder):
    """The grid cell of every window in one run's drc folder.

    The die is cut into windows of about 10 um (144 on the slice, 1,440 on
    the top). A window's layout keeps whole every shape that reaches into it,
    so long rails and straps run past its edges. The window is the grid cell
    that the layers' extents overlap most.
    """
    found = []
    cells = 0
    for path in sorted(folder.glob("window*.gds")):
        layout = kdb.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path}: {len(tops)} top cells")
        die = tops[0].dbbox()
        columns = math.ceil(die.width() / 10 - 1e-6)
        rows = math.ceil(die.height() / 10 - 1e-6)
        width = die.width() / columns
        height = die.height() / rows
        cells = columns * rows
        votes = Counter()
        for index in layout.layer_indexes():
            box = tops[0].dbbox_per_layer(index)
            if box.empty() or box == die:
                continue
            for column in range(int((box.left - die.left) // width), int(math.ceil((box.right - die.left) / width))):
                for row in range(int((box.bottom - die.bottom) // height),
                                 int(math.ceil((box.top - die.bottom) / height))):
                    cell = kdb.DBox(die.left + column * width, die.bottom + row * height,
                                    die.left + (column + 1) * width, die.bottom + (row + 1) * height)
                    votes[(column, row)] += (cell & box).area()
        ranked = votes.most_common(2)
        if not ranked or (len(ranked) == 2 and ranked[0][1] == ranked[1][1]):
            raise ValueError(f"{path}: no single grid cell stands out")
        found.append(ranked[0][0])
    return found, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="drc folders of sign-off runs")
    args = parser.parse_args()
    union = set()
    for folder in args.runs:
        boxes, cells = windows(folder)
        if not boxes:
            print(f"FAIL  {folder}: no window layouts")
            return 1
        union.update(boxes)
        print(f"{folder}: {len(boxes)} windows, {len(set(boxes))} distinct, of {cells}")
    print(f"distinct windows over {len(args.runs)} draws: {len(union)} of {cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
