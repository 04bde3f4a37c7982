#!/usr/bin/env python3
"""Stream the top's final DEF to GDS, with the kit's cells and the slice's own layout merged in."""

import argparse
import os
import sys

import klayout.db as db


def read_def(path, tech_path, lefs):
    # LEF paths are given whole, since the technology's own count from the DEF's folder.
    tech = db.Technology()
    tech.load(tech_path)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    # Cells come from their GDS, never from LEF geometry.
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(path, options)
    return layout


def copy_block(layout, block_path, name, kit_cells, empty):
    """Copy the block's own cells under the empty cell NAME. The block's kit cells
    become the top's, and its other cells are renamed where the top has a cell
    of that name already."""
    block = db.Layout()
    block.read(block_path)
    if abs(block.dbu - layout.dbu) > 1e-12:
        sys.exit(f"{block_path}: database unit {block.dbu} um, the top has {layout.dbu} um")
    source_top = block.cell(name)
    if source_top is None:
        sys.exit(f"{block_path} has no cell {name}")
    target_top = layout.cell(name)
    if target_top is None:
        sys.exit(f"the top has no instance of {name}")
    if not target_top.is_empty():
        sys.exit(f"the top's cell {name} has a layout already")

    mapping = {source_top.cell_index(): target_top.cell_index()}
    renamed = 0
    for index in called_cells(block, source_top):
        cell = block.cell(index)
        if cell.name in kit_cells:
            mapping[index] = layout.cell(cell.name).cell_index()
            continue
        new_name = cell.name
        if layout.cell(new_name) is not None:
            new_name = f"{name}_{cell.name}"
            renamed += 1
            if layout.cell(new_name) is not None:
                sys.exit(f"no free name for the block's cell {cell.name}")
        mapping[index] = layout.create_cell(new_name).cell_index()

    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    copied = 0
    for source_index, target_index in mapping.items():
        cell = block.cell(source_index)
        if cell.name in kit_cells and source_index != source_top.cell_index():
            continue
        target = layout.cell(target_index)
        for source_layer, target_layer in layers.items():
            target.shapes(target_layer).insert(cell.shapes(source_layer))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[inst.cell_index]
            target.insert(array)
        copied += 1

    empty_cells = [block.cell(i).name for i in mapping if block.cell(i).is_empty()]
    unexpected = [n for n in empty_cells if n not in empty and "via" not in n.lower()]
    if unexpected:
        sys.exit(f"{block_path}: cells without layout: {' '.join(unexpected[:10])}")
    print(f"{name}: {copied} cells copied from {block_path}, {renamed} renamed")


def called_cells(layout, cell):
    seen, stack = set(), [cell.cell_index()]
    while stack:
        for child in layout.cell(stack.pop()).each_child_cell():
            if child not in seen:
                seen.add(child)
                stack.append(child)
    return sorted(seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
    parser.add_argument("--block", required=True, help="NAME=GDS of a hardened block")
    parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cells inside the block that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")
    wanted = {layout.cell(index).name for index in top.each_child_cell()}

    # KIT CELLS
    for path in args.gds:
        layout.read(path)
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            cell.ghost_cell = False
    kit_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        kit_cells |= {cell.name for cell in library.each_cell()}

    # HARDENED BLOCK
    block_name, _, block_path = args.block.partition("=")
    if not block_path:
        sys.exit("--block wants NAME=GDS")
    copy_block(layout, block_path, block_name, kit_cells, set(args.empty))

    # Unused kit cells are dropped, so that the design is the only top cell.
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != args.top]:
        layout.prune_cell(index, -1)
    if [cell.name for cell in layout.top_cells()] != [args.top]:
        sys.exit(f"top cells after the merge: {' '.join(c.name for c in layout.top_cells())}")

    missing = [name for name in sorted(wanted) if layout.cell(name).is_empty() and "via" not in name.lower()]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # No timestamps, so that the same layout always gives the same bytes and a
    # rebuild leaves the file that sign-off judged as it was.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: {len(wanted)} cells under {args.top}, dbu {layout.dbu} um")


if __name__ == "__main__":
    main()
