#!/usr/bin/env python3
"""Compare two GDS files layer by layer under one top cell, flattened."""

import argparse
import collections
import json
import os
import re
import resource
import sys
import tempfile
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SAME, DIFFERS, ERROR = 0, 1, 2
ROUTING = re.compile(r"^(M[1-9]|V[1-8])(\.PIN|\.LABEL)?$")


class Failure(Exception):
    pass


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# LAYER NAMES

def kit_layer_names(tech_path, lefs):
    """(layer, datatype) -> name, from the technology that the GDS merge loads."""
    for path in [tech_path] + lefs:
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
    tech = db.Technology()
    tech.load(tech_path)
    names = {}

    # Colour file names first, the DEF layer map overrides them. The kit's
    # base path is relative to the flow's folder, so the technology's own
    # folder is tried as well.
    found = [path for path in (tech.eff_layer_properties_file(),
                               os.path.join(tech.default_base_path, tech.layer_properties_file))
             if tech.layer_properties_file and os.path.isfile(path)]
    if found:
        for entry in ElementTree.parse(found[0]).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and label:
                names[(int(source[1]), int(source[2]))] = label

    options = tech.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        match = re.match(r"\s*'?([^':]+?)'?\s*:\s*(\d+)/(\d+)\s*$", line)
        if match:
            names[(int(match[2]), int(match[3]))] = match[1]

    # The DEF reader puts layers that the map lacks (placement blockages,
    # regions) on numbers of its own choosing, so a small DEF is read the way
    # the merge reads the design to learn them. The reader numbers them in a
    # fixed order among the layers that a DEF uses, so a design with regions
    # and no placement blockage would carry REGIONS on the number that is
    # named PLACEMENT_BLK here.
    with tempfile.TemporaryDirectory() as folder:
        probe = os.path.join(folder, "probe.def")
        with open(probe, "w") as handle:
            handle.write(
                "VERSION 5.8 ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS 4000 ;\n"
                "DIEAREA ( 0 0 ) ( 4000 4000 ) ;\n"
                "REGIONS 1 ;\n- region ( 0 0 ) ( 100 100 ) ;\nEND REGIONS\n"
                "BLOCKAGES 1 ;\n- PLACEMENT RECT ( 0 0 ) ( 100 100 ) ;\nEND BLOCKAGES\n"
                "END DESIGN\n")
        config.lef_files = [os.path.abspath(path) for path in lefs]
        config.read_lef_with_def = False
        options.lefdef_config = config
        layout = db.Layout()
        layout.read(probe, options)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            names.setdefault((info.layer, info.datatype), info.name)
    return names


# INPUTS

def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    return layout, top


def layer_index(layout, key):
    """Index of a layer, created empty where the file lacks it."""
    return layout.layer(db.LayerInfo(*key))


def flat_shape_counts(layout, top, keys):
    """Shapes per layer under TOP with every instance expanded, texts included."""
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        for inst in layout.cell(index).each_inst():
            members = inst.na * inst.nb if inst.is_regular_array() else 1
            placements[inst.cell_index] += placements[index] * members
    counts = {}
    for key in keys:
        index = layout.find_layer(*key)
        counts[key] = 0 if index is None else sum(
            layout.cell(cell).shapes(index).size() * number for cell, number in placements.items() if number)
    return counts


# HIERARCHY PASS

def text_set(shapes):
    return {(shape.text.string, shape.text.trans.disp.x, shape.text.trans.disp.y)
            for shape in shapes.each(db.Shapes.STexts)}


def instance_table(cell):
    table = collections.defaultdict(list)
    for inst in cell.each_inst():
        key = (inst.cell.name, str(inst.cplx_trans))
        if inst.is_regular_array():
            key += (str(inst.a), str(inst.b), inst.na, inst.nb)
        table[key].append(inst)
    return table


