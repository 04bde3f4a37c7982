#!/usr/bin/env python3
"""Size the slice outline from the synthesized netlist and lay out the macro row."""

import argparse
import json
import math
import sys

from cell_counts import read_masters
from settings import lef_sizes, read_settings, scan_twin, snap_down, snap_up

# Macro tops sit on an M4 track and on a row boundary.
CORE_TOP_STEP = 2.16
PLACE_STEP = 0.108


def cell_area(masters, sizes, macro):
    area = 0.0
    for master in masters:
        if master == macro:
            continue
        twin = scan_twin(master)
        width, height = sizes[twin or master]
        area += width * height
    return area


def macro_row(count, width, channel, halo, site, spacing):
    """Slots from the west on the site grid: pairs share a pin channel, an odd macro gets its own."""
    slots = []
    channels = []
    x = 0.0
    for pair in range(count // 2):
        slots.append((x, "MY"))
        east = snap_up(x + width + channel, site)
        channels.append((x + width, east))
        slots.append((east, "R0"))
        # The macro width is no whole number of sites, so back-to-back pairs
        # cannot abut, and their obstructions keep the wide-metal spacing.
        x = snap_up(east + width + spacing, site)
    if count % 2:
        edge = slots[-1][0] + width if slots else 0.0
        east = snap_up(edge + channel, site)
        channels.append((edge, east))
        slots.append((east, "R0"))
        x = east + width
    return slots, channels, x + halo


def plan(settings, masters, sizes):
    fp = settings["floorplan"]
    macro = fp["macro_master"]
    macro_w, macro_h = sizes[macro]
    count = fp.getint("macro_count")
    found = masters.count(macro)
    if found != count:
        sys.exit(f"netlist holds {found} {macro}, the floorplan is for {count}")

    site = fp.getfloat("site_width")
    row = fp.getfloat("row_height")
    margin = fp.getfloat("core_margin")
    halo = fp.getfloat("macro_halo")
    channel = snap_down(fp.getfloat("pin_channel"), PLACE_STEP)
    min_row_width = fp.getfloat("min_row_width")
    utilization = fp.getfloat("utilization")
    tap_w, tap_h = sizes[fp["tap_cell"]]
    tap_distance = fp.getfloat("tap_distance")

    slots, channels, row_span = macro_row(count, macro_w, channel, halo, site, fp.getfloat("macro_spacing"))
    macro_area = count * macro_w * macro_h
    cells = cell_area(masters, sizes, macro)

    # Die width plus the channel to the next slice is a whole number of top-level strap steps.
    step = fp.getfloat("slice_pitch_step")
    slice_channel = fp.getfloat("slice_channel")
    need = cells + macro_area
    die_w = 0.0
    k = 1
    while True:
        die_w = k * step - slice_channel
        core_w = snap_down(die_w - 2 * margin, site)
        island = core_w - row_span
        if die_w > 0 and island >= min_row_width and core_w >= math.sqrt(need / utilization):
            break
        k += 1

    # Taps depend on the row count, so settle the height in a few rounds.
    core_h = macro_h
    for _ in range(5):
        rows = int(core_h / row)
        taps = rows * (2 + math.ceil(core_w / tap_distance)) * tap_w * tap_h
        core_h = (cells + taps + macro_area) / utilization / core_w
    # Of the two heights on the step, take the one nearer the target; on a tie, the smaller die.
    need_all = cells + taps + macro_area
    low = int((margin + core_h) / CORE_TOP_STEP) * CORE_TOP_STEP
    tops = [round(low, 6), round(low + CORE_TOP_STEP, 6)]
    core_top = min(tops, key=lambda t: (round(abs(need_all / (core_w * (t - margin)) - utilization), 4), t))
    core_h = round(core_top - margin, 6)
    rows = round(core_h / row)
    taps = rows * (2 + math.ceil(core_w / tap_distance)) * tap_w * tap_h

    core = [margin, margin, round(margin + core_w, 6), core_top]
    die = [0.0, 0.0, round(die_w, 6), round(core_top + margin, 6)]
    macro_y = round(core_top - macro_h, 6)
    placed = [{"x": round(margin + x, 6), "y": macro_y, "orient": o} for x, o in slots]
    pin_channels = [[round(margin + a, 6), macro_y, round(margin + b, 6), core_top] for a, b in channels]

    return {
        "die": die,
        "core": core,
        "rows": rows,
        "macro": macro,
        "macro_size": [macro_w, macro_h],
        "macros": placed,
        "pin_channels": pin_channels,
        "macro_halo": halo,
        "row_island": [round(margin + row_span, 6), macro_y, core[2], core_top],
        "cell_area": round(cells, 3),
        "tap_area": round(taps, 3),
        "macro_area": round(macro_area, 3),
        "core_area": round(core_w * core_h, 3),
        "utilization": round((cells + taps + macro_area) / (core_w * core_h), 4),
        "slice_pitch": round(die_w + slice_channel, 6),
    }


def write_tcl(result, path):
    with open(path, "w") as tcl:
        tcl.write(f"set die_area {{{' '.join(map(str, result['die']))}}}\n")
        tcl.write(f"set core_area {{{' '.join(map(str, result['core']))}}}\n")
        tcl.write("set macro_slots {\n")
        for slot in result["macros"]:
            tcl.write(f"  {{{slot['x']} {slot['y']} {slot['orient']}}}\n")
        tcl.write("}\n")
        tcl.write("set pin_channels {\n")
        for box in result["pin_channels"]:
            tcl.write(f"  {{{' '.join(map(str, box))}}}\n")
        tcl.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    result = plan(read_settings(args.settings), read_masters(args.netlist), lef_sizes(args.lef))
    with open(args.json, "w") as out:
        json.dump(result, out, indent=2)
    write_tcl(result, args.tcl)
    print(f"die {result['die'][2]:.3f} x {result['die'][3]:.3f} um, core {result['core_area']:.0f} um2, "
          f"cells {result['cell_area']:.0f} + taps {result['tap_area']:.0f} + macros {result['macro_area']:.0f} um2, "
          f"utilization {100 * result['utilization']:.1f}%, slice pitch {result['slice_pitch']:.1f} um")


if __name__ == "__main__":
    main()
