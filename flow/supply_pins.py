#!/usr/bin/env python3
"""Write the supply straps of an abstract as pins of their nets instead of obstructions."""

import argparse
import pathlib
import sys
from decimal import Decimal, InvalidOperation

NETS = ("VDD", "VSS")


def fail(text):
    sys.exit(f"supply pins: {text}")


def read_straps(lines, layer):
    """NET XMIN YMIN XMAX YMAX in database units, one strap a line."""
    straps = {net: [] for net in NETS}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[0] not in straps:
            fail(f"cannot read the strap line {line.strip()!r}")
        straps[words[0]].append(tuple(int(word) for word in words[1:]))
    for net, boxes in straps.items():
        if not boxes:
            fail(f"no {layer} straps of {net} in the database")
    return {net: sorted(boxes) for net, boxes in straps.items()}


def microns(value, dbu):
    return format((Decimal(value) / dbu).normalize(), "f")


def to_dbu(word, dbu):
    try:
        value = Decimal(word) * dbu
    except InvalidOperation:
        fail(f"{word!r} is not a number")
    if value != value.to_integral_value():
        fail(f"{word} is off the {1 / Decimal(dbu)} um grid")
    return int(value)


def cut(box, hole):
    """The parts of box outside hole, west and east first, then south and north."""
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [box]
    parts = []
    if hx0 > x0:
        parts.append((x0, y0, hx0, y1))
    if hx1 < x1:
        parts.append((hx1, y0, x1, y1))
    mx0, mx1 = max(x0, hx0), min(x1, hx1)
    if hy0 > y0:
        parts.append((mx0, y0, mx1, hy0))
    if hy1 < y1:
        parts.append((mx0, hy1, mx1, y1))
    return parts


def find(lines, text, start=0, stop=None):
    for index in range(start, len(lines) if stop is None else stop):
        if lines[index].strip() == text:
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract as the router wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--dbu", type=int, required=True, help="database units per micron of the strap lines")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    straps = read_straps(sys.stdin, args.layer)
    every = [box for net in NETS for box in straps[net]]
    lines = pathlib.Path(args.lef).read_text().splitlines(keepends=True)

    # OBSTRUCTIONS
    # Only the strap areas leave the layer's obstructions. Other shapes on the
    # layer, the parts of via pads beside a strap among them, stay.
    obs = find(lines, "OBS")
    obs_end = find(lines, "END", obs + 1) if obs is not None else None
    if obs_end is None:
        fail(f"no OBS section in {args.lef}")
    kept = removed = 0
    index = obs + 1
    while index < obs_end:
        if lines[index].strip() != f"LAYER {args.layer} ;":
            index += 1
            continue
        section_end = index + 1
        while section_end < obs_end and lines[section_end].split()[:1] == ["RECT"]:
            section_end += 1
        written = []
        for line in lines[index + 1:section_end]:
            words = line.split()
            if len(words) != 6 or words[-1] != ";":
                fail(f"cannot read the obstruction {line.strip()!r}")
            parts = [tuple(to_dbu(word, args.dbu) for word in words[1:5])]
            for strap in every:
                parts = [piece for part in parts for piece in cut(part, strap)]
            if parts == [tuple(to_dbu(word, args.dbu) for word in words[1:5])]:
                written.append(line)
                kept += 1
                continue
            removed += 1
            indent = line[:len(line) - len(line.lstrip())]
            written += [f"{indent}RECT  {' '.join(microns(value, args.dbu) for value in part)} ;\n" for part in parts]
        lines[index + 1:section_end] = written
        obs_end += len(written) - (section_end - index - 1)
        index += 1 + len(written)

    # PINS
    # Pins come before the obstructions, so inserting lines here leaves the
    # section above in place.
    for net in reversed(NETS):
        pin = find(lines, f"PIN {net}")
        pin_end = find(lines, f"END {net}", pin + 1) if pin is not None else None
        if pin_end is None:
            fail(f"no PIN {net} in {args.lef}")
        rects = [f"        RECT  {' '.join(microns(value, args.dbu) for value in box)} ;\n" for box in straps[net]]
        port = find(lines, "PORT", pin + 1, pin_end)
        if port is None:
            lines[pin_end:pin_end] = ["    PORT\n", f"      LAYER {args.layer} ;\n", *rects, "    END\n"]
            continue
        port_end = find(lines, "END", port + 1, pin_end)
        if port_end is None:
            fail(f"the first PORT of PIN {net} has no END")
        layer = find(lines, f"LAYER {args.layer} ;", port + 1, port_end)
        if layer is None:
            lines[port_end:port_end] = [f"      LAYER {args.layer} ;\n", *rects]
        else:
            lines[layer + 1:layer + 1] = rects

    pathlib.Path(args.out).write_text("".join(lines))
    counts = ", ".join(f"{len(straps[net])} of {net}" for net in NETS)
    print(f"supply pins: {args.layer} straps written as pins ({counts}), "
          f"{removed} of {kept + removed} {args.layer} obstructions cut back from them")


if __name__ == "__main__":
    main()
