"""Measure the outside part of every slice pin in the flat run against the slice's port budgets."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Interfaces as the port budgets group them, by pin name
INTERFACES = [
    ("broadcast, inverse", re.compile(r"^(bc_|inv_)")),
    ("reset", re.compile(r"^rst_n$")),
    ("Gram partial", re.compile(r"^gram_")),
    ("antenna bus", re.compile(r"^ant_")),
    ("scan enable", re.compile(r"^scan_en$")),
    ("scan in", re.compile(r"^scan_in")),
    ("scan out", re.compile(r"^scan_out")),
]

# The scan enable is held by case analysis in mode func, so it has no path there.
HELD = {("func", "scan_en")}

DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[\d.]+) (.+)$")
PORTS = re.compile(r"^set (\w+) \[get_ports \{(.+)\}\]$")


def interface_of(pin):
    for name, pattern in INTERFACES:
        if pattern.search(pin):
            return name
    return None


def read_budgets(files):
    """(direction, max or min) -> [(port pattern, ps)] from the slice's SDC files of one mode, in order."""
    groups = {}
    budgets = defaultdict(list)
    lines = [line for sdc in files for line in sdc.read_text().splitlines()]
    for line in lines:
        line = line.split(";#")[0].strip()
        match = PORTS.match(line)
        if match:
            groups[match.group(1)] = match.group(2).split()
            continue
        match = DELAY.match(line)
        if not match:
            continue
        direction, side, value, target = match.groups()
        if target.startswith("$"):
            names = groups[target[1:]]
        else:
            names = re.fullmatch(r"\[get_ports \{(.+)\}\]", target).group(1).split()
        for name in names:
            pattern = re.compile("^" + re.escape(name).replace(r"\*", ".*") + "$")
            budgets[(direction, side)].append((pattern, float(value)))
    if not budgets:
        raise ValueError(f"no port delays in {' '.join(map(str, files))}")
    return budgets


def budget_of(budgets, direction, side, pin):
    """The last delay set on the pin, as the timer keeps it."""
    for pattern, value in reversed(budgets[(direction, side)]):
        if pattern.match(pin):
            return value
    return None


def read_session(path):
    """Session words, references and the worst path through each pin."""
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("session "):
        raise ValueError(f"{path}: no session line")
    _, mode, corner, side, period = lines[0].split()
    references = {}
    pins = []
    index = 1
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] == "reference":
            references[words[1]] = (float(words[3]), float(words[4]))
            index += 1
        elif words and words[0] == "pin":
            text = []
            index += 1
            while index < len(lines) and not re.match(r"^(pin|reference) ", lines[index]):
                text.append(lines[index])
                index += 1
            body = "\n".join(text).strip()
            checks = json.loads(body)["checks"] if body else []
            pins.append((words[1], words[2], words[3], checks[0] if checks else None))
        else:
            raise ValueError(f"{path}: cannot read line {index + 1}: {lines[index][:80]}")
    return mode, corner, side, float(period), references, pins


