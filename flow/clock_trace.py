#!/usr/bin/env python3
"""Walk a layout's clock network from its clock port and class each tree buffer by the sinks that it serves and by
the part of the clock structure that it belongs to."""

import argparse
import collections
import os
import re
import sys

from cell_growth import kind_of as step_of
from power_breakdown import fail, list_table, mw, read_instances_tsv, read_lef, read_netlist, share

CLASSES = [
    ("shared", "slice clock pins and spine sinks below"),
    ("slice branch", "slice clock pins alone below"),
    ("delay", "drives one tree cell and nothing else, spine sinks alone below"),
    ("spine branch", "drives more than one tree cell and no register or gate, spine sinks alone below"),
    ("leaf", "drives register or clock gate clock pins"),
    ("other pins", "other pins alone below (ports, data pins, logic)"),
    ("no load", "nothing below"),
    ("off the network", "named as a tree cell but not reached from the port"),
]

# Names that the trunk and local root scripts give their cells
STRUCTURE = [
    ("trunk", "H-tree buffers from the port to the taps", re.compile(r"^clk_trunk_")),
    ("slice pin buffer", "first buffer of a tap, drives the slice's clock pin alone", re.compile(r"^clk_tap_pin_\d+$")),
    ("tap root", "second buffer of a tap, root of the tap's local tree", re.compile(r"^clk_tap_root_(\d+)$")),
    ("local root", "root of a local tree beside its trunk node", re.compile(r"^clk_local_(\w+)$")),
    ("balancing delay", "delay chain right below a local root", re.compile(r"^clk_delay_(\w+?)_(?:\d+|eco)_\d+$")),
]
OTHER = ("other", "no structure name and outside the local trees")


def unescape(name):
    return name.replace("\\", "")


# INPUTS
def read_def(path):
    """Masters of the components, and the pins on each net."""
    components, nets = {}, {}
    section = name = None
    tokens = []

    def close(number):
        if len(tokens) % 4 or any(tokens[at] != "(" or tokens[at + 3] != ")" for at in range(0, len(tokens), 4)):
            fail(f"{path}:{number}: cannot read the pins of net {name}")
        nets[name] = {(None if tokens[at + 1] == "PIN" else unescape(tokens[at + 1]), tokens[at + 2])
                      for at in range(0, len(tokens), 4)}

    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if name is not None:
                    fail(f"{path}:{number}: net {name} has no end")
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-" and len(words) > 2:
                    components[unescape(words[1])] = words[2]
            elif words[0] == "-" and name is None:
                name, tokens = unescape(words[1]), []
                words = words[2:]
            if section == "NETS" and name is not None:
                ends = [at for at, word in enumerate(words) if word in ("+", ";")]
                tokens += words[:ends[0]] if ends else words
                if ends:
                    close(number)
                    name = None
    if not components or not nets:
        fail(f"{path}: no COMPONENTS or no NETS section")
    return components, nets


# CONNECTIVITY
class Network:
    def __init__(self, instances, ports, lef_pins, blocks):
        self.instances = instances
        self.pins = collections.defaultdict(set)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.role = {}
        for name, (master, pins) in instances.items():
            if master not in lef_pins:
                fail(f"no LEF gives the pins of {master} ({name})")
            directions = lef_pins[master]
            for pin, nets in pins.items():
                if pin not in directions:
                    fail(f"{master} has no pin {pin} ({name})")
                if directions[pin][1] in ("POWER", "GROUND"):
                    continue
                for net in nets:
                    self.pins[net].add((name, pin))
                    (self.drivers if directions[pin][0] == "OUTPUT" else self.loads)[net].append((name, pin))
            inputs = [pin for pin, (direction, use) in directions.items()
                      if direction == "INPUT" and use not in ("POWER", "GROUND")]
            outputs = [pin for pin, (direction, _) in directions.items() if direction == "OUTPUT"]
            clocks = {pin for pin, (_, use) in directions.items() if use == "CLOCK"}
            if master in blocks:
                self.role[name] = ("slice", set())
            elif clocks and "GCLK" in outputs:
                self.role[name] = ("gate", clocks)
            elif clocks:
                self.role[name] = ("register", clocks)
            elif len(inputs) == 1 and len(outputs) == 1:
                self.role[name] = ("tree", set())
            else:
                self.role[name] = ("logic", set())
        for port, direction in ports.items():
            self.pins[port].add((None, port))
            (self.drivers if direction == "input" else self.loads)[port].append((None, port))

    def outputs(self, name):
        _, pins = self.instances[name]
        return [net for pin, nets in pins.items() for net in nets if (name, pin) in self.drivers.get(net, [])]


