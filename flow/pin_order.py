"""Write the antenna pin order of the eight slices and the top from their final layouts."""
import argparse
import re
import sys
from pathlib import Path

SLICES = 8
BUS_WIDTH = 64
SLICE_MASTER = "prc_slice"
SINGLE_PINS = ("valid", "first")

# DEF orientation of a pin: how a shape given around the pin's point is turned
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def fail(text):
    sys.exit(f"pin order: {text}")


def read_def(path, pin_pattern):
    """Units, die box, instances of the slice and the matching pins of a DEF, up to its pin section's end."""
    units = None
    die = None
    instances = {}
    pins = {}
    name = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(word) for word in words if re.fullmatch(r"-?\d+", word))
            elif not in_pins and words[:1] == ["-"] and len(words) > 2 and words[2] == SLICE_MASTER:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    fail(f"{path}: instance {words[1]} is not placed")
                instances[words[1]] = (int(match[1]), int(match[2]), match[3])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                name = words[1] if pin_pattern.fullmatch(words[1]) else None
                if name:
                    pins[name] = {}
            elif in_pins and name and words[:2] == ["+", "LAYER"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                pins[name]["layer"] = words[2]
                pins[name]["box"] = numbers[:4]
            elif in_pins and name and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                pins[name]["point"] = (int(words[3]), int(words[4]))
                pins[name]["orient"] = words[6]
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not in_pins:
        fail(f"{path}: no PINS section")
    placed = {}
    for pin, shape in pins.items():
        if not {"layer", "box", "point", "orient"} <= shape.keys():
            fail(f"{path}: pin {pin} has no placed shape")
        turn = ORIENT[shape["orient"]]
        x1, y1 = turn(shape["box"][0], shape["box"][1])
        x2, y2 = turn(shape["box"][2], shape["box"][3])
        px, py = shape["point"]
        placed[pin] = (shape["layer"], px + min(x1, x2), py + min(y1, y2), px + max(x1, x2), py + max(y1, y2))
    return units, die, instances, placed


def read_lef_pins(path, macro, pin_pattern):
    """Layer and box in microns of each matching pin of one macro, with the macro's size."""
    pins = {}
    size = None
    in_macro = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                in_macro = True
            elif in_macro and words[:2] == ["END", macro]:
                break
            elif in_macro and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif in_macro and words[0] == "PIN":
                pin = words[1] if pin_pattern.fullmatch(words[1]) else None
            elif in_macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif in_macro and pin and words[0] == "RECT" and pin not in pins:
                pins[pin] = (layer, *(float(word) for word in words[1:5]))
    if size is None:
        fail(f"{path}: no macro {macro}")
    return size, pins


def bus_names(prefix):
    names = [f"{prefix}_{single}" for single in SINGLE_PINS]
    return names + [f"{prefix}_data[{bit}]" for bit in range(BUS_WIDTH)]


def split_name(name):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
    return match[1], match[2] or ""


def microns(value, units):
    return f"{value / units:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--slice-lef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    for path in (args.top_def, args.slice_def, args.slice_lef):
        if not path.is_file():
            fail(f"missing {path}")

    top_units, top_die, instances, top_pins = read_def(args.top_def, re.compile(r"ant\d+_\w+(\[\d+\])?"))
    slice_units, slice_die, _, slice_pins = read_def(args.slice_def, re.compile(r"ant_\w+(\[\d+\])?"))
    lef_size, lef_pins = read_lef_pins(args.slice_lef, SLICE_MASTER, re.compile(r"ant_\w+(\[\d+\])?"))
    if top_units != slice_units:
        fail(f"DEF units differ: top {top_units}, slice {slice_units}")
    units = top_units

    # SLICE PINS
    # Every antenna pin of the slice's DEF must touch its north edge and stand
    # where the abstract that the top was built on has it.
    slice_names = bus_names("ant")
    slice_north = slice_die[3]
    if sorted(slice_pins) != sorted(slice_names):
        fail(f"{args.slice_def}: antenna pins {len(slice_pins)}, expected {len(slice_names)}")
    if (round(lef_size[0] * units), round(lef_size[1] * units)) != (slice_die[2] - slice_die[0], slice_north - slice_die[1]):
        fail(f"{args.slice_lef}: size {lef_size} differs from the slice DEF's die")
    for name in slice_names:
        layer, x1, _, x2, y2 = slice_pins[name]
        if y2 != slice_north:
            fail(f"{args.slice_def}: {name} does not reach the north edge")
        if name not in lef_pins:
            fail(f"{args.slice_lef}: no pin {name}")
        lef_layer, *box = lef_pins[name]
        if lef_layer != layer or [round(value * units) for value in box[::2]] != [x1, x2]:
            fail(f"{args.slice_lef}: {name} is not where the slice DEF has it")

    # TOP PINS
    top_north = top_die[3]
    lines = [
        ".. Generated by flow/pin_order.py from the final layouts of prc_top and prc_slice.",
        ".. Do not edit. make pin-order writes it again, and make pin-order-check compares.",
        "",
        "Antenna pin order",
        "=================",
        "",
        "Slice N drives its antenna bus from pins on its north edge, and the top",
        "continues each of them north to its own pin ``antN_*`` on the die's north",
        f"edge (y = {microns(top_north, units)} um). Coordinates are pin centres in um from the die's",
        "south-west corner. In the slice's own coordinates, subtract the slice's origin",
        "from the first x. Rows run from west to east.",
        "",
    ]
    for index in range(SLICES):
        instance = f"u_slice{index}"
        if instance not in instances:
            fail(f"{args.top_def}: no instance {instance} of {SLICE_MASTER}")
        origin_x, origin_y, orient = instances[instance]
        if orient != "N":
            fail(f"{args.top_def}: {instance} is placed {orient}, and only N is handled")
        edge = origin_y + slice_north - slice_die[1]
        title = f"ant{index}"
        lines += [
            title,
            "-" * len(title),
            "",
            f"``{instance}`` has its origin at x = {microns(origin_x, units)} um and its north edge at",
            f"y = {microns(edge, units)} um.",
            "",
        ]
        rows = []
        for slice_name, top_name in zip(slice_names, bus_names(f"ant{index}")):
            if top_name not in top_pins:
                fail(f"{args.top_def}: no pin {top_name}")
            top_layer, tx1, _, tx2, ty2 = top_pins[top_name]
            if ty2 != top_north:
                fail(f"{args.top_def}: {top_name} does not reach the north edge")
            slice_layer, sx1, _, sx2, _ = slice_pins[slice_name]
            layer = slice_layer if slice_layer == top_layer else f"{slice_layer}/{top_layer}"
            base, bit = split_name(top_name)
            slice_x = origin_x + (sx1 + sx2) / 2 - slice_die[0]
            top_x = (tx1 + tx2) / 2
            rows.append((top_x, base, bit, layer, microns(slice_x, units), microns(top_x, units)))
        rows.sort()
        header = ("pin", "bit", "layer", "x at slice (um)", "x at top (um)")
        widths = [max(len(header[column]), *(len(row[column + 1]) for row in rows)) for column in range(5)]
        rule = "  ".join("=" * width for width in widths)
        lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        for row in rows:
            lines.append("  ".join(text.ljust(width) for text, width in zip(row[1:], widths)).rstrip())
        lines += [rule, ""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"pin order: {SLICES} buses of {len(slice_names)} pins in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
