#!/usr/bin/env python3
"""Write a broken copy of one input of the ECO's exceptions: the register
list, the closed netlist or the derived set."""

import argparse
import os
import re
import sys


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def registers(source, target):
    """Drop the last register pattern of the ECO configuration."""
    with open(source) as handle:
        text = handle.read()
    match = re.search(r"^(registers\s*=\s*)(.*\S)\s+\S+\s*$", text, re.M)
    if not match:
        sys.exit(f"{source}: no register list of two patterns or more")
    write(target, text[:match.start()] + match.group(1) + match.group(2) + text[match.end():])


def netlist(source, target, register):
    """Connect a register's D input to a net that nothing drives."""
    with open(source) as handle:
        text = handle.read()
    name = re.escape("\\" + register) + r"\s+\("
    match = re.search(name + r"[^;]*?\.D\((?P<net>[^()]*)\)", text)
    if not match:
        sys.exit(f"{source}: no register {register} with a D input")
    write(target, text[:match.start("net")] + "eco_open" + text[match.end("net"):])


def exceptions(source, target):
    """Leave the first cell out of the derived set."""
    with open(source) as handle:
        lines = handle.readlines()
    cells = [number for number, line in enumerate(lines) if line.startswith("  {")]
    if not cells:
        sys.exit(f"{source}: no cell in the derived set")
    del lines[cells[0]]
    write(target, "".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["registers", "netlist", "exceptions"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--register", default="u_out_stage.conv_out_re[0]$_DFF_P_")
    args = parser.parse_args()
    if args.kind == "registers":
        registers(args.source, args.target)
    elif args.kind == "netlist":
        netlist(args.source, args.target, args.register)
    else:
        exceptions(args.source, args.target)


if __name__ == "__main__":
    main()
