#!/usr/bin/env python3
"""Write a run folder for the clock trace with one input broken: a tree cell left out of the instance power, a
tree cell of another master in the DEF, or a slice's clock pin cut off its net in both views."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["power", "master", "cut"])
    parser.add_argument("--run", required=True, help="a sign-off run with layout/final.def, final.v and power")
    parser.add_argument("--out", required=True, help="the broken run folder")
    parser.add_argument("--cell", default="clkbuf_0_clk")
    parser.add_argument("--block", default="u_slice3")
    parser.add_argument("--pin", default="clk")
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
    else:
        cut(*files["layout/final.def"], *files["layout/final.v"], args.block, args.pin)
        broken = {"layout/final.def", "layout/final.v"}
    for name, (source, target) in files.items():
        if name not in broken:
            shutil.copyfile(source, target)


if __name__ == "__main__":
    main()