def outside_part(instance, direction, side, period, reference, path):
    """The outside part of one pin in ps, with the edge net counted on the side that hurts the budget."""
    early, late = reference
    points = [(point["pin"], point["arrival"] * 1e12) for point in path["source_path"] if "pin" in point]
    inside = [name.startswith(instance + "/") for name, _ in points]
    slack = path["slack"] * 1e12
    if direction == "input":
        crossings = [k for k in range(1, len(points)) if inside[k] and not inside[k - 1]]
        if not crossings:
            raise ValueError(f"{instance}: path {path['startpoint']} to {path['endpoint']} does not enter")
        k = crossings[-1]
        if side == "max":
            return points[k][1] - late
        return points[k - 1][1] - early
    crossings = [k for k in range(len(points) - 1) if inside[k] and not inside[k + 1]]
    if not crossings:
        raise ValueError(f"{instance}: path {path['startpoint']} to {path['endpoint']} does not leave")
    k = crossings[0]
    if side == "max":
        return period + early - (points[k][1] + slack)
    return late - (points[k + 1][1] - slack)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", type=Path, help="pin path files of the flat sessions")
    parser.add_argument("--func-sdc", nargs="+", type=Path, required=True,
                        help="the slice's constraint files of mode func, as sign-off reads them")
    parser.add_argument("--shift-sdc", nargs="+", type=Path, required=True,
                        help="the slice's constraint files of mode shift")
    parser.add_argument("--out", type=Path, required=True, help="text summary")
    parser.add_argument("--rst", type=Path, help="tables for the port budgets document")
    parser.add_argument("--run", default="", help="name of the run, for the tables' note")
    args = parser.parse_args()

    budgets = {"func": read_budgets(args.func_sdc), "shift": read_budgets(args.shift_sdc)}
    worst = {}
    failures = []
    untimed = []
    counted = 0
    instances = set()
    for path in args.sessions:
        if not path.exists():
            failures.append(f"{path}: missing")
            continue
        mode, corner, side, period, references, pins = read_session(path)
        if not pins:
            failures.append(f"{path}: no pins")
        for instance, pin, direction, found in pins:
            instances.add(instance)
            base = re.sub(r"\[.*", "", pin)
            interface = interface_of(pin)
            if interface is None:
                failures.append(f"{mode} {corner}: {instance}/{pin} belongs to no interface")
                continue
            if mode == "shift" and not interface.startswith("scan"):
                continue
            budget = budget_of(budgets[mode], direction, side, pin)
            if budget is None:
                failures.append(f"{mode} {corner}: {instance}/{pin} has no {side} budget")
                continue
            if found is None:
                if (mode, base) not in HELD:
                    untimed.append(f"{mode} {corner} {side}: {instance}/{pin}")
                continue
            value = outside_part(instance, direction, side, period, references[instance], found)
            counted += 1
            key = (f"{interface}, {mode}", side, instance)
            excess = value - budget if side == "max" else budget - value
            if key not in worst or excess > worst[key][2]:
                worst[key] = (value, budget, excess, pin)
            if excess > 0:
                failures.append(f"{mode} {corner} {side}: {instance}/{pin} outside part {value:.1f} ps"
                                f" against {budget:.0f} ps")

    instances = sorted(instances, key=lambda name: [int(part) if part.isdigit() else part
                                                     for part in re.split(r"(\d+)", name)])
    lines = [f"pins measured: {counted}; pins without a path: {len(untimed)}; outside a budget: "
             f"{sum(1 for text in failures if 'outside part' in text)}"]
    for (interface, side, instance), (value, budget, excess, pin) in sorted(worst.items()):
        lines.append(f"{interface:28s} {side} {instance:10s} {value:8.1f} ps against {budget:6.0f} ps"
                     f" ({-excess:+.1f}), {pin}")
    lines += [f"UNTIMED  {text}" for text in untimed]
    lines += [f"FAIL  {text}" for text in failures]
    verdict = not failures and not untimed and counted > 0
    lines.append(f"{'PASS' if verdict else 'FAIL'}  port budgets: {counted} pin paths,"
                 f" {len(failures)} failures, {len(untimed)} pins without a path")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-min(len(lines), 12):]))

    if args.rst:
        write_tables(args.rst, worst, instances, args.run)
    return 0 if verdict else 1


def write_tables(path, worst, instances, run):
    interfaces = sorted({key[0] for key in worst}, key=lambda name: (
        [entry[0] for entry in INTERFACES].index(name.rsplit(", ", 1)[0]), name))
    text = [f".. Generated by flow/flat_budgets.py from {run or 'the flat timing run'}.",
            ".. Do not edit. make flat-timing-report writes it again.", ""]
    for side, title in (("max", "Setup at SS: outside part against the maximum (ps)"),
                        ("min", "Hold at FF: outside part against the minimum (ps)")):
        text += [f".. rubric:: {title}", "", ".. list-table::", "   :header-rows: 1", "",
                 "   * - interface", "     - budget"]
        text += [f"     - ``{instance}``" for instance in instances]
        for interface in interfaces:
            cells = [worst.get((interface, side, instance)) for instance in instances]
            budgets = {cell[1] for cell in cells if cell}
            if not budgets:
                continue
            text += [f"   * - {interface}", f"     - {'/'.join(f'{value:.0f}' for value in sorted(budgets))}"]
            text += [f"     - {cell[0]:.1f}" if cell else "     - no path" for cell in cells]
        text.append("")
    path.write_text("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
