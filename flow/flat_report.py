"""Judge the flat timing sessions from their logs and exit status."""
import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^(PASS|FAIL)  (.*)$")
CLOSING = re.compile(r"^flat timing .*: every check passed$")


def judge(prefix):
    """Verdict lines of one session, with a failure for a crash, a time-out or a missing log."""
    name = prefix.name
    status_file = prefix.with_suffix(".status")
    log_file = prefix.with_suffix(".log")
    if not status_file.exists() or not log_file.exists():
        return [("FAIL", f"{name}: session did not run (no {status_file.name} or {log_file.name})")]
    text = status_file.read_text().strip()
    status = int(text) if text.isdigit() else -1
    lines = log_file.read_text(errors="replace").splitlines()
    found = [match.groups() for match in map(VERDICT.match, lines) if match]
    errors = [line for line in lines if line.startswith("[ERROR")]
    if errors:
        found.append(("FAIL", f"{name}: {errors[-1]}"))
    if status == 124:
        found.append(("FAIL", f"{name}: timed out"))
    elif status != 0 and not any(word == "FAIL" for word, _ in found):
        found.append(("FAIL", f"{name}: session ended with status {text} and no verdict"))
    elif status == 0 and not any(CLOSING.match(line) for line in lines):
        found.append(("FAIL", f"{name}: no closing line in {log_file.name}"))
    if not found:
        found.append(("FAIL", f"{name}: no verdict lines"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", type=Path, help="log path without its suffix, one per session")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    results = [line for prefix in args.sessions for line in judge(prefix)]
    failed = sum(1 for word, _ in results if word == "FAIL")
    text = "".join(f"{word}  {line}\n" for word, line in results)
    text += f"flat timing: {len(results) - failed} checks passed, {failed} failed\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