def changed_area(before, top_before, after, top_after, keys):
    """Region of the top outside which both flattened layouts are equal.

    Cells are matched by name. A cell's changed area holds the XOR of its own
    shapes, its changed texts, every instance that only one file has, and the
    changed area of each child at every place the child is put."""
    layers = [(layer_index(before, key), layer_index(after, key)) for key in keys]
    changed = {}
    for index in before.each_cell_bottom_up():
        cell_before = before.cell(index)
        cell_after = after.cell(cell_before.name)
        if cell_after is None:
            continue
        area = db.Region()

        for index_before, index_after in layers:
            shapes_before, shapes_after = cell_before.shapes(index_before), cell_after.shapes(index_after)
            if shapes_before.is_empty() and shapes_after.is_empty():
                continue
            xor = db.Region(shapes_before) ^ db.Region(shapes_after)
            if not xor.is_empty():
                area += xor.extents()
            for _, x, y in text_set(shapes_before) ^ text_set(shapes_after):
                area.insert(db.Box(x - 1, y - 1, x + 1, y + 1))

        instances_before, instances_after = instance_table(cell_before), instance_table(cell_after)
        for key in instances_before.keys() | instances_after.keys():
            listed_before, listed_after = instances_before.get(key, []), instances_after.get(key, [])
            common = min(len(listed_before), len(listed_after))
            for inst in listed_before[common:] + listed_after[common:]:
                area.insert(inst.bbox())
            child = changed.get(key[0])
            if common and child is not None and not child.is_empty():
                for inst in listed_before[:common]:
                    for trans in inst.cell_inst.each_cplx_trans():
                        area += child.transformed(trans)

        area.merge()
        changed[cell_before.name] = area
    return changed[top_before.name]


# FLAT COMPARISON

def compare_flat(before, top_before, after, top_after, keys, area, tile, threads):
    """XOR area per layer in square microns, inside AREA only."""
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.var("changed", area)
    sums = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", before.begin_shapes(top_before, layer_index(before, key)))
        processor.input(f"b{number}", after.begin_shapes(top_after, layer_index(after, key)))
        sums[key] = AreaSum()
        processor.output(f"o{number}", sums[key])
        # Tiles outside the changed area never touch their inputs, which are
        # only fetched when used.
        processor.queue(f"var inside = changed & _tile; "
                        f"_output(o{number}, inside.is_empty ? 0 : ((a{number} ^ b{number}) & inside).area)")
    processor.execute("GDS layer XOR")
    return {key: value.total * before.dbu * before.dbu for key, value in sums.items()}


def flat_texts(layout, top, key, boxes):
    index = layout.find_layer(*key)
    found = set()
    if index is None:
        return found
    for box in boxes:
        shapes = top.begin_shapes_rec_touching(index, box)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found.add((text.string, text.trans.disp.x, text.trans.disp.y))
            shapes.next()
    return found


