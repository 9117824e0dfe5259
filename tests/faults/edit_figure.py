#!/usr/bin/env python3
# ==========================================================================
# edit_figure.py: one figure of a report file changed in place
# ==========================================================================
"""Change the last number on each line of a report that matches a pattern.

Used to plant a bad figure for the project's own bound checks. Fails when
no line matches, so a fault never goes unplanted.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("pattern", help="regular expression of the lines to change")
    parser.add_argument("value", help="new last number of those lines")
    args = parser.parse_args()

    with open(args.report, encoding="utf-8") as file:
        lines = file.readlines()
    pattern = re.compile(args.pattern)
    changed = 0
    for index, line in enumerate(lines):
        if pattern.search(line):
            new = re.sub(r"-?[0-9][0-9.]*(?=\D*$)", args.value, line.rstrip("\n"), count=1)
            if new != line.rstrip("\n"):
                lines[index] = new + "\n"
                changed += 1
    if not changed:
        sys.exit(f"edit_figure: no line of {args.report} matches '{args.pattern}'")
    with open(args.report, "w", encoding="utf-8") as file:
        file.writelines(lines)
    print(f"edit_figure: {changed} lines of {args.report} changed")


if __name__ == "__main__":
    main()