def walk(network, port):
    """Tree cells and gates below the port, with the loads and depth of each."""
    children = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    depth = {None: (0, 0)}
    order, nets = [], []
    queue = collections.deque([(port, None)])
    seen = {port}
    while queue:
        net, parent = queue.popleft()
        nets.append(net)
        if len(network.drivers.get(net, [])) != 1:
            fail(f"clock net {net} has {len(network.drivers.get(net, []))} drivers")
        cells, gates = depth[parent]
        for load, pin in sorted(network.loads.get(net, []), key=lambda item: (item[0] or "", item[1])):
            role, clocks = network.role.get(load, ("port", set()))
            if role == "tree" or (role == "gate" and pin in clocks):
                if load in depth:
                    fail(f"{load} is reached twice from the port {port}")
                depth[load] = (cells + 1, gates) if role == "tree" else (cells, gates + 1)
                children[parent].append(load)
                order.append(load)
                for below in network.outputs(load):
                    if below not in seen:
                        seen.add(below)
                        queue.append((below, load))
            elif role == "register" and pin in clocks:
                sinks[parent].append(("register", load, pin))
            elif role == "slice":
                sinks[parent].append(("slice", load, pin))
            else:
                sinks[parent].append(("other", load, pin))
    return order, children, sinks, depth, nets


def served(order, children, sinks, network):
    """Kinds of sink below each cell: slice pins, spine sinks (registers and gates) and other pins."""
    below = collections.defaultdict(set)
    for name in reversed(order):
        kinds = below[name]
        for kind, _, _ in sinks[name]:
            kinds.add("spine" if kind == "register" else kind)
        for child in children[name]:
            kinds |= below[child]
            if network.role[child][0] == "gate":
                kinds.add("spine")
    return below


def class_of(name, below, children, sinks, network):
    kinds = below[name] & {"slice", "spine"}
    direct = [kind for kind, _, _ in sinks[name]]
    gates = [child for child in children[name] if network.role[child][0] == "gate"]
    if kinds == {"slice", "spine"}:
        return "shared"
    if kinds == {"slice"}:
        return "slice branch"
    if kinds == {"spine"}:
        if "register" in direct or gates:
            return "leaf"
        if len(children[name]) == 1 and not direct:
            return "delay"
        return "spine branch"
    return "other pins" if below[name] else "no load"


def structure_of(name):
    for kind, _, pattern in STRUCTURE:
        if pattern.match(name):
            return kind
    return None


def local_group(name):
    """The local tree that a root buffer or a delay cell names, or None."""
    for kind, _, pattern in STRUCTURE:
        match = pattern.match(name)
        if match and kind == "tap root":
            return f"tap_{match.group(1)}"
        if match and kind in ("local root", "balancing delay"):
            return match.group(1)
    return None


def root_name(group):
    match = re.match(r"^tap_(\d+)$", group)
    return f"clk_tap_root_{match.group(1)}" if match else f"clk_local_{group}"


def trees_below(order, parent_of, network):
    """Local tree of every cell and gate below a local root, keyed by the tree's group."""
    group = {}
    for name in order:
        if structure_of(name) in ("tap root", "local root") and network.role[name][0] == "tree":
            group[name] = local_group(name)
        elif parent_of[name] in group:
            group[name] = group[parent_of[name]]
    return group


def driver_class(parent, class_of_cell):
    return "port" if parent is None else class_of_cell.get(parent, "clock gate")


