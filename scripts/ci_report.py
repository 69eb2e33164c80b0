#!/usr/bin/env python3
# ============================================================================
# ci_report.py    Verdict of the placement checks from their logs
# ============================================================================

import re
import sys

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] ((port|pin|cell|instance|net|clock|library) '.*' not found|no valid objects)")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: ci_report.py LOG...")
    failures = 0
    for name in sys.argv[1:]:
        with open(name) as handle:
            lines = handle.read().splitlines()
        mode = next((line.split()[1] for line in lines if line.startswith("CI-MODE")), "?")
        finished = any(line.startswith("CI-RESULT") for line in lines)
        for line in lines:
            if line.startswith("CI-FAIL") or UNMATCHED.search(line):
                print(f"{mode}: {line}")
                failures += 1
        if not finished:
            print(f"{mode}: {name} has no CI-RESULT line, so the checks did not finish")
            failures += 1
        else:
            print(f"{mode}: checks finished")
    print(f"{failures} placement checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
