#!/usr/bin/env python3
"""Judge the log of one of the check benches."""

import argparse
import pathlib
import sys


def judge(log, done, expect, label):
    """Relay the bench's PASS and FAIL lines, and exit 1 unless exactly expect of them passed."""
    log = pathlib.Path(log)
    try:
        lines = log.read_text().splitlines()
        status = (log.parent / "status").read_text().strip()
    except OSError as error:
        sys.exit(f"FAIL  {label}: the simulation left no log or status ({error})")
    verdicts = [line for line in lines if line.startswith(("PASS  ", "FAIL  "))]
    for line in verdicts:
        print(line)
    passed = sum(line.startswith("PASS") for line in verdicts)
    if done not in lines:
        print(f"FAIL  {label}: the bench did not finish; see {log}")
    elif status != "0":
        print(f"FAIL  {label}: the simulator ended with status {status}; see {log}")
    elif passed != expect or len(verdicts) != expect:
        print(f"FAIL  {label}: {passed} of {expect} items passed")
    else:
        print(f"PASS  {label}: {expect} of {expect}")
        return
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--done", required=True, help="last line the bench prints")
    parser.add_argument("--expect", type=int, required=True, help="number of items the bench judges")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    judge(args.log, args.done, args.expect, args.label)


if __name__ == "__main__":
    main()
