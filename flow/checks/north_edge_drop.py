#!/usr/bin/env python3
"""Static drop at the slices' landing points: the top's M7 straps over each slice, the V6 arrays and the slice's own grid."""

import argparse
import bisect
import csv
import json
import math
import os
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
NEAR = 0.005  # um, for matching points of two files

TCL_SET = re.compile(r"^set ::so::(\w+) (.*)$")
TCL_WORD = re.compile(r'"((?:[^"\\]|\\.)*)"')
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                    r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
VIA_AT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+\s+(?:\+\s+SHAPE\s+\w+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z_][\w.]*)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"no {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: cannot read '{text}'")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a number")
    return value


# SIGN-OFF SCRIPTS
def read_tcl(path, names):
    """The words of the solver script's ::so:: variables, backslashes removed."""
    found = {}
    with open(need(path)) as handle:
        for line in handle:
            match = TCL_SET.match(line)
            if match and match.group(1) in names:
                found[match.group(1)] = [word.replace("\\", "") for word in TCL_WORD.findall(match.group(2))]
    missing = [name for name in names if name not in found]
    if missing:
        raise InputError(f"{path} sets no ::so::{', ::so::'.join(missing)}")
    return found


def read_ohms(path):
    words = read_tcl(path, ["ohms"])["ohms"]
    ohms = {words[i]: number(words[i + 1], f"{path} ::so::ohms") for i in range(0, len(words) - 1, 2)}
    for layer in ("M7", "V6"):
        if ohms.get(layer, 0) <= 0:
            raise InputError(f"{path}: ::so::ohms has no {layer}")
    return ohms


def read_units(path):
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
                break
    raise InputError(f"{path} has no UNITS line")


# SLICE RUN
def slice_sources(path, units):
    """Source boxes of the slice's run (layer, x0, y0, x1, y1 in um) and the supply."""
    values = read_tcl(path, ["volts", "sources"])
    volts = number(values["volts"][0], f"{path} ::so::volts")
    words = values["sources"]
    if not words or len(words) % 5:
        raise InputError(f"{path}: cannot read ::so::sources")
    boxes = []
    for i in range(0, len(words), 5):
        corners = [number(word, f"{path} ::so::sources") / units for word in words[i + 1:i + 5]]
        boxes.append((words[i], *corners))
    return volts, boxes


def source_currents(path, boxes):
    """Current through each source: the sum over the segments that meet a node inside its box."""
    buckets = {}
    for index, (_, x0, y0, x1, y1) in enumerate(boxes):
        for bx in range(math.floor(x0), math.floor(x1) + 1):
            for by in range(math.floor(y0), math.floor(y1) + 1):
                buckets.setdefault((bx, by), []).append(index)

    def box_of(layer, x, y):
        for index in buckets.get((math.floor(x), math.floor(y)), ()):
            box_layer, x0, y0, x1, y1 = boxes[index]
            if layer == box_layer and x0 - NEAR <= x <= x1 + NEAR and y0 - NEAR <= y <= y1 + NEAR:
                return index
        return None

    currents = [0.0] * len(boxes)
    nodes = [0] * len(boxes)
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) is None:
            raise InputError(f"{path} is empty")
        for line, row in enumerate(rows, 2):
            if len(row) != 7:
                raise InputError(f"{path} line {line}: cannot read {','.join(row)}")
            where = f"{path} line {line}"
            ends = [box_of(row[0], number(row[1], where), number(row[2], where)),
                    box_of(row[3], number(row[4], where), number(row[5], where))]
            current = abs(number(row[6], where))
            if ends[0] is not None and ends[0] == ends[1]:
                continue
            for index in ends:
                if index is not None:
                    currents[index] += current
                    nodes[index] += 1
    empty = [i for i, count in enumerate(nodes) if count == 0]
    if empty:
        _, x0, y0, x1, y1 = boxes[empty[0]]
        raise InputError(f"{path}: {len(empty)} sources meet no segment, the first at "
                         f"({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f})")
    return currents


def read_blocks(run):
    """Outlines (x0, y0, x1, y1 in um) of the slice's block instances, from its exported DEF and LEFs."""
    lefs = read_tcl(os.path.join(run, "layout", "export.tcl"), ["lefs"])["lefs"]
    sizes, classes = {}, {}
    for path in lefs:
        macro = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["CLASS"] and macro:
                    classes[macro] = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (number(words[1], path), number(words[3], path))
    sizes = {macro: size for macro, size in sizes.items() if classes.get(macro) == "BLOCK"}
    path = os.path.join(run, "layout", "final.def")
    units = read_units(path)
    blocks = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    blocks[match.group(1).replace("\\", "")] = (x, y, x + width, y + height)
    return blocks