def span(values):
    return f"{min(values)} to {max(values)}" if values else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the run's final DEF")
    parser.add_argument("--netlist", required=True, help="the run's final Verilog netlist")
    parser.add_argument("--power", required=True, help="the run's instance power (power/instances.tsv)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the netlist")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="the run named in the tables' note")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # INPUTS
    rows = read_instances_tsv(args.power)
    power = {name: (cell, total) for name, cell, _, _, _, total in rows}
    components, def_nets = read_def(args.def_path)
    instances, ports = read_netlist(args.netlist)
    lef_pins, blocks = read_lef(args.lef)
    if ports.get(args.port) != "input":
        fail(f"{args.netlist}: no input port {args.port}")

    # WALK
    network = Network(instances, ports, lef_pins, blocks)
    order, children, sinks, depth, nets = walk(network, args.port)
    below = served(order, children, sinks, network)
    tree = [name for name in order if network.role[name][0] == "tree"]
    gates = [name for name in order if network.role[name][0] == "gate"]

    # CHECKS
    # Each clock net must carry the same pins in both views, so a cut or a
    # moved pin in either one stops the trace.
    faults = []
    for name in order:
        if name not in components:
            faults.append(f"{name} is in {args.netlist} but not in {args.def_path}")
        elif components[name] != instances[name][0]:
            faults.append(f"{name} is {instances[name][0]} in {args.netlist} and {components[name]} in {args.def_path}")
        if name not in power:
            faults.append(f"{name} is on the clock network but not in {args.power}")
        elif power[name][0] != instances[name][0]:
            faults.append(f"{name} is {instances[name][0]} in {args.netlist} and {power[name][0]} in {args.power}")
    for net in nets:
        if net not in def_nets:
            faults.append(f"clock net {net} is not in {args.def_path}")
            continue
        only_netlist = sorted(network.pins[net] - def_nets[net], key=str)
        only_def = sorted(def_nets[net] - network.pins[net], key=str)
        for where, pins in ((args.netlist, only_netlist), (args.def_path, only_def)):
            if pins:
                shown = " ".join(f"{cell or 'PIN'}/{pin}" for cell, pin in pins[:3])
                faults.append(f"clock net {net} has {len(pins)} pins only in {where} ({shown})")
    slices = {name for name, (master, _) in instances.items() if master in blocks}
    reached = {load for loads in sinks.values() for kind, load, _ in loads if kind == "slice"}
    if not reached:
        faults.append(f"the walk from {args.port} reaches no slice pin")
    for name in sorted(slices - reached):
        faults.append(f"the walk from {args.port} does not reach {name}")

    # A delay cell must hang from the root of the tree that it names through
    # delay cells alone, and no trunk, tap or root cell may sit inside a local
    # tree, or the rows by local tree would mix two trees.
    parent_of = {child: parent for parent, names in children.items() for child in names}
    group_of = trees_below(order, parent_of, network)
    for name in tree:
        kind = structure_of(name)
        if kind == "balancing delay":
            above = parent_of[name]
            while above is not None and structure_of(above) == "balancing delay":
                above = parent_of[above]
            if above != root_name(local_group(name)):
                faults.append(f"{name} is a delay cell of {local_group(name)} but hangs from {above or 'the port'}, "
                              f"not from {root_name(local_group(name))}")
        elif kind and parent_of[name] in group_of:
            faults.append(f"{name} lies inside the local tree of {group_of[parent_of[name]]}")
        loads = [sink for sink, _, _ in sinks[name]]
        if kind == "slice pin buffer" and (children[name] or loads != ["slice"]):
            faults.append(f"{name} drives {len(sinks[name])} pins and {len(children[name])} cells, "
                          f"not one slice clock pin alone")
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        sys.exit(1)

    # CLASSES
    named = {name for name in power if step_of(name) == "clock tree" or structure_of(name)}
    class_of_cell = {name: class_of(name, below, children, sinks, network) for name in tree}
    class_of_cell.update({name: "off the network" for name in named - set(tree)})
    leaf_sinks = {name: len(sinks[name]) + sum(network.role[child][0] == "gate" for child in children[name])
                  for name, kind in class_of_cell.items() if kind == "leaf"}
    table = {kind: [0, collections.Counter(), 0.0] for kind, _ in CLASSES}
    for name, kind in class_of_cell.items():
        entry = table[kind]
        entry[0] += 1
        entry[1][power[name][0].split("_ASAP7")[0]] += 1
        entry[2] += power[name][1]
    cells = sum(entry[0] for entry in table.values())
    total = sum(entry[2] for entry in table.values())
    on_tree = set(tree)
    expected = [total_w for name, _, _, _, _, total_w in rows if name in on_tree or name in named]
    if cells != len(expected) or abs(total - sum(expected)) > 1e-9 * sum(expected):
        fail(f"the classes hold {cells} cells and {mw(total)} mW, the instance power {len(expected)} tree cells "
             f"and {mw(sum(expected))} mW")
    named_power = sum(power[name][1] for name in named)
    unnamed = sorted(on_tree - named)

    # STRUCTURE
    roots = [name for name in tree if structure_of(name) in ("tap root", "local root")]
    roots.sort(key=lambda name: (structure_of(name) != "tap root", depth[name][0],
                                 [int(word) if word.isdigit() else word for word in re.split(r"(\d+)", name)]))
    trees = {group_of[name]: name for name in roots}
    part_of_cell = {}
    for name, kind in class_of_cell.items():
        if kind == "off the network":
            part_of_cell[name] = kind
        else:
            part_of_cell[name] = structure_of(name) or (f"local tree {group_of[name]}" if name in group_of
                                                        else OTHER[0])
    parts = {kind: [0, collections.Counter(), 0.0] for kind in part_of_cell.values()}
    for name, kind in part_of_cell.items():
        entry = parts[kind]
        entry[0] += 1
        entry[1][power[name][0].split("_ASAP7")[0]] += 1
        entry[2] += power[name][1]
    structured = any(structure_of(name) for name in class_of_cell)
    local = {group: {"delay": [0, 0.0], "tree": [0, 0.0], "gates": 0, "registers": 0, "depth": []}
             for group in trees}
    for name, group in group_of.items():
        if name in trees.values():
            continue
        if network.role[name][0] == "gate":
            local[group]["gates"] += 1
            continue
        entry = local[group]["delay" if structure_of(name) == "balancing delay" else "tree"]
        entry[0] += 1
        entry[1] += power[name][1]
    for parent, loads in sinks.items():
        if parent in group_of:
            registers = [load for kind, load, _ in loads if kind == "register"]
            local[group_of[parent]]["registers"] += len(registers)
            local[group_of[parent]]["depth"] += [depth[parent][0] - depth[trees[group_of[parent]]][0]] * len(registers)

    # DEPTH
    slice_depth = {}
    register_depth = collections.defaultdict(list)
    for parent, loads in sinks.items():
        for kind, load, pin in loads:
            if kind == "slice":
                slice_depth[load, pin] = depth[parent][0]
            elif kind == "register":
                register_depth[depth[parent][1]].append(depth[parent][0])
    gate_depth = [depth[name][0] for name in gates]

    # REPORT
    class_rows = []
    for kind, meaning in CLASSES:
        count, masters, watts = table[kind]
        if not count:
            continue
        by_master = ", ".join(f"{master} {number:,}" for master, number in sorted(masters.items()))
        sizes = "-"
        if kind == "leaf":
            values = list(leaf_sinks.values())
            sizes = f"{min(values)} / {sum(values) / len(values):.1f} / {max(values)}"
        class_rows.append([kind, meaning, f"{count:,}", by_master, mw(watts), share(watts, total), sizes])
    class_rows.append(["total", "", f"{cells:,}", "", mw(total), share(total, total), ""])
    part_rows = []
    meanings = [(kind, meaning) for kind, meaning, _ in STRUCTURE]
    meanings += [(f"local tree {group}", f"below {root} and its delay cells") for group, root in trees.items()]
    meanings += [OTHER, CLASSES[-1]]
    for kind, meaning in meanings:
        if kind not in parts:
            continue
        count, masters, watts = parts[kind]
        by_master = ", ".join(f"{master} {number:,}" for master, number in sorted(masters.items()))
        part_rows.append([kind, meaning, f"{count:,}", by_master, mw(watts), share(watts, total)])
    part_rows.append(["total", "", f"{sum(entry[0] for entry in parts.values()):,}", "",
                      mw(sum(entry[2] for entry in parts.values())), share(total, total)])
    tree_rows = []
    for group, root in trees.items():
        entry = local[group]
        tree_rows.append([group, root, f"{entry['delay'][0]:,}", mw(entry["delay"][1]), f"{entry['tree'][0]:,}",
                          mw(entry["tree"][1]), f"{entry['gates']:,}", f"{entry['registers']:,}",
                          span(entry["depth"])])
    drivers = collections.Counter()
    others = []
    for parent, loads in sinks.items():
        for kind, load, pin in loads:
            drivers[kind, driver_class(parent, class_of_cell)] += 1
            if kind == "other":
                others.append(f"{load or 'port'}/{pin}")
    gate_power = collections.Counter()
    for name in gates:
        above = driver_class(parent_of[name], class_of_cell)
        drivers["gate", above] += 1
        gate_power[above] += power[name][1]

    # Delay cells in a row make one chain, counted from its first cell.
    chains = collections.Counter()
    for name, kind in class_of_cell.items():
        if kind == "delay" and class_of_cell.get(parent_of[name]) != "delay":
            length = 0
            while class_of_cell.get(name) == "delay":
                length, name = length + 1, children[name][0]
            chains[length] += 1
    gated_delays = sum(1 for name, kind in class_of_cell.items() if kind == "delay" and depth[name][1])

    lines = [f".. Generated by flow/clock_trace.py from {args.source}. Do not edit.", ""]
    note = (f"Sinks per leaf count the register and clock gate clock pins that it drives (least / mean / most). "
            f"The tree cells of the run's instance power draw {mw(named_power)} mW in {len(named):,} cells.")
    if chains:
        note += (f" The cells of class delay make {sum(chains.values()):,} chains of {min(chains)} to "
                 f"{max(chains)} cells, and {gated_delays:,} of the cells lie below a clock gate.")
    if unnamed:
        note += (f" The walk also passes {len(unnamed):,} buffers or inverters not named as tree cells "
                 f"(such as {unnamed[0]}), which count in their class.")
    note += (" Class shared is the one that earlier traces called trunk, renamed because trunk now names the "
             "H-tree buffers in the table by structure.")
    lines += list_table(args.title, ["class", "serves", "cells", "masters", "mW", "share", "sinks per leaf"],
                        class_rows, note)
    labels = {"slice": "slice clock pins", "register": "register clock pins", "gate": "clock gates",
              "other": "other pins"}
    sink_rows = []
    for kind in labels:
        for (sink, above), count in sorted(drivers.items(), key=lambda item: -item[1]):
            if sink == kind:
                sink_rows.append([labels[kind], above, f"{count:,}", mw(gate_power[above]) if kind == "gate" else "-"])
    note = "The clock gates are walked through and are not tree cells."
    if others:
        note += f" The other pins are {', '.join(others[:5])}{' and more' if len(others) > 5 else ''}."
    lines += list_table(f"Sinks of the clock network from the port {args.port}", ["sink", "driven by", "count", "mW"],
                        sink_rows, note)
    depth_rows = [[f"{name}/{pin}", f"{value}"] for (name, pin), value in sorted(slice_depth.items())]
    for passed, values in sorted(register_depth.items()):
        label = {0: "registers, ungated", 1: "registers behind a clock gate"}.get(passed,
                                                                               f"registers behind {passed} clock gates")
        depth_rows.append([f"{label} ({len(values):,})", span(values)])
    depth_rows.append([f"clock gates ({len(gates):,})", span(gate_depth)])
    lines += list_table(f"Depth from the port {args.port} in tree cells", ["pin", "tree cells"], depth_rows,
                        "Depth counts the buffers and inverters from the port down to the cell that drives the pin. "
                        "Clock gates on the way are not counted.")
    if structured:
        note = (f"The {cells:,} cells of the first table, classed by name and by the local root above them. A local "
                f"tree's row holds the tree cells below its root other than its delay cells.")
    else:
        note = ("No tree cell carries a structure name (clk_trunk_*, clk_tap_pin_*, clk_tap_root_*, "
                f"clk_local_* or clk_delay_*), so the structure classes are empty and all {cells:,} cells count as "
                f"other.")
    lines += list_table(f"Clock tree from the port {args.port} by structure, in mW",
                        ["class", "holds", "cells", "masters", "mW", "share"], part_rows, note)
    if tree_rows:
        lines += list_table("Local trees below their root buffers, in mW",
                            ["local tree", "root", "delay cells", "delay mW", "tree cells", "tree mW", "clock gates",
                             "register pins", "depth below the root"], tree_rows,
                            "Depth counts the tree cells from below the root to the cell that drives a register "
                            "pin, delay cells included. Each root buffer's own power counts under local root or "
                            "tap root.")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))

    for row in class_rows:
        print(f"{row[0]:16s} {row[2]:>7s} {row[4]:>8s} mW {row[5]:>7s}  {row[3]}")
    for row in sink_rows:
        print(f"{row[0]:20s} {row[1]:14s} {row[2]:>7s} {row[3]}")
    for row in part_rows:
        print(f"{row[0]:22s} {row[2]:>7s} {row[4]:>8s} mW {row[5]:>7s}  {row[3]}")
    for row in tree_rows:
        print(f"{row[0]:12s} {row[1]:22s} delay {row[2]:>3s} {row[3]:>7s} mW  tree {row[4]:>5s} {row[5]:>7s} mW  "
              f"gates {row[6]:>4s}  registers {row[7]:>6s}  depth {row[8]}")
    if not structured:
        print("no structure cells found, the structure classes are empty")
    print(f"named tree cells {len(named):,} at {mw(named_power)} mW, classed {cells:,} at {mw(total)} mW")


if __name__ == "__main__":
    main()
