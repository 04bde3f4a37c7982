#!/usr/bin/env python3
"""Feed points of the slice grid: where the top's M7 straps cross the slice's M6 straps."""

import argparse
import re
import sys

from settings import read_settings

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def read_stripes(path, layer):
    """Stripes of each supply net on one layer, as (x0, y0, x1, y1, width) in DEF units, and the units."""
    stripes = {}
    units = None
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[:1] == ["-"]:
                net = words[1]
            if inside and net:
                for found in STRIPE.finditer(line):
                    name, width, x0, y0, x1, y1 = found.groups()
                    if name != layer:
                        continue
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    stripes.setdefault(net, []).append((int(x0), int(y0), int(x1), int(y1), int(width)))
    if units is None:
        sys.exit(f"{path}: no UNITS line")
    return stripes, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--vsrc", help="also write PREFIX.NET source files for the drop estimate")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    feed = settings["feed"]
    pitch = feed.getfloat("top_strap_pitch")
    first = {net: [float(word) for word in feed.get(f"top_{net.lower()}_first").split()] for net in ("VDD", "VSS")}
    stripes, units = read_stripes(args.def_file, "M6")

    lines = []
    for net in ("VDD", "VSS"):
        horizontal = [s for s in stripes.get(net, []) if s[1] == s[3]]
        if not horizontal:
            sys.exit(f"{args.def_file}: no M6 stripes on {net}")
        points = []
        for x0, y, x1, _, _ in sorted(horizontal, key=lambda s: s[1]):
            crossings = []
            for offset in first[net]:
                for step in range(int(max(x0, x1) / units / pitch) + 1):
                    x = offset + step * pitch
                    if min(x0, x1) <= x * units <= max(x0, x1):
                        crossings.append(x)
            points.extend((x, y / units) for x in sorted(crossings))
        if not points:
            sys.exit(f"no {net} strap of the top crosses the slice's M6")
        text = ", ".join(f'["M6", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{text}]")
        if args.vsrc:
            volts = feed.getfloat("supply") if net == "VDD" else 0.0
            width = settings["pdn"].getfloat("m6_width")
            with open(f"{args.vsrc}.{net}", "w") as vsrc:
                vsrc.writelines(f"{x:.3f}, {y:.3f}, {width}, {volts}\n" for x, y in points)
        print(f"{net}: {len(points)} feed points on {len(horizontal)} M6 straps")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
