#!/usr/bin/env python3
"""Place the slice pins: the antenna bus on the north edge, all else on the south edge."""

import argparse
import json
import re
import sys

from settings import read_ports, read_settings

# M5 tracks, as the platform lays them out from the die origin
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
EDGE_MARGIN = 1.0
GROUP_GAP = 3

NORTH = [r"ant_first", r"ant_valid", r"ant_data\[\d+\]"]
SOUTH_WEST = [
    [r"bc_valid", r"bc_kind\[\d+\]", r"bc_group\[\d+\]", r"bc_index\[\d+\]", r"bc_keep", r"bc_data\[\d+\]"],
    [r"rst_n", r"scan_en", r"scan_in\[\d+\]"],
]
CENTRE = "clk"
SOUTH_EAST = [
    [r"scan_out\[\d+\]"],
    [r"inv_valid", r"inv_first", r"inv_data\[\d+\]"],
    [r"gram_valid", r"gram_data\[\d+\]"],
]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def pick(ports, patterns, taken):
    """Ports that match the patterns, in pattern order and then by bit."""
    group = []
    for pattern in patterns:
        found = [p for p in ports if re.fullmatch(pattern, p) and p not in taken]
        group += sorted(found, key=bit_index)
        taken.update(found)
    return group


def straps(settings, core_x0, core_x1):
    pdn = settings["pdn"]
    width = pdn.getfloat("m5_width")
    pitch = pdn.getfloat("m5_pitch")
    x = core_x0 + pdn.getfloat("m5_offset")
    starts = []
    while x < core_x1:
        starts += [x, x + pitch / 2]
        x += pitch
    return starts, width


def free_tracks(lo, hi, strap_starts, strap_width, clearance):
    first = int((lo - TRACK_OFFSET) / TRACK_PITCH) + 1
    tracks = []
    x = TRACK_OFFSET + first * TRACK_PITCH
    while x <= hi:
        if all(not (s - clearance - strap_width <= x <= s + strap_width + clearance) for s in strap_starts):
            tracks.append(round(x, 4))
        x += TRACK_PITCH
    return tracks


def spread(groups, tracks):
    """Spread the groups evenly over the tracks, in order, with a gap between groups."""
    slots = sum(len(g) for g in groups) + GROUP_GAP * (len(groups) - 1)
    if slots > len(tracks):
        sys.exit(f"{slots} pin slots do not fit on {len(tracks)} tracks")
    step = len(tracks) / slots
    placed = []
    slot = 0
    for number, group in enumerate(groups):
        if number:
            slot += GROUP_GAP
        for name in group:
            placed.append((name, tracks[int(slot * step + step / 2)]))
            slot += 1
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.plan) as handle:
        plan = json.load(handle)
    layer = settings["pins"]["layer"]
    clearance = settings["pins"].getfloat("strap_clearance")
    die_x0, die_y0, die_x1, die_y1 = plan["die"]
    core_x0, core_x1 = plan["core"][0], plan["core"][2]
    ports = [name for name, _ in read_ports(args.netlist)]

    taken = set()
    north = pick(ports, NORTH, taken)
    west = [pick(ports, group, taken) for group in SOUTH_WEST]
    taken.add(CENTRE)
    east = [pick(ports, group, taken) for group in SOUTH_EAST]
    left_over = [p for p in ports if p not in taken]
    if left_over or CENTRE not in ports:
        sys.exit(f"ports without a side: {' '.join(left_over) or CENTRE}")

    starts, width = straps(settings, core_x0, core_x1)
    middle = (die_x0 + die_x1) / 2
    tracks = free_tracks(die_x0 + EDGE_MARGIN, die_x1 - EDGE_MARGIN, starts, width, clearance)
    centre_track = min(tracks, key=lambda x: abs(x - middle))

    placed = [(name, x, die_y1) for name, x in spread([north], tracks)]
    placed += [(name, x, die_y0) for name, x in spread(west, [t for t in tracks if t < centre_track])]
    placed.append((CENTRE, centre_track, die_y0))
    placed += [(name, x, die_y0) for name, x in spread(east, [t for t in tracks if t > centre_track])]

    with open(args.tcl, "w") as tcl:
        for name, x, y in placed:
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary\n")
    print(f"{len(north)} pins north, {len(placed) - len(north)} south")


if __name__ == "__main__":
    main()
