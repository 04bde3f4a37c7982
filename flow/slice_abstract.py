#!/usr/bin/env python3
"""Cut the slice's obstructions back from its signal pins and write the keep-clear geometry."""

import argparse
import pathlib
import re
import sys

import klayout.db as kdb

from check_slice_frame import first_difference, frame_of

SCALE = 1000  # integer nanometres


def um(value):
    return round(float(value) * SCALE)


def text_um(value):
    return f"{value / SCALE:.3f}".rstrip("0").rstrip(".")


def ceil_grid(value, grid):
    return -(-value // grid) * grid


# TECHNOLOGY RULES
class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.direction = None
        self.spacing = 0
        self.table_spacing = 0
        self.eol = None        # space, width, within
        self.keepout = None    # width, backward, side, forward
        self.corner = 0


def read_tech(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"#[^\n\"]*", "", text)
    grid = um(re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text).group(1))
    min_spacing_obs = not re.search(r"USEMINSPACING\s+OBS\s+OFF", text)

    layers = {}
    for match in re.finditer(r"\nLAYER\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
        layer = Layer(match.group(1))
        body = match.group(2)
        layer.kind = re.search(r"\bTYPE\s+(\w+)", body).group(1)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        layer.direction = direction.group(1) if direction else None
        plain = re.findall(r"\n\s*SPACING\s+([\d.]+)\s*;", body)
        layer.spacing = max((um(value) for value in plain), default=0)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
        if table:
            rows = re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1))
            layer.table_spacing = max(um(value) for row in rows for value in row.split()[1:])
        eol = re.search(r"SPACING\s+([\d.]+)\s+ENDOFLINE\s+([\d.]+)\s+WITHIN\s+([\d.]+)", body)
        if eol:
            layer.eol = tuple(um(value) for value in eol.groups())
        keepout = re.search(r"EOLKEEPOUT\s+([\d.]+)\s+EXTENSION\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        if keepout:
            layer.keepout = tuple(um(value) for value in keepout.groups())
        corner = re.search(r"CORNERSPACING.*?SPACING\s+([\d.]+)", body, re.S)
        if corner:
            layer.corner = um(corner.group(1))
        layers[layer.name] = layer

    vias = {}
    for match in re.finditer(r"\nVIA\s+(\S+)\s+DEFAULT(.*?)\nEND\s+\1", text, re.S | re.I):
        shapes = {}
        for layer, rect in re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.\s]+);", match.group(2)):
            shapes[layer] = kdb.Box(*(um(value) for value in rect.split()))
        vias[match.group(1)] = shapes
    return grid, min_spacing_obs, layers, vias


def gaps(layer, width, min_spacing_obs, grid):
    """Clearance beside and ahead of a shape of this width, each with the rule that sets it."""
    side = [(layer.spacing, "SPACING")]
    end = [(layer.spacing, "SPACING")]
    # With USEMINSPACING OBS OFF an obstruction counts with its own width, and
    # the slice's obstructions are wide, so the wide row of the table applies.
    if not min_spacing_obs and layer.table_spacing:
        side.append((layer.table_spacing, "SPACINGTABLE wide neighbour"))
        end.append((layer.table_spacing, "SPACINGTABLE wide neighbour"))
    if layer.eol and width < layer.eol[1]:
        space, _, within = layer.eol
        end.append((space, "ENDOFLINE space"))
        side.append((within, "ENDOFLINE within"))
    if layer.keepout and width < layer.keepout[0]:
        _, _, extension, forward = layer.keepout
        end.append((forward, "EOLKEEPOUT forward extension"))
        side.append((extension, "EOLKEEPOUT side extension"))
    if layer.corner:
        side.append((layer.corner, "CORNERSPACING"))
        end.append((layer.corner, "CORNERSPACING"))
    side_gap, side_rule = max(side)
    end_gap, end_rule = max(end)
    return ceil_grid(side_gap, grid), side_rule, ceil_grid(end_gap, grid), end_rule


# ABSTRACT
def read_abstract(text, master):
    lines = text.splitlines(keepends=True)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    outline = kdb.Box(0, 0, um(size.group(1)), um(size.group(2)))

    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"USE\s+SIGNAL", body):
            continue
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT\s+[\d.\s]+;)+)", body):
            for rect in re.findall(r"RECT\s+([\d.\s]+);", rects):
                pins.append((match.group(1), layer, kdb.Box(*(um(value) for value in rect.split()))))

    start = [i for i, line in enumerate(lines) if line.split() == ["OBS"]]
    if len(start) != 1:
        sys.exit(f"{len(start)} OBS sections in the abstract of {master}")
    end = next(i for i in range(start[0] + 1, len(lines)) if lines[i].split() == ["END"])
    return lines, outline, pins, start[0], end


def edge_of(box, outline, name):
    touching = [side for side, hit in (("south", box.bottom == outline.bottom), ("north", box.top == outline.top),
                                        ("west", box.left == outline.left), ("east", box.right == outline.right)) if hit]
    if len(touching) != 1:
        sys.exit(f"pin {name} touches {len(touching)} edges of the outline, not one")
    return touching[0]


def via_at_edge(via, cut_layer, box, edge):
    """The via's metal shapes with its cut on the pin, against the outline edge and centred across the pin."""
    cut = via[cut_layer]
    if edge in ("south", "north"):
        if cut.width() > box.width():
            return None
        dy = box.bottom - cut.bottom if edge == "south" else box.top - cut.top
        move = kdb.Vector(box.center().x - cut.center().x, dy)
    else:
        if cut.height() > box.height():
            return None
        dx = box.left - cut.left if edge == "west" else box.right - cut.right
        move = kdb.Vector(dx, box.center().y - cut.center().y)
    return {layer: shape.moved(move) for layer, shape in via.items() if layer != cut_layer}