def worst_near_sources(path, net, volts, centres, blocks):
    """Worst drop among the slice's nodes that each source feeds, and over all nodes.

    A node goes with its nearest source. The solver gives a block one node, so
    its drop goes with every source nearest to some part of its outline."""
    cell = 12.0
    grid = {}
    for index, (x, y) in enumerate(centres):
        grid.setdefault((math.floor(x / cell), math.floor(y / cell)), []).append(index)

    def nearest(x, y):
        cx, cy = math.floor(x / cell), math.floor(y / cell)
        near = [i for dx in (-1, 0, 1) for dy in (-1, 0, 1) for i in grid.get((cx + dx, cy + dy), ())]
        best = min(near, key=lambda i: math.dist((x, y), centres[i]), default=None)
        if best is None or math.dist((x, y), centres[best]) > cell:
            best = min(range(len(centres)), key=lambda i: math.dist((x, y), centres[i]))
        return best

    worst = [0.0] * len(centres)
    overall = (0.0, None)
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) is None:
            raise InputError(f"{path} is empty")
        for line, row in enumerate(rows, 2):
            if len(row) != 6:
                raise InputError(f"{path} line {line}: cannot read {','.join(row)}")
            where = f"{path} line {line}"
            x, y, voltage = (number(text, where) for text in row[3:6])
            drop = volts - voltage if net == "VDD" else voltage
            fed = {nearest(x, y)}
            outline = blocks.get(row[0].replace("\\", ""))
            if outline:
                x0, y0, x1, y1 = outline
                steps_x, steps_y = math.ceil(x1 - x0) + 1, math.ceil(y1 - y0) + 1
                fed |= {nearest(x0 + (x1 - x0) * i / (steps_x - 1), y0 + (y1 - y0) * j / (steps_y - 1))
                        for i in range(steps_x) for j in range(steps_y)}
            for index in fed:
                worst[index] = max(worst[index], drop)
            if drop > overall[0]:
                overall = (drop, (row[0], x, y))
    return worst, overall


# TOP LAYOUT
def read_top_def(path, slice_master):
    """Slice origins, M7 straps of each net, and the landing vias with their V6 cut counts."""
    units = None
    slices = {}
    straps = {net: [] for net in NETS}
    vias = {net: {} for net in NETS}
    cuts = {}
    section, net, via = None, None, None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                    cuts[via] = {"rule": 0, "rects": 0}
                text = " ".join(words)
                layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", text)
                if layers and layers.group(1) == "V6":
                    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                    cuts[via]["rule"] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                cuts[via]["rects"] += len(re.findall(r"RECT V6 ", text))
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(2) == slice_master:
                    if match.group(5) != "N":
                        raise InputError(f"{path}: {match.group(1)} stands in {match.group(5)}, not N")
                    slices[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in NETS else None
                if net is None:
                    continue
                for found in STRIPE.finditer(line):
                    width, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 == x1:
                        straps[net].append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1)), int(width)))
                for found in VIA_AT.finditer(line):
                    layer, x, y, name = found.groups()
                    if layer == "M6":
                        vias[net][(int(x), int(y))] = name
    if units is None:
        raise InputError(f"{path} has no UNITS line")
    if not slices:
        raise InputError(f"{path} places no {slice_master}")
    counts = {name: found["rule"] or found["rects"] for name, found in cuts.items()}
    landing = {net: {point: counts.get(name, 0) for point, name in vias[net].items()} for net in NETS}
    for net in NETS:
        if not straps[net]:
            raise InputError(f"{path}: no M7 straps on {net}")
    slices = {name: (x / units, y / units) for name, (x, y) in slices.items()}
    straps = {net: sorted((x / units, y0 / units, y1 / units, width / units) for x, y0, y1, width in straps[net])
              for net in NETS}
    landing = {net: {(round(x / units, 3), round(y / units, 3)): count for (x, y), count in landing[net].items()}
               for net in NETS}
    return slices, straps, landing


