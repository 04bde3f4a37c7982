"""Run make targets one after another and report each, for CI."""
import subprocess
import sys
import time


def main(targets):
    if not targets:
        print("no targets given")
        return 2
    results = []
    for target in targets:
        start = time.monotonic()
        print(f"=== {target}", flush=True)
        code = subprocess.call(["make", "--no-print-directory", target])
        seconds = time.monotonic() - start
        results.append((target, code, seconds))
        print(f"=== {target}: {'PASS' if code == 0 else 'FAIL'} ({seconds:.0f} s)", flush=True)

    print()
    for target, code, seconds in results:
        print(f"{'PASS' if code == 0 else 'FAIL'}  {target:28s} {seconds:6.0f} s")
    failed = sum(1 for _, code, _ in results if code != 0)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
