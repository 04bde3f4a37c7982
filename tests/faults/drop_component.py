#!/usr/bin/env python3
"""Deliberate test bug: take one inverter of the closed slice that the frozen
list does not except out of the ECO's final DEF, with its net connections."""

import re
import sys
import tomllib

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) ")


def components(lines):
    """Line number, name and master of every component."""
    found, inside = [], False
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                found.append((number, match.group(1), match.group(2)))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_component.py ECO_DEF START_DEF FROZEN_TOML")
    target, start, frozen = sys.argv[1:]
    with open(frozen, "rb") as handle:
        excepted = set(tomllib.load(handle)["frozen"]["except"])
    with open(start) as handle:
        closed = {name for _, name, _ in components(handle.readlines())}
    with open(target) as handle:
        lines = handle.readlines()

    candidates = sorted((name, number) for number, name, master in components(lines)
                        if master.startswith("INV") and name in closed and name.replace("\\", "") not in excepted)
    if not candidates:
        sys.exit(f"{target}: no inverter of the closed slice outside the frozen list")
    name, number = candidates[0]
    del lines[number]

    # COUNT AND CONNECTIONS
    pin = re.compile(r"\( " + re.escape(name) + r" \S+ \) ?")
    section = None
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            count = int(line.split()[1])
            lines[index] = f"COMPONENTS {count - 1} ;\n"
        elif line.startswith(("NETS ", "SPECIALNETS ")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section:
            lines[index] = pin.sub("", line)

    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"{target}: {name} taken out")


if __name__ == "__main__":
    main()
