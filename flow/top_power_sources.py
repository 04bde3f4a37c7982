#!/usr/bin/env python3
"""Feed points of the top grid: where the chip's M8 straps cross the top's M7 straps of the same net."""

import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def read_def(path):
    """M7 stripes of each supply net as (x0, y0, x1, y1) in DEF units, the die box and the units."""
    stripes, die, units = {}, None, None
    net, inside = None, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if len(numbers) != 4:
                    sys.exit(f"{path}: cannot read '{line.strip()}'")
                die = numbers
            elif words[:1] == ["SPECIALNETS"]:
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[:1] == ["-"]:
                net = words[1]
            if inside and net:
                for found in STRIPE.finditer(line):
                    _, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    stripes.setdefault(net, []).append((int(x0), int(y0), int(x1), int(y1)))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA line")
    return stripes, die, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="M8 pitch for each net, um")
    parser.add_argument("--vdd-first", type=float, required=True, help="y of the lowest VDD M8 strap, um")
    parser.add_argument("--vss-offset", type=float, required=True, help="VSS M8 strap above each VDD one, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stripes, die, units = read_def(args.def_file)
    _, die_y0, _, die_y1 = (value / units for value in die)
    first = {"VDD": args.vdd_first, "VSS": args.vdd_first + args.vss_offset}

    lines = []
    for net in ("VDD", "VSS"):
        upright = sorted(s for s in stripes.get(net, []) if s[0] == s[2])
        if not upright:
            sys.exit(f"{args.def_file}: no M7 stripes on {net}")
        rows = []
        y = first[net]
        while y <= die_y1 + 1e-9:
            if y >= die_y0:
                rows.append(y)
            y += args.pitch
        points = []
        for y in rows:
            for x, y0, _, y1 in upright:
                if min(y0, y1) <= y * units <= max(y0, y1):
                    points.append((x / units, y))
        if not points:
            sys.exit(f"no M8 strap of {net} crosses an M7 strap")
        text = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{text}]")
        print(f"{net}: {len(points)} feed points, {len(rows)} M8 straps over {len(upright)} M7 straps")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
