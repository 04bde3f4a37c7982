#!/usr/bin/env python3
"""Power of a sign-off run by unit of the design, leakage by threshold voltage, and the hold buffers by the pin they pad."""

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

from cell_counts import threshold_of
from cell_growth import kind_of as step_of

# UNITS
# Synthesis keeps the hierarchy only in the names of registers, clock gates
# and memories. Its other cells are numbered, and go to the unit whose
# registers capture their output (see logic_units).
MAC = "MAC unit {}"
SLICE_UNITS = [
    (r"^gen_cmac\[(\d+)\]\.", MAC),
    (r"^u_weight_form\.", "weight forming"),
    (r"^u_gram_out\.", "Gram output"),
    (r"^u_out_stage\.", "output stage"),
    (r"^u_ctrl\.", "control"),
    (r"^(u_coef_store|u_wbuf\d|u_chbuf|u_gate_weight\d|u_gate_channel)\.|^(weight\d|channel)_read\[", "SRAM interface"),
]
TOP_UNITS = [
    (r"^u_ingress\.", "ingress"),
    (r"^u_scheduler\.", "scheduler"),
    (r"^u_inverse\.", "inversion engine"),
    (r"^u_bc_", "broadcast stages"),
    (r"^u_gram_reg\d+\.", "Gram registers"),
    (r"^u_gram_add", "Gram adders"),
    (r"^scan_hop\d+$", "scan hop buffers"),
]
STEP_ROWS = {
    "clock tree": "clock tree",
    "hold": "hold buffers",
    "timing repair": "timing repair",
    "design repair": "design repair",
    "port buffers": "port buffers",
    "taps": "taps and fill",
    "fill": "taps and fill",
}
UNNAMED = re.compile(r"^_\d+_$|^clockgate\$_\d+$")

LEVELS = {
    "slice": {
        "units": SLICE_UNITS,
        "rows": [MAC.format(n) for n in range(4)] + ["weight forming", "Gram output", "output stage", "control",
                                                     "SRAM interface", "SRAM macros"],
        # logic that feeds a memory's pins belongs to the memory's interface
        "macro_unit": "SRAM interface",
        "macro_row": "SRAM macros",
        "box_input": "memory input",
        "required": [MAC.format(n) for n in range(4)] + ["weight forming", "output stage", "control", "SRAM interface",
                                                         "SRAM macros", "clock tree", "hold buffers"],
    },
    "top": {
        "units": TOP_UNITS,
        "rows": ["slices", "ingress", "scheduler", "inversion engine", "broadcast stages", "Gram registers",
                 "Gram adders", "scan hop buffers"],
        "macro_unit": None,
        "macro_row": "slices",
        "box_input": "slice input",
        "required": ["slices", "ingress", "scheduler", "inversion engine", "broadcast stages", "clock tree"],
    },
}
TAIL_ROWS = ["clock tree", "hold buffers", "timing repair", "design repair", "port buffers", "taps and fill",
             "not attributed"]
SCAN_PINS = {"SI", "SE"}
TOLERANCE = 0.005


def fail(message):
    sys.exit(f"FAIL  {message}")


