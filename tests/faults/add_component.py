#!/usr/bin/env python3
"""Deliberate test bug: add one inverter to the metal ECO's final DEF, beside
the first spare inverter, as a change that needs a base layer would."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: add_component.py FINAL_DEF")
    target = sys.argv[1]
    with open(target) as handle:
        lines = handle.readlines()

    start = next((i for i, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    if start is None:
        sys.exit(f"{target}: no COMPONENTS section")
    pattern = re.compile(r"^\s*- (spare_\S+_invx1_0) (INVx1_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
    for line in lines[start + 1:]:
        match = pattern.match(line)
        if match:
            break
    else:
        sys.exit(f"{target}: no spare inverter to copy")
    name, master, x, y, orient = match.groups()

    # The copy stands one site west of the spare, over whatever is there.
    count = int(lines[start].split()[1])
    lines[start] = f"COMPONENTS {count + 1} ;\n"
    lines.insert(start + 1, f"    - added_by_fault {master} + PLACED ( {int(x) - 54} {y} ) {orient} ;\n")
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
