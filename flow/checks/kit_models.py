#!/usr/bin/env python3
"""Write a file list of the kit's cell models for a netlist simulation."""

import argparse
import pathlib
import re
import sys

# The kit models RVT cells only. The LVT and SLVT cells have the same
# function, so each model file is also read under their names, from a copy
# made at run time in the build folder.
THRESHOLDS = ("L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, help="folder for the renamed copies and the file list")
    parser.add_argument("--extra", nargs="*", default=[], help="macro models to add to the list")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"FAIL  no cell models in {kit}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    files = [str(path.resolve()) for path in sources]
    for source in sources:
        text = source.read_text()
        for threshold in THRESHOLDS:
            copy = out / source.name.replace("_RVT_", f"_{threshold}VT_")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            files.append(str(copy.resolve()))
    for extra in args.extra:
        if not pathlib.Path(extra).is_file():
            sys.exit(f"FAIL  no model {extra}")
        files.append(str(pathlib.Path(extra).resolve()))

    (out / "cells.f").write_text("".join(f"{name}\n" for name in files))
    print(f"{len(files)} model files listed in {out / 'cells.f'}")


if __name__ == "__main__":
    main()
