#!/usr/bin/env python3
"""Order the scan flops into balanced chains by clock net and placed location."""

import argparse
import json
import math
import sys

from settings import read_settings


def read_cells(path):
    cells, ports = [], {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            # A cell line may end with the net that clocks the cell.
            if len(words) not in (4, 5) or words[0] not in ("cell", "port") or (words[0] == "port" and len(words) == 5):
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            kind, name, x, y = words[0], words[1], int(words[2]), int(words[3])
            if kind == "cell":
                cells.append((name, x, y) + tuple(words[4:]))
            else:
                ports[name] = (x, y)
    return cells, ports


def split(items, parts, key):
    """Cut a sorted list into parts whose sizes differ by one at most."""
    items = sorted(items, key=key)
    size, extra = divmod(len(items), parts)
    out, start = [], 0
    for part in range(parts):
        end = start + size + (1 if part < extra else 0)
        out.append(items[start:end])
        start = end
    return out


def snake(group):
    """Up and down columns from west to east, each about as wide as the
    mean spacing of the group's cells."""
    xs = [c[1] for c in group]
    ys = [c[2] for c in group]
    width = max(xs) - min(xs) + 1
    height = max(ys) - min(ys) + 1
    step = max(1, int(math.sqrt(2.0 * width * height / len(group))))
    columns = {}
    for cell in group:
        columns.setdefault((cell[1] - min(xs)) // step, []).append(cell)
    order = []
    for turn, key in enumerate(sorted(columns)):
        column = sorted(columns[key], key=lambda c: (c[2], c[1], c[0]))
        order += column if turn % 2 == 0 else column[::-1]
    return order


def by_clock(cells, parts):
    """The cells of each clock net in a run of their own, runs from west to
    east by their centre, cut into chains of equal length. Neighbours in a
    chain then share their clock path down to the clock gate, where the shift
    path's hold check loses no margin to the derates of two branches. Only a
    run's ends and the cuts join registers behind different gates."""
    groups = {}
    for cell in cells:
        groups.setdefault(cell[3], []).append(cell)

    def centre(group):
        return (sum(c[1] for c in group) / len(group), sum(c[2] for c in group) / len(group))

    runs = []
    for key in sorted(groups, key=lambda k: (centre(groups[k]), k)):
        runs.append(snake(groups[key]))
    order = [(index, cell) for index, run in enumerate(runs) for cell in run]
    size, extra = divmod(len(order), parts)
    chains, start = [], 0
    for part in range(parts):
        end = start + size + (1 if part < extra else 0)
        chains.append(south_ends(order[start:end]))
        start = end
    return chains


def south_ends(chain):
    """The runs of one chain up its western half and down its eastern half,
    the first run starting and the last ending at its lowest cell, so that the
    chain starts and ends near its ports on the south edge."""
    runs = {}
    for index, cell in chain:
        runs.setdefault(index, []).append(cell)
    runs = [runs[index] for index in sorted(runs)]

    def centre(run):
        return (sum(c[1] for c in run) / len(run), sum(c[2] for c in run) / len(run))

    west, east = split(runs, 2, key=lambda r: (centre(r), r[0][0]))
    ordered = sorted(west, key=lambda r: (centre(r)[1], centre(r)[0], r[0][0])) + \
        sorted(east, key=lambda r: (-centre(r)[1], -centre(r)[0], r[0][0]))
    if ordered[0][0][2] > ordered[0][-1][2]:
        ordered[0] = ordered[0][::-1]
    if ordered[-1][-1][2] > ordered[-1][0][2]:
        ordered[-1] = ordered[-1][::-1]
    return [cell for run in ordered for cell in run]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    scan = read_settings(args.settings)["scan"]
    args.chains = scan.getint("chains")
    args.port_in = scan["ports_in"]
    args.port_out = scan["ports_out"]

    cells, ports = read_cells(args.cells)
    if len(cells) < args.chains:
        sys.exit(f"{len(cells)} scan cells for {args.chains} chains")
    for index in range(args.chains):
        for port in (f"{args.port_in}[{index}]", f"{args.port_out}[{index}]"):
            if port not in ports:
                sys.exit(f"no port {port}")

    if any(len(c) != 4 for c in cells):
        sys.exit(f"{args.cells}: every cell line needs the net that clocks it")
    chains = [[c[0] for c in chain] for chain in by_clock(cells, args.chains)]

    with open(args.tcl, "w") as tcl:
        for index, chain in enumerate(chains):
            tcl.write(f"set scan_chain({index}) {{\n")
            for name in chain:
                tcl.write(f"  {{{name}}}\n")
            tcl.write("}\n")

    # Every SDFH stores and passes on the complement, so a bit shifted in
    # reaches cell k inverted k + 1 times.
    report = {
        "chains": [
            {
                "scan_in": f"{args.port_in}[{index}]",
                "scan_out": f"{args.port_out}[{index}]",
                "length": len(chain),
                "cells": chain,
                "output_inverted": len(chain) % 2 == 1,
            }
            for index, chain in enumerate(chains)
        ]
    }
    with open(args.json, "w") as out:
        json.dump(report, out, indent=1)
    print("chain lengths " + " ".join(str(len(c)) for c in chains))


if __name__ == "__main__":
    main()
