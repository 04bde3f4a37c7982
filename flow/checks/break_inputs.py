#!/usr/bin/env python3
"""Make broken copies of real inputs for the negative tests of the checks."""

import argparse
import json
import pathlib
import re
import sys


def write(path, text):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def chain_length(args):
    with open(args.source) as handle:
        chains = json.load(handle)
    chain = chains["chains"][args.chain]
    chain["length"] += 1
    write(args.out, json.dumps(chains, indent=1))
    print(f"chain {args.chain} described as {chain['length']} flops long")


def chain_link(args):
    """Tie the scan input of the middle flop of one chain low."""
    with open(args.chains) as handle:
        chain = json.load(handle)["chains"][args.chain]
    name = chain["cells"][len(chain["cells"]) // 2].replace("\\", "")
    lines = pathlib.Path(args.source).read_text().split("\n")
    start = [i for i, line in enumerate(lines) if line.split()[1:2] == ["\\" + name] or line.split()[1:2] == [name]]
    if len(start) != 1:
        sys.exit(f"cannot find the flop {name} in {args.source}")
    for index in range(start[0], min(start[0] + 20, len(lines))):
        if lines[index].lstrip().startswith(".SI("):
            end = ")" + lines[index].rstrip().split(")", 1)[1]
            lines[index] = lines[index][:lines[index].index(".SI(")] + ".SI(1'b0" + end
            break
    else:
        sys.exit(f"the flop {name} has no SI connection in {args.source}")
    write(args.out, "\n".join(lines))
    print(f"scan input of {name} tied low, chain {args.chain} cut")


def drop_line(args):
    """Remove the one line that holds text, such as a reset assignment."""
    lines = pathlib.Path(args.source).read_text().split("\n")
    found = [i for i, line in enumerate(lines) if args.text in line]
    if len(found) != 1:
        sys.exit(f"'{args.text}' is on {len(found)} lines of {args.source}, not one")
    del lines[found[0]]
    write(args.out, "\n".join(lines))
    print(f"line {found[0] + 1} of {args.source} removed")


def hold_flop(args):
    """Feed one flop its own value through a new inverter, away from the reset logic of its D input."""
    lines = pathlib.Path(args.source).read_text().split("\n")
    start = [i for i, line in enumerate(lines)
             if len(line.split()) > 2 and args.flop in line.split()[1] and line.split()[2].startswith("(")]
    if len(start) != 1:
        sys.exit(f"'{args.flop}' names {len(start)} instances in {args.source}, not one")
    name = lines[start[0]].split()[1]
    end = next((i for i in range(start[0], len(lines)) if ");" in lines[i]), None)
    if end is None:
        sys.exit(f"the instance {args.flop} has no end in {args.source}")
    block = "\n".join(lines[start[0]:end + 1])
    output = re.search(r"\.QN\(\s*([^()]*?)\s*\)", block)
    data = re.search(r"\.D\(\s*[^()]*?\s*\)", block)
    if not output or not data:
        sys.exit(f"the instance {args.flop} has no QN and D connections in {args.source}")
    net = output.group(1) + (" " if output.group(1).startswith("\\") else "")
    block = block[:data.start()] + ".D(reset_cut_hold)" + block[data.end():]
    hold = ["  wire reset_cut_hold;", f"  {args.inverter} reset_cut_inverter (.A({net}), .Y(reset_cut_hold));"]
    lines[start[0]:end + 1] = hold + block.split("\n")
    write(args.out, "\n".join(lines))
    print(f"{name} holds its own value, cut off from its reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    length = commands.add_parser("chain-length", help="describe one chain a flop too long")
    length.add_argument("source")
    length.add_argument("out")
    length.add_argument("--chain", type=int, default=1)
    link = commands.add_parser("chain-link", help="cut one chain in a netlist")
    link.add_argument("source")
    link.add_argument("out")
    link.add_argument("--chains", required=True)
    link.add_argument("--chain", type=int, default=1)
    drop = commands.add_parser("drop-line", help="remove one line of a source file")
    drop.add_argument("source")
    drop.add_argument("out")
    drop.add_argument("--text", required=True)
    hold = commands.add_parser("hold-flop", help="cut one flop of a netlist off from its reset")
    hold.add_argument("source")
    hold.add_argument("out")
    hold.add_argument("--flop", required=True, help="text in the flop's instance name")
    hold.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    args = parser.parse_args()
    {"chain-length": chain_length, "chain-link": chain_link, "drop-line": drop_line,
     "hold-flop": hold_flop}[args.command](args)


if __name__ == "__main__":
    main()