def has_texts(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return False
    return any(next(cell.shapes(index).each(db.Shapes.STexts), None) is not None for cell in layout.each_cell())


# REPORT

def table_lines(rows):
    header = ("layer", "L/D", "shapes before", "shapes after", "XOR um2", "texts", "result", "allowed")
    body = [(row["name"], row["layer"], str(row["shapes_before"]), str(row["shapes_after"]),
             f"{row['xor_area_um2']:.6f}", str(row["texts_changed"]), row["result"],
             "yes" if row["allowed"] else "no") for row in rows]
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    return ["  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip() for line in [header] + body]


ALLOWED_HELP = """\
A layer differs when the XOR of its merged shapes is not empty, or when a
text on it changed string or place.

By default M1 to M9 with their .PIN and .LABEL datatypes and the vias V1 to V8
may differ, as the kit's layer map names them. M1 is allowed because the
router draws M1 to reach the pins of the cells, spare cells included. V0 is
not, because it joins M1 to the local interconnect inside the cells and the
router never draws it (its lowest cut is V1), so a change on V0 is a change
of a cell's own layout.

Exit status: 0 when only allowed layers differ, 1 when any other layer
differs, 2 when a file is missing or unreadable, lacks the top cell, or holds
a layer that the kit's layer map does not name.
"""


def allowed_layers(names, items):
    if not items:
        return {key for key, name in names.items() if ROUTING.match(name)}
    by_name = {name: key for key, name in names.items()}
    allowed = set()
    for item in items:
        match = re.fullmatch(r"(\d+)/(\d+)", item)
        if match:
            allowed.add((int(match[1]), int(match[2])))
        elif item in by_name:
            allowed.add(by_name[item])
        else:
            raise Failure(f"--allow names an unknown layer {item}")
    return allowed


def main():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser = argparse.ArgumentParser(description=__doc__, epilog=ALLOWED_HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="+", metavar="LAYER", help="layer names or L/D that may differ")
    parser.add_argument("--tech", default=os.path.join(platform, "KLayout", "asap7.lyt"),
                        help="KLayout technology that the GDS merge uses")
    parser.add_argument("--lef", nargs="+", default=[os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")],
                        help="LEF files as the GDS merge reads them, technology LEF first")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--flat", action="store_true", help="XOR the whole top, not only the changed cells")
    parser.add_argument("--report", help="also write the table to this file")
    parser.add_argument("--json", help="write the rows as JSON to this file")
    args = parser.parse_args()
    start = time.time()

    # INPUTS
    try:
        names = kit_layer_names(args.tech, args.lef)
        allowed = allowed_layers(names, args.allow)
        before, top_before = read_gds(args.before, args.top)
        after, top_after = read_gds(args.after, args.top)
        if abs(before.dbu - after.dbu) > 1e-12:
            raise Failure(f"database units differ: {before.dbu} um and {after.dbu} um")
        keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                       for info in (layout.get_info(index) for index in layout.layer_indexes())})
        unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
        if unnamed:
            raise Failure(f"the kit's layer map names no layer {' '.join(unnamed)}")
    except Failure as failure:
        print(f"ERROR  {failure}", file=sys.stderr)
        # An old report must not outlive a failed run.
        for path, text in ((args.report, f"ERROR  {failure}\n"), (args.json, json.dumps({"error": str(failure)}) + "\n")):
            if path:
                with open(path, "w") as handle:
                    handle.write(text)
        return ERROR

    # COMPARE
    counts_before = flat_shape_counts(before, top_before, keys)
    counts_after = flat_shape_counts(after, top_after, keys)
    if args.flat:
        area = db.Region(top_before.bbox() + top_after.bbox())
    else:
        area = changed_area(before, top_before, after, top_after, keys)
    xor_areas = compare_flat(before, top_before, after, top_after, keys, area, args.tile, args.threads)

    boxes = [polygon.bbox() for polygon in area.each_merged()]
    texts_changed = dict.fromkeys(keys, 0)
    for key in keys:
        if has_texts(before, key) or has_texts(after, key):
            texts_changed[key] = len(flat_texts(before, top_before, key, boxes) ^ flat_texts(after, top_after, key, boxes))

    rows = []
    for key in keys:
        differs = xor_areas[key] > 0 or texts_changed[key] > 0
        rows.append({"name": names[key], "layer": f"{key[0]}/{key[1]}",
                     "shapes_before": counts_before[key], "shapes_after": counts_after[key],
                     "xor_area_um2": round(xor_areas[key], 6), "texts_changed": texts_changed[key],
                     "result": "differs" if differs else "same", "allowed": key in allowed})

    # VERDICT
    differing = [row for row in rows if row["result"] == "differs"]
    outside = [row for row in differing if not row["allowed"]]
    seconds = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024
    compared = 100.0 * area.area() / max(1, (top_before.bbox() + top_after.bbox()).area())
    lines = [f"{args.before} -> {args.after}, top {args.top}", ""] + table_lines(rows) + [""]
    lines.append(f"{len(differing)} of {len(rows)} layers differ, {compared:.2f} % of the top flattened, "
                 f"{seconds:.1f} s, peak {memory} MB")
    if outside:
        listed = ", ".join(f"{row['name']} ({row['layer']})" for row in outside)
        lines.append(f"FAIL  differing layers that are not allowed: {listed}")
    else:
        lines.append("PASS  only allowed layers differ" if differing else "PASS  no layer differs")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"before": args.before, "after": args.after, "top": args.top, "rows": rows,
                       "differing": [row["name"] for row in differing],
                       "outside_allowed": [row["name"] for row in outside],
                       "seconds": round(seconds, 1), "peak_mb": memory}, handle, indent=1)
            handle.write("\n")
    return DIFFERS if outside else SAME


if __name__ == "__main__":
    # A crash must not pass for a differing layer, which also exits 1.
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = ERROR
    sys.exit(status)
