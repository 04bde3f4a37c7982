#!/usr/bin/env python3
"""Write a stand-in LEF and Liberty view of the slice for the top's floorplan."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

SLICE_PORTS = [  # name, direction, width, edge
    ("ant_valid", "output", 1, "north"),
    ("ant_first", "output", 1, "north"),
    ("ant_data", "output", 64, "north"),
    ("scan_in", "input", 4, "south"),
    ("scan_en", "input", 1, "south"),
    ("gram_valid", "output", 1, "south"),
    ("gram_data", "output", 48, "south"),
    ("clk", "input", 1, "south"),
    ("rst_n", "input", 1, "south"),
    ("bc_valid", "input", 1, "south"),
    ("bc_kind", "input", 3, "south"),
    ("bc_group", "input", 5, "south"),
    ("bc_index", "input", 4, "south"),
    ("bc_keep", "input", 1, "south"),
    ("bc_data", "input", 64, "south"),
    ("inv_valid", "input", 1, "south"),
    ("inv_first", "input", 1, "south"),
    ("inv_data", "input", 48, "south"),
    ("scan_out", "output", 4, "south"),
]

PIN_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_DEPTH = 0.288
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6"]
STRAP_LAYER = "M6"
STRAP_WIDTH = 0.288
STRAP_PITCH = 10.8   # one VDD and one VSS strap in each pitch
PIN_CAP_FF = 0.6
CLOCK_CAP_FF = 2.0
OUTPUT_SLEW_PS = 20.0
LATE_DERATE = 1.05   # the top's constraints derate every cell delay late by 5%


class Pin:
    def __init__(self, name, direction, rect, layer=PIN_LAYER):
        self.name, self.direction, self.rect, self.layer = name, direction, rect, layer


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def on_track(x):
    return round(TRACK_OFFSET + TRACK_PITCH * round((x - TRACK_OFFSET) / TRACK_PITCH), 3)


def rectangle_view(width, height):
    """Pins spread along their edge in port order, antenna bus from the west."""
    pins = []
    # The clock pin stands in the middle of the south edge, as the slice's own
    # pin placement puts it, since the top's clock trunk is built under it.
    centre = on_track(width / 2)
    pins.append(Pin("clk", "input", (centre - PIN_WIDTH / 2, 0.0, centre + PIN_WIDTH / 2, PIN_DEPTH)))
    for edge in ("north", "south"):
        names = [(bit, d) for name, d, w, e in SLICE_PORTS if e == edge and name != "clk" for bit in bits(name, w)]
        step = (width - 2.0) / len(names)
        for k, (bit, direction) in enumerate(names):
            x = on_track(1.0 + step * (k + 0.5))
            if edge == "south" and abs(x - centre) < 2 * TRACK_PITCH:
                x = on_track(centre + (2 if x >= centre else -2) * TRACK_PITCH)
            y0 = height - PIN_DEPTH if edge == "north" else 0.0
            pins.append(Pin(bit, direction, (x - PIN_WIDTH / 2, y0, x + PIN_WIDTH / 2, y0 + PIN_DEPTH)))
    return pins, planned_straps(width, height)


def planned_straps(width, height):
    straps = {"VDD": [], "VSS": []}
    y = 2.0
    while y + STRAP_PITCH / 2 + STRAP_WIDTH < height:
        straps["VDD"].append((0.0, y, width, y + STRAP_WIDTH))
        straps["VSS"].append((0.0, y + STRAP_PITCH / 2, width, y + STRAP_PITCH / 2 + STRAP_WIDTH))
        y += STRAP_PITCH
    return straps


def read_def_view(path):
    """Outline, signal pins and M6 supply straps of a floorplan DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    if die[0] != 0 or die[1] != 0:
        raise SystemExit(f"{path}: the outline does not start at the origin")
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not (direction and layer and place):
            raise SystemExit(f"{path}: pin {name} has no direction, shape or place")
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}[orient]
        corners = [(px + turn[0] * x + turn[1] * y, py + turn[2] * x + turn[3] * y) for x, y in ((x0, y0), (x1, y1))]
        xs, ys = sorted(c[0] for c in corners), sorted(c[1] for c in corners)
        pins.append(Pin(name, direction.group(1).lower(), (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units),
                        layer=layer.group(1)))
    straps = {"VDD": [], "VSS": []}
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for entry in special.group(1).split(";\n"):
            head = entry.strip().split()
            if len(head) < 2 or head[1] not in straps:
                continue
            for match in re.finditer(rf"{STRAP_LAYER}\s+(\d+)\s+\+\s*SHAPE\s+STRIPE\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", entry):
                width = int(match.group(1)) / units
                x0, y0 = int(match.group(2)), int(match.group(3))
                x1 = x0 if match.group(4) == "*" else int(match.group(4))
                y1 = y0 if match.group(5) == "*" else int(match.group(5))
                if y0 != y1:
                    continue
                straps[head[1]].append((min(x0, x1) / units, y0 / units - width / 2, max(x0, x1) / units, y0 / units + width / 2))
    return die[2], die[3], pins, straps


