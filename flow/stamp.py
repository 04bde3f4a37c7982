#!/usr/bin/env python3
"""Write a digest of a stage's inputs, touching the file only when the digest changes."""

import configparser
import hashlib
import os
import sys


def digest(paths, words):
    total = hashlib.sha256()
    for word in words:
        total.update(b"word " + word.encode() + b"\n")
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        part = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                part.update(block)
        total.update(f"file {os.path.basename(path)} {part.hexdigest()}\n".encode())
    return total.hexdigest()


def section_words(path, names):
    """The settings of some sections only, so that other stages' settings change nothing here."""
    parser = configparser.ConfigParser(inline_comment_prefixes=("#",))
    with open(path) as handle:
        parser.read_file(handle)
    words = []
    for name in names:
        if not parser.has_section(name):
            sys.exit(f"stamp: {path} has no section {name}")
        words += [f"{name}.{key}={value}" for key, value in parser.items(name)]
    return words


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [--settings FILE SECTION,..] [-- WORD ...]")
    stamp, rest = sys.argv[1], sys.argv[2:]
    words = []
    if "--" in rest:
        words = rest[rest.index("--") + 1:]
        rest = rest[:rest.index("--")]
    if "--settings" in rest:
        at = rest.index("--settings")
        words += section_words(rest[at + 1], rest[at + 2].split(","))
        rest = rest[:at] + rest[at + 3:]
    # Make compares the date of the stamp with the stage's results, so a new
    # checkout with unchanged content runs nothing again.
    value = digest(rest, words) + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if value != old:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp + ".new", "w") as handle:
            handle.write(value)
        os.replace(stamp + ".new", stamp)


if __name__ == "__main__":
    main()
