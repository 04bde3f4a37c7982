#!/usr/bin/env python3
"""Count the cells of a flat netlist by kind and threshold voltage."""

import argparse
import collections
import json
import re
import sys

from settings import read_settings

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def kind_of(master):
    name = master.split("_ASAP7")[0]
    if master.startswith("fakeram") or "_ASAP7_75t_" not in master:
        # memories, and hardened blocks such as the slice in the top's layout
        return "macro"
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if name.startswith("TIE"):
        return "tie"
    if name.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if name.startswith("ICG"):
        return "clock_gate"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith("INV"):
        return "inverter"
    return "logic"


def threshold_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else None


def read_instances(path):
    """Instance names and masters of a Verilog netlist or a DEF."""
    found = []
    with open(path) as design:
        if path.endswith(".def"):
            inside = False
            for line in design:
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                elif inside and words[:1] == ["-"]:
                    found.append((words[1], words[2]))
        else:
            for line in design:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    found.append((match.group(2), match.group(1)))
    return [(name.lstrip("\\").replace("\\", ""), master) for name, master in found]


def read_masters(path):
    return [master for _, master in read_instances(path)]


def count(masters):
    kinds = collections.Counter(kind_of(m) for m in masters)
    std = [m for m in masters if kind_of(m) not in ("macro", "physical")]
    vts = collections.Counter(threshold_of(m) for m in std)
    total = len(std)
    return {
        "cells": total,
        "logic": total - kinds["buffer"] - kinds["tie"],
        "flops": kinds["flop"],
        "clock_gates": kinds["clock_gate"],
        "buffers": kinds["buffer"],
        "inverters": kinds["inverter"],
        "ties": kinds["tie"],
        "macros": kinds["macro"],
        "vt": dict(sorted(vts.items())),
        "slvt_share": vts["SLVT"] / total if total else 0.0,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--json", help="write the counts here too")
    args = parser.parse_args()

    synthesis = read_settings(args.settings)["synthesis"]
    instances = read_instances(args.netlist)
    if not instances:
        sys.exit(f"{args.netlist}: no cell instances found")
    counts = count([master for _, master in instances])

    # Registers that must survive synthesis with all their bits
    kept = {}
    for rule in synthesis["kept_registers"].split():
        pattern, bits = rule.rsplit("=", 1)
        found = [n for n, m in instances if kind_of(m) == "flop" and re.match(pattern + r"(\$|$)", n)]
        kept[pattern] = (len(found), int(bits))
    counts["kept_registers"] = {p: n for p, (n, _) in kept.items()}

    for key in ("cells", "logic", "flops", "clock_gates", "buffers", "inverters", "ties", "macros"):
        print(f"{key:12s} {counts[key]:8d}")
    for vt, number in counts["vt"].items():
        print(f"{vt:12s} {number:8d}")
    print(f"{'slvt_share':12s} {100 * counts['slvt_share']:7.1f}%")
    for pattern, (number, _) in kept.items():
        print(f"{pattern:12s} {number:8d}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(counts, out, indent=2)

    limit = synthesis.getfloat("max_slvt_share")
    if counts["slvt_share"] > limit:
        sys.exit(f"SLVT share {100 * counts['slvt_share']:.1f}% is above {100 * limit:.0f}%")
    for pattern, (number, bits) in kept.items():
        if number < bits:
            sys.exit(f"{pattern} has {number} flops, {bits} are needed")


if __name__ == "__main__":
    main()