def write_lef(path, width, height, pins, straps):
    out = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
           "MACRO prc_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
           "  SYMMETRY X Y ;"]
    for pin in pins:
        x0, y0, x1, y1 = pin.rect
        out += [f"  PIN {pin.name}", f"    DIRECTION {pin.direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                f"      LAYER {pin.layer} ;", f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;", "    END",
                f"  END {pin.name}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if not straps[net]:
            raise SystemExit(f"no {STRAP_LAYER} straps for {net}")
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {STRAP_LAYER} ;"]
        out += [f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in straps[net]]
        out += ["    END", f"  END {net}"]
    out += ["  OBS"]
    for layer in OBSTRUCTED:
        # Leave the pin layer's edge rows open, so that the top's wires reach the pins.
        inset = PIN_DEPTH if layer == PIN_LAYER else 0.0
        out += [f"    LAYER {layer} ;", f"      RECT 0.000 {inset:.3f} {width:.3f} {height - inset:.3f} ;"]
    out += ["  END", "END prc_slice", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(out))


def budgets(config, name):
    """First [[timing.port]] entry of the functional mode that names the port."""
    for entry in config.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "modes" in entry and "func" not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in names):
            if "input_ns" in entry or "output_ns" in entry:
                return entry
    raise SystemExit(f"no port budget names {name}")


def write_liberty(path, period_ps, ports, config, area):
    scalar = lambda value: f'(scalar) {{ values ("{value:.2f}"); }}'
    out = ["library (prc_slice_budget) {", '  delay_model : table_lookup;', '  time_unit : "1ps";',
           '  voltage_unit : "1V";', '  current_unit : "1mA";', '  capacitive_load_unit (1, ff);',
           '  pulling_resistance_unit : "1kohm";', '  leakage_power_unit : "1pW";', "  nom_process : 1;",
           "  nom_temperature : 100;", "  nom_voltage : 0.63;",
           "  operating_conditions (ss) { process : 1; temperature : 100; voltage : 0.63; }",
           "  default_operating_conditions : ss;",
           "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
           "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
           "  slew_lower_threshold_pct_rise : 10;", "  slew_lower_threshold_pct_fall : 10;",
           "  slew_upper_threshold_pct_rise : 90;", "  slew_upper_threshold_pct_fall : 90;",
           "  slew_derate_from_library : 1;"]
    out += [f"  type ({name}_bus) {{ base_type : array; data_type : bit; bit_width : {width}; bit_from : {width - 1};"
            f" bit_to : 0; downto : true; }}" for name, _, width in ports if width > 1]
    out += ["  cell (prc_slice) {", f"    area : {area:.2f};", "    dont_touch : true;", "    dont_use : true;",
           "    is_macro_cell : true;",
           "    pin (clk) { direction : input; clock : true;", f"      capacitance : {CLOCK_CAP_FF}; }}"]
    for name, direction, width in ports:
        if name == "clk":
            continue
        entry = budgets(config, name)
        early, late = (1000.0 * v for v in entry["input_ns" if direction == "input" else "output_ns"])
        body = [f"direction : {direction};"]
        if direction == "input":
            body += [f"capacitance : {PIN_CAP_FF};",
                     "timing () { related_pin : \"clk\"; timing_type : setup_rising;",
                     f"  rise_constraint {scalar(period_ps - late)}", f"  fall_constraint {scalar(period_ps - late)} }}",
                     "timing () { related_pin : \"clk\"; timing_type : hold_rising;",
                     f"  rise_constraint {scalar(early)}", f"  fall_constraint {scalar(early)} }}"]
        else:
            # The arc is written short by the derate, so that the derated delay lands on the
            # budget. It carries the late budget alone, so hold at the outputs is not modelled.
            delay = (period_ps - late) / LATE_DERATE
            body += ["timing () { related_pin : \"clk\"; timing_type : rising_edge;",
                     f"  cell_rise {scalar(delay)}", f"  cell_fall {scalar(delay)}",
                     f"  rise_transition {scalar(OUTPUT_SLEW_PS)}", f"  fall_transition {scalar(OUTPUT_SLEW_PS)} }}"]
        if width == 1:
            out += [f"    pin ({name}) {{"] + [f"      {line}" for line in body] + ["    }"]
        else:
            out += [f"    bus ({name}) {{", f"      bus_type : {name}_bus;"] + [f"      {line}" for line in body] + ["    }"]
    out += ["  }", "}", ""]
    Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="the slice's power grid or floorplan DEF, if there is one")
    parser.add_argument("--width", type=float, default=114.0)
    parser.add_argument("--height", type=float, default=100.0)
    parser.add_argument("--budgets", required=True, help="the slice's sign-off configuration with its port budgets")
    parser.add_argument("--design", required=True, help="the slice's design description (clock period)")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()

    if args.def_file:
        width, height, pins, straps = read_def_view(args.def_file)
        if not (straps["VDD"] and straps["VSS"]):
            print(f"{args.def_file} has no {STRAP_LAYER} straps yet, so planned ones stand in")
            straps = planned_straps(width, height)
    else:
        width, height = args.width, args.height
        pins, straps = rectangle_view(width, height)

    expected = {bit: d for name, d, w, _ in SLICE_PORTS for bit in bits(name, w)}
    found = {pin.name: pin.direction for pin in pins}
    if found != expected:
        missing, extra = sorted(expected.keys() - found.keys()), sorted(found.keys() - expected.keys())
        raise SystemExit(f"slice pins differ from the interface: missing {missing[:5]}, extra {extra[:5]}")

    with open(args.budgets, "rb") as handle:
        config = tomllib.load(handle)
    period_ps = 1000.0 * json.loads(Path(args.design).read_text())["clocks"][0]["period_ns"]

    Path(args.lef).parent.mkdir(parents=True, exist_ok=True)
    write_lef(args.lef, width, height, pins, straps)
    write_liberty(args.lib, period_ps, [(n, d, w) for n, d, w, _ in SLICE_PORTS], config, width * height)
    source = args.def_file or "a plain rectangle"
    print(f"slice stand-in {width:.3f} x {height:.3f} um from {source}, {len(pins)} pins, period {period_ps:.2f} ps")


if __name__ == "__main__":
    sys.exit(main())
