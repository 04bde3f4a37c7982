#!/usr/bin/env python3
"""Write a copy of a placed DEF whose westmost macro is turned the wrong way."""

import os
import re
import sys

MACRO = re.compile(r"^(\s*- \S+ fakeram7_256x32 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(FN|N)\b")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.readlines()
    macros = [(int(re.search(r"\( (-?\d+) ", line).group(1)), number)
              for number, line in enumerate(lines) if MACRO.match(line)]
    if not macros:
        sys.exit(f"{source}: no macro to turn")
    _, number = min(macros)
    lines[number] = MACRO.sub(lambda m: m.group(1) + ("N" if m.group(2) == "FN" else "FN"), lines[number])
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