# INPUTS
def read_instances_tsv(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != header:
                    fail(f"{path}:1: header is not {' '.join(header)}")
                continue
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected: {line.strip()[:80]}")
            try:
                parts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number: {line.strip()[:80]}")
            if not all(math.isfinite(value) and value >= 0 for value in parts):
                fail(f"{path}:{number}: negative or not finite: {line.strip()[:80]}")
            if abs(sum(parts[:3]) - parts[3]) > 1e-9 + 1e-6 * parts[3]:
                fail(f"{path}:{number}: the parts do not add up to the total: {line.strip()[:80]}")
            rows.append((fields[0], fields[1], *parts))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not power or "power_mw" not in report.get("figures", {}):
        fail(f"{path}: no power figures")
    corner = None
    for item in power.get("items", []):
        match = re.search(r"corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            corner = match.group(1)
    if corner is None:
        fail(f"{path}: the power check names no corner")
    # A hardened block counts with the power of its own run.
    blocks = {}
    for note in power.get("notes", []):
        match = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            blocks[match.group(1)] = float(match.group(2))
    return report["figures"], corner, blocks


def read_config(path):
    """power.macro_mw of a sign-off configuration and the files that it includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    added = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        added.update(read_config(name))
    return added


def read_lef(paths):
    """Pin directions and uses of every master, and which masters are blocks."""
    pins, blocks = {}, set()
    for path in paths:
        macro = pin = None
        skipping = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] in ("BLOCK", "RING", "PAD"):
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                    pins[macro][pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    pins[macro][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins, blocks


def read_def_components(path):
    found = {}
    inside = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return found
            elif inside and words[:1] == ["-"] and len(words) > 2:
                found[words[1].replace("\\", "")] = words[2]
    fail(f"{path}: no COMPONENTS section")


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[().,{}]")


def read_netlist(path):
    """Instances with their masters and the nets on each pin, and the ports' directions."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
    instances, ports, aliases = {}, {}, {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            width = None
            for token in tokens[1:]:
                if token.startswith("["):
                    bounds = [int(value) for value in re.findall(r"\d+", token)]
                    width = range(min(bounds), max(bounds) + 1)
                elif token != ",":
                    name = token.lstrip("\\")
                    for bit in ([f"{name}[{index}]" for index in width] if width else [name]):
                        ports[bit] = head
        elif head == "assign":
            # a port driven straight from a net inside
            names = [token.lstrip("\\") for token in tokens[1:] if "'" not in token]
            for at, token in enumerate(names[1:], 1):
                if token.startswith("["):
                    names[at - 1] += token.replace(" ", "")
            names = [name for name in names if not name.startswith("[")]
            if len(names) == 1 and any("'" in token for token in tokens):
                continue
            if len(names) != 2:
                fail(f"{path}: cannot read {statement.strip()[:80]}")
            aliases[names[0]] = names[1]
        elif head in ("module", "wire", "endmodule", "reg", "supply0", "supply1"):
            pass
        elif len(tokens) > 2 and tokens[2] == "(":
            instances[tokens[1].lstrip("\\")] = (head, pin_nets(tokens[3:], path))
    if not instances:
        fail(f"{path}: no instances")
    for master, pins in instances.values():
        for nets in pins.values():
            nets[:] = [aliases.get(net, net) for net in nets]
    joined = {aliases.get(port, port) for port in ports}
    if len(joined) != len(ports):
        fail(f"{path}: a port is assigned straight from another port")
    return instances, {aliases.get(port, port): direction for port, direction in ports.items()}


def pin_nets(tokens, path):
    pins = {}
    at = 0
    while at < len(tokens):
        if tokens[at] != ".":
            at += 1
            continue
        if at + 2 >= len(tokens) or tokens[at + 2] != "(":
            fail(f"{path}: cannot read a pin connection near {' '.join(tokens[at:at + 4])}")
        pin = tokens[at + 1]
        depth, nets, at = 1, [], at + 3
        while depth:
            if at >= len(tokens):
                fail(f"{path}: unbalanced connection of pin {pin}")
            token = tokens[at]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token.startswith("[") and nets:
                nets[-1] += re.sub(r"\s", "", token)
            elif token not in ("{", "}", ",") and "'" not in token:
                nets.append(token.lstrip("\\"))
            at += 1
        pins[pin] = nets
    return pins


# CONNECTIVITY
class Design:
    def __init__(self, instances, ports, lef_pins, blocks):
        self.instances = instances
        self.blocks = blocks
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.clock_pins = set()
        for name, (master, pins) in instances.items():
            if master not in lef_pins:
                fail(f"no LEF gives the pins of {master} ({name})")
            for pin, nets in pins.items():
                if pin not in lef_pins[master]:
                    fail(f"{master} has no pin {pin} ({name})")
                direction, use = lef_pins[master][pin]
                if use in ("POWER", "GROUND"):
                    continue
                if use == "CLOCK":
                    self.clock_pins.add((name, pin))
                for net in nets:
                    if direction == "OUTPUT":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        # Registers and clock gates have a clock pin; memories and blocks are
        # boxes. Paths are followed through all other cells.
        self.boxes = {name for name, (master, _) in instances.items() if master in blocks}
        self.clocked = {name for name, _ in self.clock_pins}
        self.combinational = set(instances) - self.boxes - self.clocked
        self.pin_direction = {name: {pin: lef_pins[master][pin][0] for pin in pins}
                              for name, (master, pins) in instances.items()}

    def outputs(self, name):
        _, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.pin_direction[name][pin] == "OUTPUT" for net in nets]

    def inputs(self, name):
        _, pins = self.instances[name]
        return [(pin, net) for pin, nets in pins.items() if self.pin_direction[name][pin] != "OUTPUT"
                for net in nets]

    def order(self):
        """Combinational cells with every cell ahead of those that it drives."""
        waiting = {name: 0 for name in self.combinational}
        for name in self.combinational:
            for _, net in self.inputs(name):
                source = self.driver.get(net, (None, None))[0]
                if source in waiting:
                    waiting[name] += 1
        ready = [name for name, count in waiting.items() if not count]
        done = []
        while ready:
            name = ready.pop()
            done.append(name)
            for net in self.outputs(name):
                for load, _ in self.loads.get(net, []):
                    if load in waiting:
                        waiting[load] -= 1
                        if not waiting[load]:
                            ready.append(load)
        if len(done) != len(waiting):
            fail(f"{len(waiting) - len(done)} combinational cells lie on loops")
        return done


def named_unit(name, units):
    for pattern, label in units:
        match = re.search(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def gate_units(design, units):
    """Each unnamed clock gate takes the unit of most of the registers that it clocks."""
    found = {}

    def reached(name, seen):
        counts = collections.Counter()
        for net in design.outputs(name):
            for load, pin in design.loads.get(net, []):
                if load is None or load in seen:
                    continue
                seen.add(load)
                if load in design.combinational:
                    counts += reached(load, seen)
                elif (load, pin) in design.clock_pins:
                    unit = found.get(load) or named_unit(load, units)
                    if unit is None and load in design.clocked and UNNAMED.match(load):
                        unit = resolve(load)
                    if unit:
                        counts[unit] += 1
        return counts

    def resolve(name):
        if name not in found:
            found[name] = None
            counts = reached(name, {name})
            found[name] = counts.most_common(1)[0][0] if counts else None
        return found[name]

    for name in design.clocked:
        if UNNAMED.match(name):
            resolve(name)
    return found


def logic_units(design, unit_of, macro_unit):
    """Units of the registers that capture each combinational cell's output, and of those that launch its inputs.

    Scan and clock pins are left out, so that a chain or the tree ties no two
    units together. Memory inputs count for the memory's interface.
    """
    order = design.order()
    ahead = {}
    for name in reversed(order):
        labels = set()
        for net in design.outputs(name):
            for load, pin in design.loads.get(net, []):
                if load is None:
                    labels.add("port")
                elif load in design.combinational:
                    labels |= ahead[load]
                elif (load, pin) in design.clock_pins:
                    labels.add("clock")
                elif load in design.boxes:
                    labels.add(macro_unit or "port")
                elif pin in SCAN_PINS:
                    labels.add("scan")
                elif unit_of.get(load):
                    labels.add(unit_of[load])
        ahead[name] = labels
    behind = {}
    for name in order:
        labels = set()
        for _, net in design.inputs(name):
            source = design.driver.get(net, (None, None))[0]
            if source is None:
                labels.add("port")
            elif source in design.combinational:
                labels |= behind[source]
            elif source in design.boxes:
                labels.add(macro_unit or "port")
            elif unit_of.get(source):
                labels.add(unit_of[source])
        behind[name] = labels
    return ahead, behind


NOT_UNITS = {"port", "clock", "scan"}


def choose(ahead, behind):
    """One unit for a combinational cell: the capturing unit, or the launching one where several capture."""
    forward = ahead - NOT_UNITS
    backward = behind - NOT_UNITS
    if len(forward) == 1:
        return next(iter(forward))
    if forward:
        if len(backward) == 1:
            return next(iter(backward))
        common = forward & backward
        return next(iter(common)) if len(common) == 1 else None
    if ahead == {"clock"}:
        return "clock tree"
    return next(iter(backward)) if len(backward) == 1 else None


# HOLD BUFFERS
def clock_gate_of(design, name):
    """The clock gate nearest above a register, or None on the ungated tree."""
    _, pins = design.instances[name]
    nets = [nets[0] for pin, nets in pins.items() if (name, pin) in design.clock_pins and nets]
    if not nets:
        return None
    net = nets[0]
    while True:
        source = design.driver.get(net, (None, None))[0]
        if source is None or source not in design.combinational:
            return source
        net = design.inputs(source)[0][1]


def pin_kind(design, name, pin):
    if name is None:
        return "port"
    if name in design.boxes:
        return "box"
    return "SI" if pin == "SI" else "data"


def ends_of(design, name):
    """Pins of registers, boxes and ports that a cell's output reaches through logic."""
    found, stack, seen = set(), [name], {name}
    while stack:
        for net in design.outputs(stack.pop()):
            for load, pin in design.loads.get(net, []):
                if load in design.combinational:
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
                else:
                    found.add((load, pin, net))
    return found


def starts_of(design, name):
    found, stack, seen = set(), [name], {name}
    while stack:
        for _, net in design.inputs(stack.pop()):
            source = design.driver.get(net, (None, net))
            if source[0] in design.combinational:
                if source[0] not in seen:
                    seen.add(source[0])
                    stack.append(source[0])
            else:
                found.add(source)
    return found


def hold_cause(design, name, box_input):
    ends = ends_of(design, name)
    kinds = {pin_kind(design, load, pin) for load, pin, _ in ends}
    starts = starts_of(design, name)
    launched = {source for source, _ in starts}
    if len(kinds) != 1:
        return "pins of several kinds", ends
    kind = kinds.pop()
    if kind == "SI":
        if launched == {None}:
            return "scan input, from a scan port", ends
        captured = {clock_gate_of(design, load) for load, _, _ in ends}
        behind = {clock_gate_of(design, source) for source in launched if source}
        if captured == behind and len(captured) == 1:
            return "scan input, from a register behind the same clock gate", ends
        return "scan input, from a register behind another clock gate", ends
    if kind == "data":
        if launched == {None}:
            return "register data, from an input port", ends
        return "register data, from a register or macro", ends
    if kind == "box":
        return box_input, ends
    return "output port", ends


def chain_hops(design):
    """Every scan hop into an SI pin, by the clock gates of its two registers, and whether a hold buffer pads it."""
    hops = collections.Counter()
    for name in design.clocked:
        nets = design.instances[name][1].get("SI")
        if not nets:
            continue
        net, padded = nets[0], False
        while True:
            source = design.driver.get(net, (None, None))[0]
            if source not in design.combinational:
                break
            padded = padded or step_of(source) == "hold"
            net = design.inputs(source)[0][1]
        if source is None or source in design.boxes:
            kind = "from a port or macro"
        elif clock_gate_of(design, source) == clock_gate_of(design, name):
            kind = "behind the same clock gate"
        else:
            kind = "behind another clock gate"
        hops[kind, padded] += 1
    return hops


# TABLES
def list_table(title, header, rows, note=None):
    lines = [f".. rubric:: {title}", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    if note:
        lines += ["", note]
    return lines + [""]


def mw(watts):
    return f"{1e3 * watts:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder, with report.json and power/instances.tsv")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--config", required=True, help="the run's sign-off configuration, for power.macro_mw")
    parser.add_argument("--def", dest="def_path", help="default: the run's own layout/final.def")
    parser.add_argument("--netlist", help="default: the run's own layout/final.v")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the netlist")
    parser.add_argument("--hold-stage", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="stage DEFs in flow order; each hold buffer counts for the first that holds it")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="the run named in the tables' note")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    level = LEVELS[args.level]
    def_path = args.def_path or os.path.join(args.run, "layout", "final.def")
    netlist = args.netlist or os.path.join(args.run, "layout", "final.v")

    # INPUTS
    rows = read_instances_tsv(os.path.join(args.run, "power", "instances.tsv"))
    figures, corner, block_mw = read_report(os.path.join(args.run, "report.json"))
    added_mw = {**read_config(args.config), **block_mw}
    components = read_def_components(def_path)
    instances, ports = read_netlist(netlist)
    lef_pins, blocks = read_lef(args.lef)

    # The table must cover exactly the layout that the run measured.
    table_cells = {name: cell for name, cell, *_ in rows}
    if len(table_cells) != len(rows):
        fail(f"{args.run}: an instance is listed twice")
    missing = sorted(set(components) - set(table_cells))
    extra = sorted(set(table_cells) - set(components))
    if missing or extra:
        fail(f"{def_path} and the run's instances differ: {len(missing)} not in the run ({' '.join(missing[:3])}), "
             f"{len(extra)} not in the layout ({' '.join(extra[:3])})")
    changed = [name for name, cell in table_cells.items() if components[name] != cell]
    if changed:
        fail(f"{len(changed)} instances have another master in {def_path}, such as {changed[0]}")
    # The netlist leaves out the taps and fill.
    unnetted = [name for name in components if name not in instances and step_of(name) not in ("taps", "fill")]
    unplaced = sorted(set(instances) - set(components))
    if unnetted or unplaced:
        fail(f"{netlist} and {def_path} hold other cells, such as {(unnetted + unplaced)[0]}")

    # UNITS
    design = Design(instances, ports, lef_pins, blocks)
    unit_of = {name: named_unit(name, level["units"]) for name in instances}
    unit_of.update({name: unit for name, unit in gate_units(design, level["units"]).items() if unit})
    ahead, behind = logic_units(design, unit_of, level["macro_unit"])
    row_of = {}
    for name, cell in table_cells.items():
        step = step_of(name)
        if cell in blocks or cell in added_mw:
            row_of[name] = level["macro_row"]
        elif step in STEP_ROWS:
            row_of[name] = STEP_ROWS[step]
        elif unit_of.get(name):
            row_of[name] = unit_of[name]
        elif name in design.combinational and UNNAMED.match(name):
            row_of[name] = choose(ahead[name], behind[name]) or "not attributed"
        else:
            row_of[name] = "not attributed"

    # SUMS
    order = level["rows"] + TAIL_ROWS
    sums = {row: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for row in order}
    flavours = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        added = 1e-3 * added_mw.get(cell, 0.0)
        entry = sums[row_of[name]]
        entry[0] += 1
        for at, value in enumerate((internal, switching, leakage, added, total + added), 1):
            entry[at] += value
        if cell in blocks:
            flavour = level["macro_row"]
        elif step_of(name) in ("taps", "fill"):
            flavour = "taps and fill"
        else:
            flavour = threshold_of(cell) or "other"
        flavours[flavour][0] += 1
        flavours[flavour][1] += leakage
    totals = [sum(entry[at] for entry in sums.values()) for at in range(6)]

    # CHECKS
    faults = []
    for figure, at in (("power_mw", 5), ("internal_power_mw", 1), ("switching_power_mw", 2), ("leakage_power_mw", 3)):
        if figure not in figures:
            faults.append(f"report.json has no {figure}")
            continue
        value = 1e3 * totals[at]
        if abs(value - figures[figure]) > TOLERANCE * figures[figure]:
            faults.append(f"the instances give {figure} = {value:.3f}, the run {figures[figure]:.3f}")
    for row in level["required"]:
        if not sums[row][0]:
            faults.append(f"no cell falls in the row {row}")

    # HOLD BUFFERS
    stages = [(name, set(read_def_components(path))) for name, path in args.hold_stage]
    causes = collections.defaultdict(lambda: [collections.Counter(), set(), 0.0])
    power_of = {name: total for name, _, _, _, _, total in rows}
    for name in instances:
        if step_of(name) != "hold":
            continue
        cause, ends = hold_cause(design, name, level["box_input"])
        stage = next((stage for stage, names in stages if name in names), None)
        if stages and stage is None:
            faults.append(f"hold buffer {name} is in none of the stage DEFs")
        causes[cause][0][stage] += 1
        causes[cause][1] |= ends
        causes[cause][2] += power_of[name]
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        sys.exit(1)

    # REPORT
    whole = 1e-3 * figures["power_mw"]
    unit_rows = [[row, f"{entry[0]:,}", *map(mw, entry[1:6]), share(entry[5], whole)]
                 for row, entry in sums.items() if entry[0]]
    unit_rows.append(["total", f"{totals[0]:,}", *map(mw, totals[1:6]), share(totals[5], whole)])
    added_note = ", ".join(f"{master} {value:g} mW" for master, value in sorted(added_mw.items())
                           if master in set(table_cells.values()))
    lines = [f".. Generated by flow/power_breakdown.py from {args.source}. Do not edit.", ""]
    lines += list_table(
        f"{args.title}, corner {corner}, power in mW",
        ["unit", "cells", "internal", "switching", "leakage", "added", "total", "share"], unit_rows,
        "Added is power that the run counts for each instance beyond Liberty's "
        f"({added_note or 'none'}). Numbered cells of synthesis count for the unit whose registers capture "
        "their output, or launch their inputs where several units capture it.")
    leakage = totals[3]
    flavour_rows = [[flavour, f"{count:,}", mw(value), share(value, leakage),
                     f"{1e9 * value / count:,.1f}" if count else "-"]
                    for flavour, (count, value) in sorted(flavours.items(), key=lambda item: -item[1][1])]
    lines += list_table(f"Leakage by threshold voltage, corner {corner}",
                        ["cells", "count", "leakage mW", "share", "per cell nW"], flavour_rows)
    if causes:
        names = [stage for stage, _ in stages] if stages else []
        hold_rows = []
        for cause, (by_stage, ends, power) in sorted(causes.items(), key=lambda item: -sum(item[1][0].values())):
            hold_rows.append([cause, *[f"{by_stage[stage]:,}" for stage in names],
                              f"{sum(by_stage.values()):,}", f"{len(ends):,}", mw(power)])
        header = ["pin padded", *[f"added at {stage}" for stage in names], "hold buffers", "pins padded", "mW"]
        lines += list_table(f"Hold buffers by the pin that they pad, corner {corner}", header, hold_rows)
        hops = chain_hops(design)
        hop_rows = [[kind, f"{hops[kind, False] + hops[kind, True]:,}", f"{hops[kind, True]:,}"]
                    for kind in ("behind the same clock gate", "behind another clock gate", "from a port or macro")
                    if hops[kind, False] + hops[kind, True]]
        if hop_rows:
            lines += list_table("Scan hops into each register, by the clock gates of its two ends",
                                ["hop", "hops", "with a hold buffer"], hop_rows)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))

    for row in unit_rows:
        print(f"{row[0]:24s} {row[1]:>8s} {row[6]:>9s} mW {row[7]:>6s}")
    print(f"corner {corner}: {1e3 * totals[5]:.3f} mW from the instances, {figures['power_mw']:.3f} mW in the run")


if __name__ == "__main__":
    main()
