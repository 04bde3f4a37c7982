#!/usr/bin/env python3
"""Write a design description whose sources are those of the patched copy."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the copy's design description")
    parser.add_argument("--tree", required=True, help="the copy, from the project's root")
    parser.add_argument("--folders", nargs="+", required=True, help="folders that the copy holds")
    parser.add_argument("--plusarg", nargs="*", default=[],
                        help="NAME=PATH: every bench run gets +NAME= with the copy's PATH")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Paths into the copied folders move into the copy; others (the
    # specification, constraints, flow) stay the project's own.
    def moved(path):
        if path.split("/")[0] not in args.folders:
            return path
        target = f"{args.tree}/{path}"
        if not os.path.exists(target):
            sys.exit(f"{args.design}: {path} is not in the copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [moved(path) for path in bench.get(key, [])]
        # The bench runs from the project's root, so it is told where the
        # copy's files lie.
        extra = []
        for word in args.plusarg:
            name, _, path = word.partition("=")
            extra.append(f"+{name}={moved(path)}")
        bench["plusargs"] = [" ".join([run] + extra) for run in bench.get("plusargs", [])]
    if design.get("model"):
        design["model"] = moved(design["model"])

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
