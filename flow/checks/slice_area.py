#!/usr/bin/env python3
"""Hold the slice's layouts to the utilization and SLVT targets, and the top's
layout to the SLVT target."""

import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from cell_counts import count, read_masters
from check_floorplan import Design, check_utilization
from settings import lef_sizes, read_settings


class Check:
    def __init__(self, label):
        self.label = label
        self.faults = 0

    def rule(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + f"{self.label}: {text}")
        if not ok:
            self.faults += 1


def judge(check, path, plan, sizes, settings):
    # Fill and decap cells are no part of the utilization target, which counts
    # cells, taps and macros.
    design = Design(path)
    design.cells = {name: cell for name, cell in design.cells.items()
                    if not cell["master"].startswith(("FILLER", "DECAP"))}
    unknown = sorted({cell["master"] for cell in design.cells.values()} - sizes.keys())
    if unknown:
        check.rule(False, f"no LEF size for {', '.join(unknown[:3])}")
        return
    check_utilization(check, design, plan, sizes, settings)

    judge_slvt(check, path, settings)


def judge_slvt(check, path, settings):
    counts = count(read_masters(path))
    limit = settings["synthesis"].getfloat("max_slvt_share")
    check.rule(counts["cells"] > 0 and counts["slvt_share"] <= limit,
               f"SLVT share {100 * counts['slvt_share']:.1f}% of {counts['cells']} cells, at most {100 * limit:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs="+", default=[], help="placed or routed slice DEF files")
    parser.add_argument("--slvt-def", dest="slvt_defs", nargs="+", default=[],
                        help="DEF files held to the SLVT share only, such as the top's")
    parser.add_argument("--plan")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    if not args.defs and not args.slvt_defs:
        sys.exit("FAIL  no DEF given")
    if args.defs and not args.plan:
        sys.exit("FAIL  the slice DEFs need --plan")
    faults = 0
    try:
        settings = read_settings(args.settings)
        plan = None
        if args.defs:
            with open(args.plan) as handle:
                plan = json.load(handle)
        sizes = lef_sizes(args.lef)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  cannot read the plan, settings or LEF: {error}")
    for path in args.defs:
        check = Check(path)
        if not pathlib.Path(path).is_file():
            check.rule(False, "no such layout yet")
        else:
            judge(check, path, plan, sizes, settings)
        faults += check.faults
    for path in args.slvt_defs:
        check = Check(path)
        if not pathlib.Path(path).is_file():
            check.rule(False, "no such layout yet")
        else:
            judge_slvt(check, path, settings)
        faults += check.faults
    if faults:
        sys.exit(f"{faults} area rules broken")


if __name__ == "__main__":
    main()
