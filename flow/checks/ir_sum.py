#!/usr/bin/env python3
"""Add the static drop of the slice and the top on each rail, and hold the sum to the limit."""

import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)\s*%")


def read_drops(path):
    """{net: drop in percent} from the items of a sign-off report's ir check."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"no readable sign-off report {path} ({error})")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} holds no ir result")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no figure ir_drop_pct")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ValueError(f"{path}: {item['name']} has no value ({item.get('text', '')})")
        drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path} gives no drop for any net")
    if abs(max(drops.values()) - figure) > 1e-3 * max(1.0, figure):
        raise ValueError(f"{path}: the worst net's drop {max(drops.values()):g}% is not the figure {figure:g}%")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="the slice's sign-off report (JSON)")
    parser.add_argument("--top", required=True, help="the top's sign-off report (JSON)")
    parser.add_argument("--limit", type=float, default=2.5, help="percent of the supply, per rail")
    args = parser.parse_args()

    try:
        slice_drops = read_drops(args.slice)
        top_drops = read_drops(args.top)
    except ValueError as error:
        sys.exit(f"FAIL  static drop: {error}")

    faults = 0
    for net in sorted(slice_drops.keys() | top_drops.keys()):
        if net not in slice_drops or net not in top_drops:
            print(f"FAIL  {net}: a drop at one level only")
            faults += 1
            continue
        total = slice_drops[net] + top_drops[net]
        ok = total <= args.limit
        print(f"{'PASS' if ok else 'FAIL'}  {net}: {slice_drops[net]:.3g}% in the slice and {top_drops[net]:.3g}% "
              f"at the top, {total:.3g}% together, at most {args.limit:g}%")
        faults += not ok
    if faults:
        sys.exit(f"{faults} rails over the static drop limit")
    print(f"PASS  static drop: every rail within {args.limit:g}% over both levels")


if __name__ == "__main__":
    main()
