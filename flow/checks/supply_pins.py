#!/usr/bin/env python3
"""Hold every power source of the sign-off configurations to a pin shape of its own net in the hand-off abstracts."""

import argparse
import pathlib
import sys
import tomllib
from decimal import Decimal, InvalidOperation

NETS = ("VDD", "VSS")
SHOWN = 3


class LefError(Exception):
    pass


# ABSTRACT
class Words:
    def __init__(self, text):
        self.words = []
        for line in text.splitlines():
            self.words += line.split("#", 1)[0].replace(";", " ; ").split()
        self.at = 0

    def take(self):
        if self.at >= len(self.words):
            raise LefError("the file ends inside a MACRO")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{word!r} is not a number") from None


def read_geometry(words, shapes):
    """LAYER and RECT statements up to END, by layer. Vias and polygons are passed over."""
    layer = None
    while (head := words.take()) != "END":
        rest = words.statement()
        if head == "LAYER":
            layer = rest[0] if rest else None
        elif head == "RECT":
            if rest[:1] == ["MASK"]:
                rest = rest[2:]
            if len(rest) != 4 or layer is None:
                raise LefError(f"RECT {' '.join(rest)} is not four numbers on a layer")
            x0, y0, x1, y1 = map(number, rest)
            shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def read_macro(path, macro):
    """Pin rectangles by pin and layer, and obstruction rectangles by layer, of one macro."""
    words = Words(pathlib.Path(path).read_text())
    while words.at < len(words.words) - 1 and words.words[words.at:words.at + 2] != ["MACRO", macro]:
        words.at += 1
    if words.at >= len(words.words) - 1:
        raise LefError(f"no MACRO {macro}")
    words.at += 2

    pins, obstructions = {}, {}
    while (head := words.take()) != "END":
        if head == "PIN":
            name = words.take()
            shapes = pins.setdefault(name, {})
            while (word := words.take()) != "END":
                if word == "PORT":
                    read_geometry(words, shapes)
                else:
                    words.statement()
            if words.take() != name:
                raise LefError(f"PIN {name} is not closed by END {name}")
        elif head == "OBS":
            read_geometry(words, obstructions)
        elif head == "DENSITY":
            while words.take() != "END":
                pass
        else:
            words.statement()
    if words.take() != macro:
        raise LefError(f"MACRO {macro} is not closed by END {macro}")
    return pins, obstructions


def covers(rects, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


# ONE LEVEL
def check_level(config_path, lef_path, kind, rule):
    for path in (config_path, lef_path):
        if not pathlib.Path(path).is_file():
            rule(False, f"supply pins: no {path} yet")
            return 0
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
        macro = pathlib.Path(config["design"]).stem
        sources = config["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        rule(False, f"supply pins: no design or power sources in {config_path} ({error})")
        return 0
    try:
        pins, obstructions = read_macro(lef_path, macro)
    except (LefError, OSError, UnicodeDecodeError, IndexError) as error:
        rule(False, f"supply pins: cannot read {lef_path}: {error}")
        return 0

    matched = 0
    for net in NETS:
        other = NETS[1 - NETS.index(net)]
        points = sources.get(net) if isinstance(sources, dict) else None
        if not points:
            rule(False, f"{macro} {net}: no {kind} in {config_path}")
            continue
        shapes = pins.get(net)
        if not shapes:
            rule(False, f"{macro} {net}: no PIN {net} with RECT shapes in {lef_path}")
            continue

        misses = []
        for point in points:
            try:
                layer, x, y = point[0], Decimal(str(point[1])), Decimal(str(point[2]))
            except (IndexError, TypeError, InvalidOperation):
                misses.append(f"{point!r} is not [layer, x, y]")
                continue
            if covers(shapes.get(layer, []), x, y):
                continue
            if covers(pins.get(other, {}).get(layer, []), x, y):
                where = f"on PIN {other}"
            elif covers(obstructions.get(layer, []), x, y):
                where = "on an obstruction only"
            else:
                where = "on no shape"
            misses.append(f"{layer} ({x:.3f}, {y:.3f}) {where}")
        matched += len(points) - len(misses)
        layers = sorted({str(point[0]) for point in points if isinstance(point, list) and point})
        text = f"{macro} {net}: {len(points) - len(misses)} of {len(points)} {kind} on {'/'.join(layers)} " \
               f"shapes of PIN {net} in {lef_path}"
        if misses:
            text += f", {len(misses)} not: " + ", ".join(misses[:SHOWN]) + (", ..." if len(misses) > SHOWN else "")
        rule(not misses, text)
    return matched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs=2, metavar=("CONFIG", "LEF"), help="the top's configuration and abstract")
    parser.add_argument("--slice", nargs=2, metavar=("CONFIG", "LEF"), help="the slice's configuration and abstract")
    args = parser.parse_args()
    if not args.top and not args.slice:
        sys.exit("FAIL  supply pins: no level to check")

    faults = 0

    def rule(ok, text):
        nonlocal faults
        print(("PASS  " if ok else "FAIL  ") + text)
        faults += not ok

    counts = []
    for level, kind in ((args.top, "feed points"), (args.slice, "landing points")):
        if level:
            counts.append(f"{check_level(*level, kind, rule)} {kind}")

    if faults:
        sys.exit(f"{faults} supply pin rules broken")
    print(f"PASS  supply pins: {' and '.join(counts)} on pins of their own nets")


if __name__ == "__main__":
    main()
