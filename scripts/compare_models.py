#!/usr/bin/env python3
# ==========================================================================
# compare_models.py: port figures of two releases' timing models
# ==========================================================================
"""Compare the port figures that the views check reads from each corner's
timing model in a small top (model_CORNER.txt of its work folder), for two
releases of the block. Every port figure that moved by more than the
tolerance is listed, and the script exits 1 when such a port is not named
as reached by the change. A missing or unreadable figure fails."""

import argparse
import fnmatch
import os
import sys


def read_figures(path):
    figures = {}
    with open(path) as report:
        header = report.readline().split()
        if header != ["port", "direction", "figure", "clock", "ps"]:
            sys.exit(f"compare_models: {path} does not start with the views check's header")
        for number, line in enumerate(report, 2):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"compare_models: line {number} of {path} is not 'port direction figure clock ps'")
            # A port with no path of that kind reads "-"
            figures[(fields[0], fields[2], fields[3])] = None if fields[4] == "-" else float(fields[4])
    if not figures:
        sys.exit(f"compare_models: no figure in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="views check folder of the earlier release")
    parser.add_argument("after", help="views check folder of the later release")
    parser.add_argument("--reached", nargs="*", default=[], help="ports that the change may move (patterns)")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    args = parser.parse_args()

    unexpected = 0
    for corner in ("SS", "TT", "FF"):
        before = read_figures(os.path.join(args.before, f"model_{corner}.txt"))
        after = read_figures(os.path.join(args.after, f"model_{corner}.txt"))
        moved = 0
        for key in sorted(set(before) | set(after)):
            port, figure, clock = key
            if key not in before or key not in after:
                change = "new figure" if key not in before else "figure gone"
            elif before[key] is None or after[key] is None:
                if before[key] is None and after[key] is None:
                    continue
                change = f"{before[key]} to {after[key]}"
            else:
                delta = after[key] - before[key]
                if abs(delta) <= args.tolerance:
                    continue
                change = f"{before[key]:.1f} to {after[key]:.1f} ps ({delta:+.1f})"
            reached = any(fnmatch.fnmatchcase(port, pattern) for pattern in args.reached)
            unexpected += not reached
            moved += 1
            print(f"{corner} {'reached' if reached else 'UNEXPECTED'} {port} {figure} {clock}: {change}")
        print(f"compare_models: {corner}, {len(after)} figures, {moved} moved by more than {args.tolerance} ps")
    print(f"compare_models: {unexpected} moved figures on ports not reached by the change")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
