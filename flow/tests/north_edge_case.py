#!/usr/bin/env python3
"""Write a small input set for the north edge drop check (one slice on a 120 um die), or a feed set without one row."""

import argparse
import json
import os
import re
import sys

UNITS = 1000
SLICE = (2.976, 31.86, 114.0, 97.74)
DIE = (120.0, 131.76)
STRAP_PITCH = 12.0
STRAP_FIRST = {"VDD": 5.704, "VSS": 11.704}
FEED_FIRST = {"VDD": 6.0, "VSS": 18.0}
FEED_PITCH = 24.0
LANDING = {"VDD": (2.728, 5.04, 10), "VSS": (8.728, 2.04, 9)}  # first x, first y, columns
LANDING_ROWS = 16
BLOCK = ("u_bank0", "ram_block", 0.54, 55.2, 8.36, 42.0)
TOP_CELLS = [("north_buffer", 61.0, 130.41, 2e-5), ("spine_register", 40.0, 29.7, 5e-5)]
LANDING_VIA = "via6_7_544_576_7_7_78_78"
SOURCE_HALF = 0.288


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def dbu(value):
    return round(value * UNITS)


def landings(net):
    x0, y0, columns = LANDING[net]
    return [(x0 + STRAP_PITCH * i, y0 + 6.0 * j) for j in range(LANDING_ROWS) for i in range(columns)]


def tcl_list(words):
    return "[list " + " ".join(words) + "]"


