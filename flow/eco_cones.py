#!/usr/bin/env python3
"""Take the fan-in cones of some registers out of a synthesized netlist, as a
Tcl list of cells and connections for the ECO stage."""

import argparse
import fnmatch
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|module|endmodule)\b")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]]+)\s*$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_pins(lefs):
    """Output pins of every cell, from the LEF files."""
    outputs = {}
    for path in lefs:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_netlist(path, assigns=None):
    """Cells and their connections. A caller that passes a dict gets each
    assign statement of one net to another in it; otherwise they stop the run."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for statement in text.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        if statement.strip().startswith("assign"):
            match = ASSIGN.match(statement)
            if assigns is None or not match:
                sys.exit(f"{path}: cannot read '{statement.strip()[:80]}'")
            assigns[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"{path}: cannot read '{statement.strip()[:80]}'")
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[plain(name)] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist of the new RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--registers", nargs="+", required=True, help="instance patterns of the changed registers")
    parser.add_argument("--sequential", nargs="+", required=True, help="master patterns at which cones stop")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    outputs = read_pins(args.lef)
    cells = read_netlist(args.netlist)

    def sequential(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in args.sequential)

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"{args.netlist}: {name} is a {master}, which no LEF describes")
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)

    roots = sorted(name for name, (master, _) in cells.items()
                   if sequential(master) and any(fnmatch.fnmatchcase(name, p) for p in args.registers))
    if not roots:
        sys.exit(f"{args.netlist}: no register matches {' '.join(args.registers)}")

    # CONES
    # Each D input is followed back to register outputs. The ECO stage joins
    # cones to registers only, so a cone that reaches a port stops the run.
    cone, leaves, others = set(), {}, set()
    stack = [cells[root][1]["D"] for root in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            others.add(net)
            continue
        name, pin = driver
        master, pins = cells[name]
        if sequential(master):
            leaves[net] = (name, pin)
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                stack.append(input_net)
    if others:
        sys.exit(f"cones reach ports or undriven nets: {' '.join(sorted(others)[:10])}")

    # Nets that cone cells drive become new nets. A D input that a register
    # drives directly keeps the leaf's net.
    new_nets = sorted({net for name in cone for pin, net in cells[name][1].items() if pin in outputs[cells[name][0]]})
    rename = {net: args.prefix + net for net in new_nets}
    for net in leaves:
        rename[net] = None

    def target(net):
        return "new " + rename[net] if rename[net] else "leaf " + net

    with open(args.tcl, "w") as handle:
        handle.write(f"set eco_prefix {{{args.prefix}}}\n")
        handle.write("set eco_leaves {\n")
        for net, (name, pin) in sorted(leaves.items()):
            handle.write(f"  {{{{{net}}} {{{name}}} {pin}}}\n")
        handle.write("}\n")
        handle.write("set eco_nets {\n")
        for net in new_nets:
            handle.write(f"  {{{rename[net]}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = cells[name]
            connections = " ".join(f"{pin} {{{target(net)}}}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{{{args.prefix}{name}}} {master} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_roots {\n")
        for root in roots:
            handle.write(f"  {{{{{root}}} D {{{target(cells[root][1]['D'])}}}}}\n")
        handle.write("}\n")

    masters = {}
    for name in cone:
        masters[cells[name][0]] = masters.get(cells[name][0], 0) + 1
    summary = {"registers": len(roots), "roots": roots, "cells": len(cone), "nets": len(new_nets),
               "leaf_registers": len({name for name, _ in leaves.values()}), "masters": masters}
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=2, sort_keys=True)
        handle.write("\n")
    print(f"{len(roots)} registers, {len(cone)} cells in their cones, fed by {summary['leaf_registers']} registers")


if __name__ == "__main__":
    main()
