#!/usr/bin/env python3
"""Order the top's own scan flops into chains by location and clock net, on the top's chain numbers."""

import argparse
import json
import sys

import math

from scan_chains import read_cells, split
from settings import read_settings


def snake(strip):
    """Up and down columns from west to east. The spine is long and low, so
    rows would make every return a long wire along it. The column width keeps
    the hops along a column about as long as those across it."""
    xs = [c[1] for c in strip]
    ys = [c[2] for c in strip]
    width = max(xs) - min(xs) + 1
    height = max(ys) - min(ys) + 1
    step = max(1, int(math.sqrt(2.0 * width * height / len(strip))))
    columns = {}
    for cell in strip:
        columns.setdefault((cell[1] - min(xs)) // step, []).append(cell)
    order = []
    for turn, key in enumerate(sorted(columns)):
        column = sorted(columns[key], key=lambda c: (c[2], c[1], c[0]))
        order += column if turn % 2 == 0 else column[::-1]
    return order


def by_clock(strip):
    """The cells of each clock net together, groups from west to east by their
    centre and each group in a snake. Neighbours in a chain then share their
    clock path down to the clock gate, where the derates of the shift path's
    hold check cancel; across two gates' branches they do not."""
    groups = {}
    for cell in strip:
        groups.setdefault(cell[3], []).append(cell)
    def centre(group):
        return (sum(c[1] for c in group) / len(group), sum(c[2] for c in group) / len(group))
    order = []
    for key in sorted(groups, key=lambda k: (centre(groups[k]), k)):
        order += snake(groups[key])
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    scan = read_settings(args.settings)["scan"]
    count = scan.getint("chains")
    first = scan.getint("first_chain")
    port_in, port_out = scan["ports_in"], scan["ports_out"]

    cells, ports = read_cells(args.cells)
    if len(cells) < count:
        sys.exit(f"{len(cells)} scan cells for {count} chains")
    indices = range(first, first + count)
    for index in indices:
        for port in (f"{port_in}[{index}]", f"{port_out}[{index}]"):
            if port not in ports:
                sys.exit(f"no port {port}")

    # Chain k takes the k-th strip from the west. The strips hold equal counts,
    # so a crowded part of the spine makes a strip narrower than the quarter
    # under its pins.
    strips = split(cells, count, key=lambda c: (c[1], c[2], c[0]))
    if any(len(c) != 4 for c in cells):
        sys.exit(f"{args.cells}: every cell line needs the net that clocks it")
    chains = [[c[0] for c in by_clock(strip)] for strip in strips]

    with open(args.tcl, "w") as tcl:
        for index, chain in zip(indices, chains):
            tcl.write(f"set scan_chain({index}) {{\n")
            for name in chain:
                tcl.write(f"  {{{name}}}\n")
            tcl.write("}\n")

    # Every SDFH stores and passes on the complement, so a bit shifted in
    # reaches cell k inverted k + 1 times.
    report = {
        "chains": [
            {
                "scan_in": f"{port_in}[{index}]",
                "scan_out": f"{port_out}[{index}]",
                "length": len(chain),
                "cells": chain,
                "output_inverted": len(chain) % 2 == 1,
            }
            for index, chain in zip(indices, chains)
        ]
    }
    with open(args.json, "w") as out:
        json.dump(report, out, indent=1)
    print("chain lengths " + " ".join(str(len(c)) for c in chains))


if __name__ == "__main__":
    main()
