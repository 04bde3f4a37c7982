#!/usr/bin/env python3
"""Find the cells of the closed slice that only the replaced conversion logic
uses, and write them as the exceptions of the ECO's frozen check."""

import argparse
import fnmatch
import json
import sys

from eco_cones import read_netlist, read_pins
from settings import read_ports, read_settings


def read_lef(paths):
    """Class of every macro and the names of its clock pins."""
    classes, clocks = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    clocks.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "CLASS" and macro and pin is None and macro not in classes:
                    classes[macro] = " ".join(words[1:])
                elif words[0] == "USE" and macro and pin and words[1] == "CLOCK":
                    clocks[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return classes, clocks


def toml_list(items):
    return "[" + ", ".join(f'"{item}"' for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the closed slice's final netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions and classes")
    parser.add_argument("--settings", required=True, help="the ECO configuration")
    parser.add_argument("--roots", required=True, help="the cones' JSON, which names the registers of the patch")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--toml", required=True, help="the frozen include of the sign-off configuration")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    register_patterns = settings["eco"]["registers"].split()
    sequential_patterns = settings["eco"]["sequential"].split()
    outputs = read_pins(args.lef)
    classes, clock_pins = read_lef(args.lef)
    assigns = {}
    cells = read_netlist(args.netlist, assigns)
    ports = dict(read_ports(args.netlist))

    # A chain's last flop can drive its scan output port through an assign.
    # The net then counts as a port.
    for port, net in assigns.items():
        if ports.get(port) != "output":
            sys.exit(f"{args.netlist}: assign to {port}, which is no output port")
        ports.setdefault(net, "output")

    def sequential(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in sequential_patterns)

    # NETS
    drivers, loads = {}, {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"{args.netlist}: {name} is a {master}, which no LEF describes")
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads.setdefault(net, []).append((name, pin))
            elif net in drivers:
                sys.exit(f"{args.netlist}: net {net} has two drivers, {drivers[net][0]} and {name}")
            else:
                drivers[net] = (name, pin)

    # REGISTERS OF THE PATCH
    registers = sorted(name for name, (master, _) in cells.items()
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in register_patterns))
    if not registers:
        sys.exit(f"{args.netlist}: no cell matches {' '.join(register_patterns)}")
    for name in registers:
        master, pins = cells[name]
        if not sequential(master):
            sys.exit(f"{args.netlist}: {name} is a {master}, not a register")
        if not pins.get("D"):
            sys.exit(f"{args.netlist}: register {name} has no D connection")
    with open(args.roots) as handle:
        patched = sorted(json.load(handle)["roots"])
    if patched != registers:
        only_closed = sorted(set(registers) - set(patched))
        only_patched = sorted(set(patched) - set(registers))
        sys.exit(f"the closed netlist has {len(registers)} registers of the patch and its cones "
                 f"{len(patched)}: only in the closed netlist {only_closed[:5]}, only in the cones {only_patched[:5]}")
    d_pins = {(name, "D") for name in registers}

    # CLOCK TREE
    # Back from every clock pin through buffers, inverters and clock gates
    clock_tree = set()
    stack = [cells[name][1][pin] for name, (master, pins) in cells.items()
             for pin in clock_pins.get(master, ()) if pin in pins]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, _ = drivers[net]
        master, pins = cells[name]
        clock_tree.add(name)
        followed = clock_pins[master] if sequential(master) else set(pins) - outputs[master]
        stack += [pins[pin] for pin in followed if pin in pins]

    # FAN-IN CONES
    # Only plain core cells can go. Registers, macros, tie cells and the clock
    # tree stop the walk, as do ports.
    def removable(name):
        master = cells[name][0]
        return classes.get(master) == "CORE" and not sequential(master) and name not in clock_tree

    cone, undriven = set(), set()
    stack = [cells[name][1]["D"] for name in registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            if ports.get(net) != "input":
                undriven.add(net)
            continue
        name, _ = drivers[net]
        if not removable(name):
            continue
        cone.add(name)
        master, pins = cells[name]
        stack += [input_net for pin, input_net in pins.items() if pin not in outputs[master]]
    if undriven:
        sys.exit(f"{args.netlist}: the cones reach undriven nets: {' '.join(sorted(undriven)[:10])}")

    # SHARED CELLS
    # A cell stays if any output has a load outside the set, a port among them.
    # Dropping one can leave its drivers with an outside load, so repeat.
    exceptions = set(cone)
    shared = {}

    def outside_load(name):
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin not in outputs[master]:
                continue
            if net in ports:
                return f"port {net}"
            for load in loads.get(net, []):
                if load[0] not in exceptions and load not in d_pins:
                    return f"{load[0]}/{load[1]}"
        return None

    changed = True
    while changed:
        changed = False
        for name in sorted(exceptions):
            load = outside_load(name)
            if load:
                exceptions.discard(name)
                shared[name] = load
                changed = True
    exceptions = sorted(exceptions)

    # Cells just outside the set that feed it, and why each stays
    border = {}
    for name in exceptions:
        master, pins = cells[name]
        for pin, net in pins.items():
            driver = drivers.get(net)
            if pin in outputs[master] or driver is None or driver[0] in border or driver[0] in exceptions:
                continue
            other = cells[driver[0]][0]
            if driver[0] in clock_tree:
                reason = "clock tree"
            elif sequential(other):
                reason = "register"
            elif classes.get(other) != "CORE":
                reason = classes.get(other, "unknown class")
            else:
                reason = f"drives {shared.get(driver[0]) or outside_load(driver[0])}"
            border[driver[0]] = {"master": other, "reason": reason}

    # RESULTS
    record = {
        "netlist": args.netlist,
        "registers": len(registers),
        "cone": len(cone),
        "shared": len(shared),
        "clock_tree": len(clock_tree),
        "count": len(exceptions),
        "cells": {name: cells[name][0] for name in exceptions},
        "border": dict(sorted(border.items())),
    }
    with open(args.json, "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")

    with open(args.tcl, "w") as handle:
        handle.write("set eco_exceptions {\n")
        for name in exceptions:
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")

    frozen = settings["frozen"]
    with open(args.toml, "w") as handle:
        handle.write(f"# Written by flow/eco_frozen.py from {args.netlist}\n")
        handle.write("[frozen]\n")
        handle.write(f'start = "{frozen["start"]}"\n')
        handle.write(f"keep = {toml_list(frozen['keep'].split())}\n")
        handle.write(f"except = {toml_list(exceptions)}\n")
        handle.write(f'reason = "{frozen["reason"]}"\n')
        handle.write("\n[[goal]]\n")
        handle.write('figure = "cells_removed"\n')
        handle.write(f"max = {len(exceptions)}\n")

    print(f"{len(registers)} registers, {len(cone)} cells in their cones, {len(shared)} of them shared, "
          f"{len(exceptions)} exceptions")


if __name__ == "__main__":
    main()