def read_cells(path, skip_master):
    """Lower left corner of every placed instance but the slices, and the slices' names."""
    cells = {}
    skipped = set()
    units = None
    inside = False
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2) == skip_master:
                    skipped.add(match.group(1))
                elif match:
                    cells[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if units is None or not inside:
        raise InputError(f"{path} has no UNITS or COMPONENTS")
    return {name: (x / units, y / units) for name, (x, y) in cells.items()}, skipped


def read_feeds(path):
    try:
        with open(need(path), "rb") as handle:
            table = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    feeds = {}
    for net in NETS:
        points = table.get("sources", {}).get(net)
        if not points:
            raise InputError(f"{path} has no sources.{net}")
        for point in points:
            if len(point) != 3 or point[0] != "M7":
                raise InputError(f"{path}: cannot read the {net} point {point}")
        feeds[net] = [(float(x), float(y)) for _, x, y in points]
    return feeds


# STRAP LADDER
def reach(feeds, load, probe):
    """Length (um) by which a unit load at y = load raises y = probe on a strap held at its feeds."""
    low, high = min(load, probe), max(load, probe)
    below = bisect.bisect_right(feeds, low) - 1
    above = bisect.bisect_left(feeds, high)
    if above - below > 1:
        return 0.0
    if below >= 0 and above < len(feeds):
        start, end = feeds[below], feeds[above]
        return (low - start) * (end - high) / (end - start) if end > start else 0.0
    if below >= 0:
        return low - feeds[below]
    return feeds[above] - high


def strap_of(xs, x, reach=NEAR):
    index = bisect.bisect_left(xs, x - reach)
    if index < len(xs) and abs(xs[index] - x) <= reach:
        return index
    return None


def share_cells(cells, watts, volts, straps):
    """Loads (y, A) on each strap from the top's own cells, split between the two nearest straps that reach the cell."""
    loads = [[] for _ in straps]
    for name, (x, y) in cells.items():
        current = watts.get(name, 0.0) / volts
        if current <= 0:
            continue
        reach = [index for index, (_, y0, y1, _) in enumerate(straps) if y0 - NEAR <= y <= y1 + NEAR]
        if not reach:
            raise InputError(f"{name} at ({x:.3f}, {y:.3f}) lies beside no M7 strap")
        xs = [straps[index][0] for index in reach]
        right = bisect.bisect_left(xs, x)
        if right == 0 or right == len(xs):
            loads[reach[min(right, len(xs) - 1)]].append((y, current))
            continue
        left = right - 1
        part = (x - xs[left]) / (xs[right] - xs[left])
        loads[reach[left]].append((y, current * (1 - part)))
        loads[reach[right]].append((y, current * part))
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-run", required=True, help="the slice's sign-off folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off folder (resistances, the top's cells)")
    parser.add_argument("--top-def", required=True, help="the top's DEF (slices, straps, landing vias)")
    parser.add_argument("--feeds", required=True, help="the top's feed points (power_sources.toml)")
    parser.add_argument("--out", required=True, help="folder for report.txt and report.json")
    parser.add_argument("--supply", type=float, default=0.63, help="V, that the slice's run must be at")
    parser.add_argument("--limit", type=float, default=2.5, help="percent of the supply, per rail")
    parser.add_argument("--current-tolerance", type=float, default=3.0, help="percent")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    def finish(result, code):
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "report.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(args.out, "report.json"), "w") as handle:
            json.dump(result, handle, indent=1)
        return code

    result = {"slice_run": args.slice_run, "top_run": args.top_run, "top_def": args.top_def, "feeds": args.feeds,
              "limit_pct": args.limit, "rails": {}}
    try:
        with open(need(os.path.join(args.slice_run, "report.json"))) as handle:
            report = json.load(handle)
        power_mw = report.get("figures", {}).get("power_mw")
        if not isinstance(power_mw, (int, float)) or power_mw <= 0:
            raise InputError(f"{args.slice_run}/report.json has no figure power_mw")
        slice_master = report.get("top") or "prc_slice"
        slice_units = read_units(os.path.join(args.slice_run, "layout", "final.def"))
        blocks = read_blocks(args.slice_run)
        slices, straps, landing = read_top_def(args.top_def, slice_master)
        feeds = read_feeds(args.feeds)
        ohms = read_ohms(os.path.join(args.top_run, "ir", "VSS.tcl"))
        top_cells, top_slices = read_cells(os.path.join(args.top_run, "layout", "final.def"), slice_master)

        faults = 0
        rails = {}
        for net in NETS:
            volts, boxes = slice_sources(os.path.join(args.slice_run, "ir", f"{net}.tcl"), slice_units)
            if abs(volts - args.supply) > 1e-6:
                raise InputError(f"the slice's {net} run is at {volts:g} V, not {args.supply:g} V")
            currents = source_currents(os.path.join(args.slice_run, "ir", f"{net}.current.csv"), boxes)
            centres = [((x0 + x1) / 2, (y0 + y1) / 2) for _, x0, y0, x1, y1 in boxes]
            near, overall = worst_near_sources(os.path.join(args.slice_run, "ir", f"{net}.voltage.csv"), net, volts,
                                               centres, blocks)
            top_values = read_tcl(os.path.join(args.top_run, "ir", f"{net}.tcl"), ["volts", "watts"])
            words = top_values["watts"]
            watts = {words[i]: number(words[i + 1], f"{args.top_run} {net} ::so::watts")
                     for i in range(0, len(words) - 1, 2)}
            unplaced = [name for name in watts if name not in top_cells and name not in top_slices]
            if unplaced:
                raise InputError(f"{len(unplaced)} cells of the top's {net} run are not in its DEF, "
                                 f"the first {unplaced[0]}")
            rails[net] = {"volts": volts, "boxes": boxes, "currents": currents, "centres": centres, "near": near,
                          "overall": overall, "watts": watts, "top_volts": number(top_values["volts"][0], "::so::volts")}
    except (InputError, OSError, ValueError) as error:
        say(f"FAIL  north edge drop: {error}")
        return finish(result, 1)

    # CURRENTS
    total = power_mw / 1000 / args.supply
    result.update(supply_v=args.supply, slice_power_mw=power_mw, slice_current_ma=total * 1000)
    for net in NETS:
        drawn = sum(rails[net]["currents"])
        off = 100 * (drawn - total) / total
        ok = abs(off) <= args.current_tolerance
        faults += not ok
        result.setdefault("source_current_ma", {})[net] = drawn * 1000
        say(f"{'PASS' if ok else 'FAIL'}  {net} sources: {len(rails[net]['boxes'])} draw {drawn * 1000:.2f} mA, "
            f"{off:+.2f}% against the slice's {total * 1000:.2f} mA ({power_mw:.2f} mW at {args.supply:g} V)")

    # LADDERS
    sheet, via_cut = ohms["M7"], ohms["V6"]
    top_cells_w = 0.0
    for net in NETS:
        rail = rails[net]
        xs = [x for x, _, _, _ in straps[net]]
        ladder_feeds = {}
        for x, y in feeds[net]:
            index = strap_of(xs, x)
            if index is not None:
                ladder_feeds.setdefault(index, []).append(y)
        cell_loads = share_cells(top_cells, rail["watts"], args.supply, straps[net])
        cell_power = sum(rail["watts"].get(name, 0.0) for name in top_cells)
        top_cells_w = max(top_cells_w, cell_power)

        points = []
        slice_loads = {}
        try:
            for name, (sx, sy) in sorted(slices.items(), key=lambda item: item[1]):
                for index, (cx, cy) in enumerate(rail["centres"]):
                    x, y = round(sx + cx, 4), round(sy + cy, 4)
                    # A source box at the end of an M6 strap is clipped to it, so its centre can lie off the
                    # strap's centre line, but never beyond the strap.
                    strap = strap_of(xs, x, straps[net][0][3] / 2)
                    if strap is None:
                        raise InputError(f"{name}: the {net} landing at ({x:.3f}, {y:.3f}) lies under no M7 strap")
                    x = xs[strap]
                    _, y0, y1, _ = straps[net][strap]
                    if not y0 - NEAR <= y <= y1 + NEAR:
                        raise InputError(f"{name}: the {net} strap at x {x:.3f} ends short of y {y:.3f}")
                    count = landing[net].get((round(x, 3), round(y, 3)), 0)
                    if count == 0:
                        raise InputError(f"{name}: no V6 array at the {net} landing ({x:.3f}, {y:.3f})")
                    if strap not in ladder_feeds:
                        raise InputError(f"the {net} strap at x {x:.3f} has no feed point")
                    current = rail["currents"][index]
                    slice_loads.setdefault(strap, []).append((y, current))
                    points.append({"slice": name, "x": x, "y": y, "strap": strap, "cuts": count,
                                   "current_ma": current * 1000, "v6_mv": 1000 * current * via_cut / count,
                                   "slice_mv": 1000 * rail["near"][index]})
        except InputError as error:
            say(f"FAIL  north edge drop: {error}")
            return finish(result, 1)

        for point in points:
            strap = point["strap"]
            width = straps[net][strap][3]
            per_um = sheet / width
            fed = sorted(ladder_feeds[strap])
            point["m7_slice_mv"] = 1000 * per_um * sum(amps * reach(fed, y, point["y"])
                                                       for y, amps in slice_loads[strap])
            point["m7_cells_mv"] = 1000 * per_um * sum(amps * reach(fed, y, point["y"])
                                                       for y, amps in cell_loads[strap])
            point["m7_mv"] = point["m7_slice_mv"] + point["m7_cells_mv"]
            point["total_mv"] = point["m7_mv"] + point["v6_mv"] + point["slice_mv"]

        worst = max(points, key=lambda point: point["total_mv"])
        north = [point for point in points if point["y"] > max(ladder_feeds[point["strap"]])]
        edge = max(north, key=lambda point: point["total_mv"], default=None)
        grid = max(points, key=lambda point: point["m7_mv"] + point["v6_mv"])
        slice_worst, slice_where = rail["overall"]
        bound = grid["m7_mv"] + grid["v6_mv"] + 1000 * slice_worst
        percent = 100 * worst["total_mv"] / 1000 / args.supply
        ok = percent <= args.limit
        faults += not ok
        say(f"{'PASS' if ok else 'FAIL'}  {net}: {worst['total_mv']:.2f} mV, {percent:.2f}% of {args.supply:g} V "
            f"(at most {args.limit:g}%), at {worst['slice']} ({worst['x']:.3f}, {worst['y']:.3f}): "
            f"M7 {worst['m7_mv']:.2f} mV ({worst['m7_cells_mv']:.3f} of it from the top's cells), "
            f"V6 {worst['v6_mv']:.3f} mV ({worst['cuts']} cuts, {worst['current_ma']:.2f} mA), "
            f"slice {worst['slice_mv']:.2f} mV")
        say(f"      {net} with the slice's worst drop anywhere ({1000 * slice_worst:.2f} mV at {slice_where[0]}): "
            f"{bound:.2f} mV, {100 * bound / 1000 / args.supply:.2f}%, over the landing at {grid['slice']} "
            f"({grid['x']:.3f}, {grid['y']:.3f}) with M7 {grid['m7_mv']:.2f} mV and V6 {grid['v6_mv']:.3f} mV")
        if edge:
            say(f"      {net} north of the last feed row: {edge['total_mv']:.2f} mV, "
                f"{100 * edge['total_mv'] / 1000 / args.supply:.2f}%, at {edge['slice']} ({edge['x']:.3f}, "
                f"{edge['y']:.3f}): M7 {edge['m7_mv']:.2f} mV ({edge['m7_cells_mv']:.3f} from the top's cells), "
                f"V6 {edge['v6_mv']:.3f} mV, slice {edge['slice_mv']:.2f} mV")
        cells_most = max(points, key=lambda point: point["m7_cells_mv"])
        say(f"      {net} from the top's own cells alone: at most {cells_most['m7_cells_mv']:.3f} mV, at "
            f"{cells_most['slice']} ({cells_most['x']:.3f}, {cells_most['y']:.3f})")
        result["rails"][net] = {"worst": worst, "north_edge": edge, "cells_most": cells_most, "percent": percent, "pass": ok, "bound_mv": bound,
                                "bound_pct": 100 * bound / 1000 / args.supply, "bound_landing": grid,
                                "slice_worst_mv": 1000 * slice_worst, "landings": len(points),
                                "straps_loaded": len(slice_loads), "straps": len(xs)}

    volts_top = {rails[net]["top_volts"] for net in NETS}
    say(f"      the top's own cells take {1000 * top_cells_w:.2f} mW in {args.top_run} "
        f"(run at {', '.join(f'{v:g}' for v in sorted(volts_top))} V), drawn here at {args.supply:g} V, "
        f"with M7 at {sheet:g} ohm/sq and V6 at {via_cut:g} ohm a cut")
    result.update(top_cells_mw=1000 * top_cells_w, top_run_volts=sorted(volts_top), m7_ohm_sq=sheet,
                  v6_ohm_cut=via_cut)
    if faults:
        say(f"FAIL  north edge drop: {faults} of {len(NETS) * 2} rules failed")
        return finish(result, 1)
    say(f"PASS  north edge drop: both rails within {args.limit:g}% at every landing point")
    return finish(result, 0)


if __name__ == "__main__":
    sys.exit(main())