def case(out, strap_width, slice_volts, power_scale):
    supply, power_mw, slice_drop = 0.63, 40.0, 0.003
    total = power_mw / 1000 / supply

    # SLICE RUN
    run = os.path.join(out, "slice_run")
    write(os.path.join(run, "report.json"), json.dumps({"top": "prc_slice",
                                                        "figures": {"power_mw": power_mw * power_scale}}))
    name, master, bx, by, width, height = BLOCK
    write(os.path.join(out, "ram_block.lef"),
          f"MACRO {master}\n  CLASS BLOCK ;\n  SIZE {width} BY {height} ;\nEND {master}\n")
    write(os.path.join(run, "layout", "export.tcl"), f'set ::so::lefs [list "{os.path.join(out, "ram_block.lef")}"]\n')
    write(os.path.join(run, "layout", "final.def"),
          f"UNITS DISTANCE MICRONS {UNITS} ;\nCOMPONENTS 1 ;\n"
          f"    - {name} {master} + FIXED ( {dbu(bx)} {dbu(by)} ) N ;\nEND COMPONENTS\n")
    for net in ("VDD", "VSS"):
        points = landings(net)
        boxes = [f'[list "M6" [list "{dbu(x - SOURCE_HALF)}" "{dbu(y - SOURCE_HALF)}" "{dbu(x + SOURCE_HALF)}" '
                 f'"{dbu(y + SOURCE_HALF)}"]]' for x, y in points]
        write(os.path.join(run, "ir", f"{net}.tcl"),
              f'set ::so::volts "{slice_volts}"\nset ::so::sources {tcl_list(boxes)}\n')
        each = total / len(points)
        segments = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"]
        for x, y in points:
            segments.append(f"M6,{x - 0.64:.4f},{y:.4f},M6,{x:.4f},{y:.4f},{each * 0.4:.4e}")
            segments.append(f"M6,{x:.4f},{y:.4f},M6,{x + 0.64:.4f},{y:.4f},{each * 0.6:.4e}")
            segments.append(f"M1,{x:.4f},{y + 1.0:.4f},M1,{x + 0.5:.4f},{y + 1.0:.4f},{each * 0.01:.4e}")
        write(os.path.join(run, "ir", f"{net}.current.csv"), "\n".join(segments) + "\n")
        nodes = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        for index, (x, y) in enumerate(points):
            drop = slice_drop * (0.5 + 0.5 * index / len(points))
            nodes.append(f"cell_{index},{net},M1,{x + 1.0:.4f},{y + 1.5:.4f},"
                         f"{slice_volts - drop if net == 'VDD' else drop:.6f}")
        drop = slice_drop * 1.2
        nodes.append(f"{name},{net},M1,{bx + width / 2:.4f},{by + height / 2:.4f},"
                     f"{slice_volts - drop if net == 'VDD' else drop:.6f}")
        write(os.path.join(run, "ir", f"{net}.voltage.csv"), "\n".join(nodes) + "\n")

    # TOP LAYOUT
    sx, sy = SLICE[0], SLICE[1]
    components = [f"    - u_slice0 prc_slice + FIXED ( {dbu(sx)} {dbu(sy)} ) N ;"]
    components += [f"    - {cell} BUFx2_ASAP7_75t_R + PLACED ( {dbu(x)} {dbu(y)} ) N ;" for cell, x, y, _ in TOP_CELLS]
    nets = []
    for net in ("VDD", "VSS"):
        shapes = []
        x = STRAP_FIRST[net]
        while x < DIE[0]:
            shapes.append(f"M7 {dbu(strap_width)} + SHAPE STRIPE ( {dbu(x)} 0 ) ( {dbu(x)} {dbu(DIE[1])} )")
            x += STRAP_PITCH
        shapes += [f"M6 0 + SHAPE STRIPE ( {dbu(sx + x)} {dbu(sy + y)} ) {LANDING_VIA}" for x, y in landings(net)]
        wiring = "\n".join(("      + ROUTED " if i == 0 else "      NEW ") + shape for i, shape in enumerate(shapes))
        nets.append(f"    - {net} ( PIN {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n{wiring} ;")
    top_def = "\n".join([
        "VERSION 5.8 ;", "DESIGN prc_top ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;",
        "VIAS 1 ;",
        f"    - {LANDING_VIA} + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  "
        "+ ENCLOSURE 22 38 22 11  + ROWCOL 7 7  ;",
        "END VIAS",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "SPECIALNETS 2 ;", *nets, "END SPECIALNETS", "END DESIGN", ""])
    write(os.path.join(out, "top.def"), top_def)

    # TOP RUN
    top = os.path.join(out, "top_run")
    write(os.path.join(top, "layout", "final.def"), top_def)
    ohms = tcl_list(f'"{layer}" "{value}"' for layer, value in (("M6", 0.38), ("V6", 8.2), ("M7", 0.401)))
    watts = tcl_list(f'"{cell}" "{power}"' for cell, _, _, power in TOP_CELLS)
    for net in ("VDD", "VSS"):
        write(os.path.join(top, "ir", f"{net}.tcl"),
              f'set ::so::volts "{supply}"\nset ::so::ohms {ohms}\nset ::so::watts {watts}\n')

    # FEEDS
    lines = []
    for net in ("VDD", "VSS"):
        rows = [FEED_FIRST[net] + FEED_PITCH * k for k in range(10) if FEED_FIRST[net] + FEED_PITCH * k <= DIE[1]]
        xs = []
        x = STRAP_FIRST[net]
        while x < DIE[0]:
            xs.append(x)
            x += STRAP_PITCH
        points = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for y in rows for x in xs)
        lines.append(f"sources.{net} = [{points}]")
    write(os.path.join(out, "power_sources.toml"), "\n".join(lines) + "\n")


def drop_feed_row(source, target, row):
    """Copy a feed set without the points at y = row."""
    with open(source) as handle:
        text = handle.read()
    point = re.compile(r'\[\s*"M7"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]')
    kept, removed = [], 0
    for line in text.splitlines():
        if "=" not in line:
            kept.append(line)
            continue
        key = line.split("=", 1)[0].strip()
        points = point.findall(line)
        left = [(x, y) for x, y in points if abs(float(y) - row) > 1e-6]
        removed += len(points) - len(left)
        kept.append(f"{key} = [" + ", ".join(f'["M7", {x}, {y}]' for x, y in left) + "]")
    if not removed:
        sys.exit(f"{source}: no feed point at y = {row:g}")
    write(target, "\n".join(kept) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("case")
    make.add_argument("out")
    make.add_argument("--strap-width", type=float, default=0.544, help="um")
    make.add_argument("--slice-volts", type=float, default=0.63)
    make.add_argument("--power-scale", type=float, default=1.0, help="on the slice's reported power")
    drop = commands.add_parser("drop-feed-row")
    drop.add_argument("source")
    drop.add_argument("target")
    drop.add_argument("--y", type=float, required=True)
    args = parser.parse_args()
    if args.command == "case":
        case(args.out, args.strap_width, args.slice_volts, args.power_scale)
    else:
        drop_feed_row(args.source, args.target, args.y)


if __name__ == "__main__":
    main()
