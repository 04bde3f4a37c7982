#!/usr/bin/env python3
"""Hold a placed slice and the flow settings to the floorplan and scan targets."""

import argparse
import collections
import json
import re
import sys

from cell_counts import kind_of
from settings import lef_sizes, read_settings

PIN_SIDE = {"N": "west", "FN": "east"}
PLAN_ORIENT = {"R0": "N", "MY": "FN"}
LAYER = re.compile(r"\bM(\d+)\b")


def tokens(path):
    """DEF statements, each a list of words up to its semicolon, by section."""
    sections = collections.defaultdict(list)
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                if section is None and word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = word
                    words = []
                    continue
                if section and word == "END" and not words:
                    section = "END"
                    continue
                if section == "END":
                    section = None
                    continue
                words.append(word)
                if word == ";":
                    if section:
                        sections[section].append(words)
                    else:
                        sections["HEADER"].append(words)
                    words = []
    return sections


def clean(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        sections = tokens(path)
        self.die = None
        self.rows = []
        for statement in sections["HEADER"]:
            if statement[0] == "DIEAREA":
                numbers = [int(w) for w in statement if w.lstrip("-").isdigit()]
                self.die = numbers[:4]
            elif statement[0] == "ROW":
                x, y = int(statement[3]), int(statement[4])
                count = int(statement[7])
                step = int(statement[11])
                self.rows.append((x, y, x + count * step))
        if self.die is None:
            sys.exit(f"{path}: no DIEAREA")

        self.cells = {}
        for statement in sections["COMPONENTS"][1:]:
            name, master = clean(statement[1]), statement[2]
            x = y = orient = None
            if "(" in statement:
                place = statement.index("(")
                x, y = int(statement[place + 1]), int(statement[place + 2])
                orient = statement[place + 4]
            halo = None
            if "HALO" in statement:
                at = statement.index("HALO")
                halo = [int(w) for w in statement[at + 1:at + 5]]
            self.cells[name] = {"master": master, "x": x, "y": y, "orient": orient, "halo": halo}

        self.pins = {}
        for statement in sections["PINS"][1:]:
            name = clean(statement[1])
            layers = [int(m) for m in LAYER.findall(" ".join(statement))]
            where = None
            for key in ("PLACED", "FIXED"):
                if key in statement:
                    at = statement.index(key)
                    where = (int(statement[at + 2]), int(statement[at + 3]))
            self.pins[name] = {"layers": layers, "at": where, "special": "SPECIAL" in statement}

        self.blockages = []
        for statement in sections["BLOCKAGES"][1:]:
            if statement[1] == "PLACEMENT" and "RECT" in statement:
                numbers = [int(w) for w in statement if w.lstrip("-").isdigit()]
                self.blockages.append(numbers[:4])

        self.special_layers = set()
        for statement in sections["SPECIALNETS"][1:]:
            self.special_layers.update(int(m) for m in LAYER.findall(" ".join(statement)))

        self.nets = {}
        for statement in sections["NETS"][1:]:
            name = clean(statement[1])
            pins = []
            at = 2
            while at < len(statement) and statement[at] == "(":
                pins.append((clean(statement[at + 1]), statement[at + 2]))
                at += 4
            self.nets[name] = pins
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net


class Check:
    def __init__(self):
        self.faults = 0

    def rule(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.faults += 1


def check_utilization(check, design, plan, sizes, settings):
    fp = settings["floorplan"]
    area = 0.0
    for cell in design.cells.values():
        width, height = sizes[cell["master"]]
        area += width * height
    x0, y0, x1, y1 = plan["core"]
    utilization = area / ((x1 - x0) * (y1 - y0))
    target = fp.getfloat("utilization")
    tolerance = fp.getfloat("utilization_tolerance")
    check.rule(abs(utilization - target) <= tolerance,
               f"utilization {100 * utilization:.1f}% of the core, target {100 * target:.0f}% +/- {100 * tolerance:.0f}")
    unplaced = [n for n, c in design.cells.items() if c["x"] is None]
    check.rule(not unplaced, f"every cell is placed ({len(unplaced)} are not)")
    die = [round(v * 1000) for v in plan["die"]]
    check.rule(design.die == die, f"die {design.die} is the planned {die}")


def check_macros(check, design, plan, settings):
    fp = settings["floorplan"]
    width, height = (round(v * 1000) for v in plan["macro_size"])
    core_top = round(plan["core"][3] * 1000)
    halo = round(fp.getfloat("macro_halo") * 1000)
    macros = sorted((c for c in design.cells.values() if c["master"] == fp["macro_master"] and c["x"] is not None),
                    key=lambda c: c["x"])
    check.rule(len(macros) == fp.getint("macro_count"), f"{len(macros)} macros, {fp['macro_count']} planned")

    flush = all(m["y"] + height == core_top for m in macros)
    check.rule(flush, "every macro is flush with the north edge of the core, in one row")
    planned = [PLAN_ORIENT[s["orient"]] for s in plan["macros"]]
    found = [m["orient"] for m in macros]
    check.rule(found == planned, f"macro orientation from the west {' '.join(found)}, planned {' '.join(planned)}")
    pairs = all(found[i] == "FN" and found[i + 1] == "N" for i in range(0, len(found) - 1, 2))
    check.rule(pairs, "macros are mirrored in pairs, pin edges facing")
    check.rule(all(m["halo"] and min(m["halo"]) >= halo for m in macros), f"every macro has a halo of {halo} nm or more")

    # A pin channel lies between two macros where either pin edge faces the gap.
    for west, east in zip(macros, macros[1:]):
        if PIN_SIDE.get(west["orient"]) != "east" and PIN_SIDE.get(east["orient"]) != "west":
            continue
        gap = (west["x"] + width, east["x"])
        covered = any(b[0] <= gap[0] and b[2] >= gap[1] and b[1] <= west["y"] and b[3] >= west["y"] + height
                      for b in design.blockages)
        check.rule(covered and 3000 <= gap[1] - gap[0] <= 5000,
                   f"pin channel {gap[0]}-{gap[1]} nm is about 4 um wide and blocked for placement")

    boxes = [(m["x"] - halo, m["y"] - halo, m["x"] + width + halo, m["y"] + height + halo) for m in macros]
    row_height = round(fp.getfloat("row_height") * 1000)
    inside = [r for r in design.rows for b in boxes
              if r[0] < b[2] and b[0] < r[2] and r[1] < b[3] and b[1] < r[1] + row_height]
    check.rule(not inside, f"no row under a macro or its halo ({len(inside)} found)")
    short = [r for r in design.rows if r[2] - r[0] < fp.getfloat("min_row_width") * 1000]
    check.rule(not short, f"no row piece under {fp['min_row_width']} um, which would get no tap ({len(short)} found)")


def check_pins(check, design, settings):
    die_x0, die_y0, die_x1, die_y1 = design.die
    signal = {n: p for n, p in design.pins.items() if not p["special"]}
    layer = int(settings["pins"]["layer"].lstrip("M"))
    bits = lambda n: int(re.search(r"\[(\d+)\]", n).group(1))
    antenna = ["ant_first", "ant_valid"] + sorted((n for n in signal if n.startswith("ant_data[")), key=bits)
    north = [n for n in antenna if n in signal and signal[n]["at"] and signal[n]["at"][1] >= die_y1 - 500]
    check.rule(len(north) == len(antenna) == 66, f"{len(north)} of the {len(antenna)} antenna bus pins are on the north edge")
    xs = [signal[n]["at"][0] for n in north]
    check.rule(xs == sorted(xs) and len(set(xs)) == len(xs), "the antenna bus runs in antenna order from the west")
    others = [n for n in signal if n not in antenna]
    south = [n for n in others if signal[n]["at"] and signal[n]["at"][1] <= die_y0 + 500]
    check.rule(len(south) == len(others), f"{len(south)} of the {len(others)} other pins are on the south edge")
    check.rule(all(p["layers"] == [layer] for p in signal.values()), f"every signal pin is on M{layer}")
    clk = signal.get("clk", {}).get("at")
    check.rule(clk is not None and abs(clk[0] - (die_x0 + die_x1) / 2) < 0.1 * (die_x1 - die_x0),
               "clk is near the middle of the south edge")


def check_layers(check, design, settings):
    placement = settings["placement"]
    low = int(placement["min_routing_layer"].lstrip("M"))
    high = int(placement["max_routing_layer"].lstrip("M"))
    check.rule(1 <= low and high <= 6, f"routing layers M{low} to M{high} lie within M1 to M6")
    pin_layers = {m for p in design.pins.values() for m in p["layers"]}
    used = design.special_layers | pin_layers
    check.rule(used and max(used) <= 6, f"supplies and pins use M{min(used)} to M{max(used)}")
    supply_pins = {m for p in design.pins.values() if p["special"] for m in p["layers"]}
    check.rule(supply_pins == {6}, "supply pins are on M6")


def check_scan(check, design, chains, settings):
    scan = settings["scan"]
    count = scan.getint("chains")
    flops = {n for n, c in design.cells.items() if kind_of(c["master"]) == "flop"}
    scan_flops = {n for n in flops if design.cells[n]["master"].startswith("SDF")}
    check.rule(flops == scan_flops, f"every flop is a scan flop ({len(flops) - len(scan_flops)} are not)")
    check.rule(len(chains) == count, f"{len(chains)} chains planned, {count} required")

    seen = set()
    lengths = []
    for index in range(count):
        net = design.net_of.get(("PIN", f"{scan['ports_in']}[{index}]"))
        end = ("PIN", f"{scan['ports_out']}[{index}]")
        length = 0
        while net is not None:
            reached = follow(design, net)
            if end in reached:
                break
            cells = [p[0] for p in reached if p[1] == "SI"]
            if len(cells) != 1 or cells[0] in seen:
                net = None
                break
            seen.add(cells[0])
            length += 1
            net = design.net_of.get((cells[0], "QN"))
        check.rule(net is not None, f"chain {index} runs from {scan['ports_in']}[{index}] to {end[1]} through {length} flops")
        lengths.append(length)
    check.rule(seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops are on a chain")
    check.rule(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {' '.join(map(str, lengths))} are balanced")


def follow(design, net):
    """Loads of a net, looking through buffers and inverters."""
    reached, todo, done = set(), [net], set()
    while todo:
        name = todo.pop()
        if name in done:
            continue
        done.add(name)
        for cell, pin in design.nets.get(name, []):
            if cell == "PIN":
                reached.add((cell, pin))
                continue
            master = design.cells[cell]["master"]
            if kind_of(master) in ("buffer", "inverter") and pin == "A":
                out = design.net_of.get((cell, "Y"))
                if out:
                    todo.append(out)
            else:
                reached.add((cell, pin))
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    design = Design(args.def_file)
    sizes = lef_sizes(args.lef)

    check = Check()
    check_utilization(check, design, plan, sizes, settings)
    check_macros(check, design, plan, settings)
    check_pins(check, design, settings)
    check_layers(check, design, settings)
    check_scan(check, design, chains, settings)
    if check.faults:
        sys.exit(f"{check.faults} floorplan rules broken in {args.def_file}")
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
