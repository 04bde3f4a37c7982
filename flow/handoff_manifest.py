"""List the hand-off files with their size and SHA-256."""
import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path)
    parser.add_argument("--root", type=Path, required=True, help="folder that the listed paths are relative to")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    root = args.root.resolve()
    rows = []
    faults = []
    for path in sorted(set(args.files)):
        if not path.is_file():
            faults.append(f"missing {path}")
            continue
        size = path.stat().st_size
        if size == 0:
            faults.append(f"empty {path}")
            continue
        try:
            name = path.resolve().relative_to(root)
        except ValueError:
            faults.append(f"outside {args.root}: {path}")
            continue
        rows.append(f"{sha256(path)}  {size:>12}  {name}")
    if faults:
        for fault in faults:
            print(f"manifest: {fault}", file=sys.stderr)
        return 1

    header = f"{'# sha256':<64}  {'bytes':>12}  path under {args.root}"
    args.out.write_text("\n".join([header] + rows) + "\n")
    print(f"manifest: {len(rows)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
