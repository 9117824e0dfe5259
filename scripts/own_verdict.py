#!/usr/bin/env python3
# ==========================================================================
# own_verdict.py: project checks against the pending list
# ==========================================================================
"""Hold the project's own sign-off checks to signoff/pending.

The checks file has one line a check: PASS or FAIL, the key and the
figure. A failed check must stand in the pending list under its key, and
a listed key must still fail. Keys of the project's own checks carry no
colon. The script exits 1 on any disagreement or on an unreadable line.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("checks")
    parser.add_argument("pending")
    args = parser.parse_args()

    results = {}
    with open(args.checks, encoding="utf-8") as checks:
        for number, line in enumerate(checks, 1):
            fields = line.split(maxsplit=2)
            if len(fields) < 2 or fields[0] not in ("PASS", "FAIL") or ":" in fields[1]:
                sys.exit(f"own verdict: line {number} of {args.checks} is not 'PASS|FAIL KEY FIGURE'")
            results[fields[1]] = (fields[0], fields[2].strip() if len(fields) > 2 else "")
    if not results:
        sys.exit(f"own verdict: {args.checks} holds no check")

    listed = set()
    try:
        with open(args.pending, encoding="utf-8") as pending:
            for line in pending:
                fields = line.split()
                if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                    listed.add(fields[0])
    except FileNotFoundError:
        pass

    problems = []
    for key, (result, figure) in sorted(results.items()):
        if result == "FAIL" and key not in listed:
            problems.append(f"{key} fails and is not in the pending list: {figure}")
        if result == "PASS" and key in listed:
            problems.append(f"{key} passes but still stands in the pending list")
    for key in sorted(listed - set(results)):
        problems.append(f"{key} stands in the pending list but no such check ran")

    passed = sum(1 for result, _ in results.values() if result == "PASS")
    failed = len(results) - passed
    for problem in problems:
        print(f"OWN FAIL {problem}")
    print(f"own checks: {passed} passed, {failed} failed and listed as pending"
          if not problems else f"own checks: {len(problems)} disagreements with the pending list")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
