#!/usr/bin/env python3
"""Record of a metal-only ECO from the DEF before and after it and the stage's summary."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def sections(path):
    """The COMPONENTS and NETS statements of a DEF, each joined into one line."""
    found = {"COMPONENTS": [], "NETS": []}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in found and current is None:
                current = word
                continue
            if current and line.startswith("END " + current):
                current = None
                continue
            if current is None:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    if not found["COMPONENTS"] or not found["NETS"]:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    return found


def components(statements):
    cells = {}
    for text in statements:
        match = COMPONENT.match(text)
        if not match:
            sys.exit(f"cannot read the component '{text[:80]}'")
        name, master, rest = match.groups()
        place = PLACED.search(rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def nets(statements):
    """Each net's pins and its routing, split at the first '+'."""
    found = {}
    for text in statements:
        match = re.match(r"^-\s+(\S+)\s*(.*)$", text)
        if not match:
            sys.exit(f"cannot read the net '{text[:80]}'")
        name, rest = match.groups()
        head, _, wires = rest.partition("+")
        found[name] = (" ".join(sorted(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))), wires.strip())
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the start")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--summary", required=True, help="the ECO stage's summary")
    parser.add_argument("--plan", required=True, help="the spare stage's plan")
    parser.add_argument("--source", required=True, help="the build that the figures come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = sections(args.before)
    after = sections(args.after)
    cells_before = components(before["COMPONENTS"])
    cells_after = components(after["COMPONENTS"])
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    resized = sorted(n for n in cells_before if n in cells_after and cells_before[n][0] != cells_after[n][0])
    moved = sorted(n for n in cells_before if n in cells_after and cells_before[n][1] != cells_after[n][1])

    # SUMMARY OF THE STAGE
    summary = {}
    taken = []
    touched = set()
    free = collections.defaultdict(collections.Counter)
    with open(args.summary) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "taken" and len(words) == 5:
                taken.append(words[1:])
            elif words[0] == "touched" and len(words) == 2:
                touched.add(words[1])
            elif words[0] == "free" and len(words) == 3:
                cluster = re.match(r"^(spare_.*)_[a-z0-9]+_\d+$", words[2])
                if not cluster:
                    sys.exit(f"{args.summary}: no cluster in '{line.strip()}'")
                free[cluster.group(1)][words[1]] += 1
            elif len(words) == 2:
                summary[words[0]] = words[1]
            else:
                sys.exit(f"{args.summary}: cannot read '{line.strip()}'")
    for key in ("conversion_setup_ss_before_ps", "conversion_setup_ss_after_ps",
                "conversion_hold_ff_before_ps", "conversion_hold_ff_after_ps"):
        if key not in summary:
            sys.exit(f"{args.summary}: no {key}")

    clusters = []
    with open(args.plan) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "cluster":
                clusters.append((words[1], words[2]))
    if not clusters:
        sys.exit(f"{args.plan}: no clusters")

    # NETS WHOSE WIRES CHANGED
    nets_before = nets(before["NETS"])
    nets_after = nets(after["NETS"])
    new_nets = sorted(set(nets_after) - set(nets_before))
    gone_nets = sorted(set(nets_before) - set(nets_after))
    rerouted = sorted(n for n in nets_before if n in nets_after and nets_before[n][1] != nets_after[n][1])
    neighbours = [n for n in rerouted if n not in touched]
    untouched_touch = sorted(n for n in touched if n in nets_before and n not in rerouted)

    lines = [f"Metal-only ECO record from {args.source}", ""]
    lines.append(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            lines.append(f"  {label}: {' '.join(names[:10])}")
    lines.append(f"conversion paths, setup at SS: {summary['conversion_setup_ss_before_ps']} ps before, "
                 f"{summary['conversion_setup_ss_after_ps']} ps after")
    lines.append(f"conversion paths, hold at FF: {summary['conversion_hold_ff_before_ps']} ps before, "
                 f"{summary['conversion_hold_ff_after_ps']} ps after")
    lines.append("")
    used = collections.Counter(kind for _, _, _, kind in taken)
    lines.append(f"spares taken: {len(taken)} ({', '.join(f'{used[k]} {k}' for k in sorted(used))})")
    by_cluster = collections.Counter(re.sub(r"_[a-z0-9]+_\d+$", "", cell) for _, _, cell, _ in taken)
    lines.append("taken by cluster: " + ", ".join(f"{c} {n}" for c, n in sorted(by_cluster.items())))
    lines.append("")
    by_role = collections.Counter()
    for name, role in clusters:
        by_role[role] += sum(free.get(name, collections.Counter()).values())
    lines.append(f"spare gates left: {sum(by_role.values())} in {len(clusters)} clusters ("
                 + ", ".join(f"{role} {count}" for role, count in by_role.items()) + ")")
    lines.append("spare gates left by cluster:")
    for name, role in clusters:
        counts = free.get(name, collections.Counter())
        lines.append(f"  {name:18s} {role:8s} {sum(counts.values()):3d}  "
                     + " ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)))
    lines.append("")
    lines.append(f"nets new {len(new_nets)}, gone {len(gone_nets)}, rerouted {len(rerouted)} "
                 f"(touched by the change {len(rerouted) - len(neighbours)}, neighbours moved by the router "
                 f"{len(neighbours)})")
    if untouched_touch:
        lines.append(f"  touched but with the same wires: {' '.join(untouched_touch)}")
    if neighbours:
        lines.append("  neighbours: " + " ".join(neighbours))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    if added or removed or moved or resized:
        sys.exit("FAIL  the ECO changed cells of the start")


if __name__ == "__main__":
    main()
