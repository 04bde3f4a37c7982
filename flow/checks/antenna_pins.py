#!/usr/bin/env python3
"""Hold the antenna pins of the slices and the top to one line each, straight north."""

import argparse
import pathlib
import re
import sys

from layout_read import LayoutError, place_point, read_def, read_lef_macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--lef", required=True, help="the slice's LEF, as the top reads it")
    parser.add_argument("--slice-def", help="the slice's own DEF, whose pins the LEF must repeat")
    parser.add_argument("--master", default="prc_slice")
    parser.add_argument("--instance", default="u_slice{}", help="name of slice N")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=0.02, help="um; under half the M5 pitch")
    args = parser.parse_args()

    inputs = [args.top_def, args.lef] + ([args.slice_def] if args.slice_def else [])
    for path in inputs:
        if not pathlib.Path(path).is_file():
            sys.exit(f"FAIL  antenna pins: no {path} yet")
    try:
        top = read_def(args.top_def)
        size, lef_pins = read_lef_macro(args.lef, args.master)
        own = read_def(args.slice_def) if args.slice_def else None
    except (LayoutError, OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL  antenna pins: cannot read the layout: {error}")

    faults = 0

    def rule(ok, text):
        nonlocal faults
        print(("PASS  " if ok else "FAIL  ") + text)
        faults += not ok

    tolerance = round(args.tolerance * 1000)
    antenna = sorted(name for name in lef_pins if name.startswith("ant_"))
    rule(bool(antenna), f"the slice LEF has {len(antenna)} ant_* pins")

    if own:
        moved = [n for n in antenna if not own["pins"].get(n)
                 or abs(own["pins"][n]["x"] - lef_pins[n][0]) > tolerance
                 or abs(own["pins"][n]["y"] - lef_pins[n][1]) > tolerance]
        extra = [n for n in own["pins"] if n.startswith("ant_") and n not in lef_pins]
        rule(not moved and not extra, f"the slice LEF repeats the layout's ant_* pins ({len(moved) + len(extra)} differ"
                                      f"{': ' + ', '.join((moved + extra)[:3]) if moved or extra else ''})")

    offsets = {}
    for index in range(args.count):
        name = args.instance.format(index)
        instance = top["instances"].get(name)
        if not instance or instance["master"] != args.master or not instance["place"]:
            rule(False, f"slice {index}: no placed {args.master} named {name}")
            continue
        place = instance["place"]
        try:
            points = {pin: place_point(place, size, lef_pins[pin]) for pin in antenna}
        except LayoutError as error:
            rule(False, f"slice {index}: {error}")
            continue
        offsets[index] = tuple(sorted((pin, x - place[0], y - place[1]) for pin, (x, y) in points.items()))

        # The top's antN_* pins lie north of the slice, each over its own pin.
        north = place[1] + size[1]
        missing, off_line, south = [], [], []
        for pin, (x, y) in points.items():
            port = re.sub(r"^ant_", f"ant{index}_", pin)
            found = top["pins"].get(port)
            if not found:
                missing.append(port)
            elif abs(found["x"] - x) > tolerance:
                off_line.append(f"{port} {(found['x'] - x) / 1000:+g} um")
            elif found["y"] < north:
                south.append(port)
        extra = [p for p in top["pins"] if p.startswith(f"ant{index}_") and "ant_" + p.split("_", 1)[1] not in antenna]
        rule(not missing and not extra, f"slice {index}: every ant_* pin has its ant{index}_* pin at the top"
                                        f" ({len(missing)} missing, {len(extra)} extra)")
        rule(not off_line, f"slice {index}: {len(points) - len(off_line)} of {len(points)} top pins straight above"
                           f" the slice's, within {args.tolerance:g} um{': ' + ', '.join(off_line[:3]) if off_line else ''}")
        rule(not south, f"slice {index}: no top antenna pin south of the slice's north edge ({len(south)} found)")

    differ = [i for i in offsets if offsets[i] != offsets.get(0)]
    rule(len(offsets) == args.count and not differ,
         f"every slice has its ant_* pins at the same offsets ({', '.join(map(str, differ)) or 'none'} differ)")

    if faults:
        sys.exit(f"{faults} antenna pin rules broken in {args.top_def}")
    print(f"PASS  antenna pins: {len(antenna)} pins of each of {args.count} slices run straight north")


if __name__ == "__main__":
    main()
