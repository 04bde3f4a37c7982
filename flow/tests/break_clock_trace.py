#!/usr/bin/env python3
"""Write a run folder for the clock trace with one input broken: a tree cell left out of the instance power, a
tree cell of another master in the DEF, a slice's clock pin cut off its net in both views, or a tree cell renamed in
all three files as a balancing delay cell whose local root is not above it."""

import argparse
import os
import re
import shutil
import sys


def power(source, target, cell):
    with open(source) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if line.split("\t", 1)[0] != cell]
    if len(kept) != len(lines) - 1:
        sys.exit(f"{source}: no single row for {cell}")
    with open(target, "w") as handle:
        handle.writelines(kept)


def master(source, target, cell):
    component = re.compile(r"^(\s*- " + re.escape(cell) + r" )(\S+)( .*)$")
    changed = 0
    with open(source) as design, open(target, "w") as out:
        for line in design:
            match = component.match(line)
            if match and not changed:
                other = "BUFx4_ASAP7_75t_R" if match.group(2) != "BUFx4_ASAP7_75t_R" else "BUFx8_ASAP7_75t_R"
                line = match.group(1) + other + match.group(3) + "\n"
                changed += 1
            out.write(line)
    if not changed:
        sys.exit(f"{source}: no component {cell}")


def cut(def_source, def_target, netlist_source, netlist_target, block, pin):
    # The pin is taken off its net in both views, so that the views agree and
    # only the walk can miss the slice.
    pattern = re.compile(r" \( " + re.escape(block) + " " + re.escape(pin) + r" \)")
    inside, taken = False, 0
    with open(def_source) as design, open(def_target, "w") as out:
        for line in design:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside and pattern.search(line):
                line = pattern.sub("", line)
                taken += 1
            out.write(line)
    if taken != 1:
        sys.exit(f"{def_source}: {taken} nets carry {block} {pin}")

    with open(netlist_source) as handle:
        text = handle.read()
    match = re.search(r"\b" + re.escape(block) + r" \([^;]*?\." + re.escape(pin) + r"\((?P<net>[^()]*)\)", text)
    if not match:
        sys.exit(f"{netlist_source}: no instance {block} with a pin {pin}")
    with open(netlist_target, "w") as handle:
        handle.write(text[:match.start("net")] + "clock_cut" + text[match.end("net"):])


def rename(files, cell, name):
    # A name with a dot is an escaped identifier in Verilog and plain in DEF.
    def_source, def_target = files["layout/final.def"]
    section, taken = None, 0
    with open(def_source) as design, open(def_target, "w") as out:
        for line in design:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:2] == ["-", cell]:
                line = line.replace(f"- {cell} ", f"- {name} ", 1)
                taken += 1
            elif section == "NETS" and f"( {cell} " in line:
                line = line.replace(f"( {cell} ", f"( {name} ")
            out.write(line)
    if taken != 1:
        sys.exit(f"{def_source}: {taken} components {cell}")

    netlist_source, netlist_target = files["layout/final.v"]
    with open(netlist_source) as handle:
        text = handle.read()
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    text, count = re.subn(r"(?<=\s)\\?" + re.escape(cell) + r"(?=\s*\(\s*\.)", lambda _: escaped, text)
    if count != 1:
        sys.exit(f"{netlist_source}: {count} instances {cell}")
    with open(netlist_target, "w") as handle:
        handle.write(text)

    power_source, power_target = files["power/instances.tsv"]
    with open(power_source) as handle:
        lines = handle.readlines()
    renamed = [name + line[len(cell):] if line.split("\t", 1)[0] == cell else line for line in lines]
    if sum(old != new for old, new in zip(lines, renamed)) != 1:
        sys.exit(f"{power_source}: no single row for {cell}")
    with open(power_target, "w") as handle:
        handle.writelines(renamed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["power", "master", "cut", "delay"])
    parser.add_argument("--run", required=True, help="a sign-off run with layout/final.def, final.v and power")
    parser.add_argument("--out", required=True, help="the broken run folder")
    parser.add_argument("--cell", default="clkbuf_0_clk")
    parser.add_argument("--block", default="u_slice3")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--name", default="clk_delay_spare_1_0", help="the delay cell's name")
    args = parser.parse_args()
    files = {name: (os.path.join(args.run, name), os.path.join(args.out, name))
             for name in ("layout/final.def", "layout/final.v", "power/instances.tsv")}
    for _, target in files.values():
        os.makedirs(os.path.dirname(target), exist_ok=True)

    if args.kind == "power":
        power(*files["power/instances.tsv"], args.cell)
        broken = {"power/instances.tsv"}
    elif args.kind == "master":
        master(*files["layout/final.def"], args.cell)
        broken = {"layout/final.def"}
    elif args.kind == "cut":
        cut(*files["layout/final.def"], *files["layout/final.v"], args.block, args.pin)
        broken = {"layout/final.def", "layout/final.v"}
    else:
        rename(files, args.cell, args.name)
        broken = set(files)
    for name, (source, target) in files.items():
        if name not in broken:
            shutil.copyfile(source, target)


if __name__ == "__main__":
    main()