def grown(box, layer, side, end):
    if layer.direction == "VERTICAL":
        return box.enlarged(side, end)
    return box.enlarged(end, side)


def to_edge(box, outline, edge):
    if edge == "south":
        return kdb.Box(box.left, outline.bottom, box.right, box.top)
    if edge == "north":
        return kdb.Box(box.left, box.bottom, box.right, outline.top)
    if edge == "west":
        return kdb.Box(outline.left, box.bottom, box.right, box.top)
    return kdb.Box(box.left, box.bottom, outline.right, box.top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract as the router wrote it")
    parser.add_argument("--tech", required=True, help="the technology LEF")
    parser.add_argument("--out", required=True, help="the abstract for the top")
    parser.add_argument("--keep-clear", required=True, help="keep-clear rectangles by layer, for the top's floorplan")
    parser.add_argument("--master", default="prc_slice")
    args = parser.parse_args()

    grid, min_spacing_obs, layers, vias = read_tech(args.tech)
    text = pathlib.Path(args.lef).read_text()
    lines, outline, pins, obs_start, obs_end = read_abstract(text, args.master)
    if not pins:
        sys.exit(f"no signal pins in {args.lef}")

    # KEEP-CLEAR GEOMETRY
    # The top reaches a pin on its own layer across the outline edge, or with a
    # via whose cut sits on the pin against the edge, so only the pin's layer
    # and the pad layers of its default vias are cleared. A via further in
    # would put its pads on the slice's first tracks inside the edge, which the
    # obstructions stand for. Each shape is cleared by its layer's rules, and
    # the clearing runs out to the edge.
    keep = {}
    rules = {}
    for name, pin_layer, box in pins:
        edge = edge_of(box, outline, name)
        shapes = [(pin_layer, box)]
        for via in vias.values():
            if pin_layer in via:
                cut_layer = next(layer for layer in via if layers[layer].kind == "CUT")
                placed = via_at_edge(via, cut_layer, box, edge)
                if placed:
                    shapes += [(layer, shape & outline) for layer, shape in placed.items() if layer != pin_layer]
        for layer_name, shape in shapes:
            layer = layers[layer_name]
            across = shape.width() if layer.direction == "VERTICAL" else shape.height()
            side, side_rule, end, end_rule = gaps(layer, across, min_spacing_obs, grid)
            rules.setdefault(layer_name, set()).add((side, side_rule, end, end_rule))
            keep.setdefault(layer_name, kdb.Region()).insert(to_edge(grown(shape, layer, side, end), outline, edge))
    for layer_name in keep:
        keep[layer_name] = (keep[layer_name] & kdb.Region(outline)).merged()

    # OBSTRUCTIONS
    out = lines[:obs_start + 1]
    layer_name = None
    changed = {}
    for line in lines[obs_start + 1:obs_end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer_name = words[1]
            out.append(line)
            continue
        if layer_name not in keep or words[:1] != ["RECT"]:
            out.append(line)
            continue
        if len(words) != 6:
            sys.exit(f"cannot read the obstruction line {line.strip()!r}")
        rect = kdb.Region(kdb.Box(*(um(value) for value in words[1:5])))
        if not rect.overlapping(keep[layer_name]).is_empty():
            indent = line[:len(line) - len(line.lstrip())]
            pieces = (rect - keep[layer_name]).decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids)
            for piece in sorted(polygon.bbox() for polygon in pieces.each()):
                out.append(f"{indent}RECT  {text_um(piece.left)} {text_um(piece.bottom)} "
                           f"{text_um(piece.right)} {text_um(piece.top)} ;\n")
            changed[layer_name] = changed.get(layer_name, 0) + 1
            continue
        out.append(line)
    out += lines[obs_end:]
    result = "".join(out)

    # CHECKS ON THE RESULT
    difference = first_difference(frame_of(result, args.master), frame_of(text, args.master))
    if difference:
        sys.exit(f"the abstract's frame changed: {difference}")
    _, _, _, new_start, new_end = read_abstract(result, args.master)
    left = {}
    layer_name = None
    for line in result.splitlines()[new_start + 1:new_end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer_name = words[1]
        elif words[:1] == ["RECT"] and layer_name in keep:
            left.setdefault(layer_name, kdb.Region()).insert(kdb.Box(*(um(value) for value in words[1:5])))
    for layer_name, region in keep.items():
        overlap = left.get(layer_name, kdb.Region()) & region
        if not overlap.is_empty():
            sys.exit(f"obstructions on {layer_name} still reach into the keep-clear geometry at {overlap.bbox()}")

    pathlib.Path(args.out).write_text(result)
    with open(args.keep_clear, "w") as handle:
        handle.write(f"# {args.master} keep-clear rectangles by layer, in the slice's microns, from flow/slice_abstract.py\n")
        for layer_name in sorted(keep):
            for box in sorted(polygon.bbox() for polygon in
                              keep[layer_name].decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each()):
                handle.write(f"{layer_name} {text_um(box.left)} {text_um(box.bottom)} {text_um(box.right)} {text_um(box.top)}\n")

    for layer_name in sorted(keep):
        for side, side_rule, end, end_rule in sorted(rules[layer_name]):
            print(f"{layer_name}: {text_um(side)} um beside ({side_rule}), {text_um(end)} um ahead ({end_rule})")
        print(f"{layer_name}: {changed.get(layer_name, 0)} obstruction rectangles cut, "
              f"keep-clear {keep[layer_name].area() / SCALE ** 2:.3f} um2 in {keep[layer_name].count()} pieces")
    print(f"{args.out}: {len(pins)} signal pin shapes cleared, SIZE and PIN sections unchanged")


if __name__ == "__main__":
    main()
