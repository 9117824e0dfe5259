#!/usr/bin/env python3
# ==========================================================================
# mark_cells.py: cells of a DEF marked on a picture of the die
# ==========================================================================
"""Mark the placed instances of a DEF whose master or name matches on a
picture of the whole die, with ImageMagick.

Each --mark takes a kind (master or name), a shell pattern, a colour and a
dot radius in pixels. With --die-box DEF alone, it prints the die's box
for the picture's window. With --groups, instances named spare_gNNN_* are
marked once a group, at the group's centre. A pattern that matches nothing
stops the script, so a picture never shows fewer kinds than it claims.
"""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Instances (name, master, x, y in um) and the die box."""
    units = 1000.0
    die = None
    cells = []
    in_components = False
    with open(path, encoding="utf-8") as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if die is None:
        raise SystemExit(f"mark_cells: no DIEAREA in {path}")
    return die, cells


def die_box(path):
    """The die's bounding box in um from the DEF's header."""
    units = 1000.0
    with open(path, encoding="utf-8") as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])
    raise SystemExit(f"mark_cells: no DIEAREA in {path}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--die-box":
        print("%g %g %g %g" % die_box(sys.argv[2]))
        return
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("picture", help="PNG of the die's bounding box, with no margin")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mark", nargs=4, action="append", required=True,
                        metavar=("KIND", "PATTERN", "COLOUR", "RADIUS"))
    parser.add_argument("--groups", action="store_true", help="one mark a spare group")
    parser.add_argument("--size", default="700x700")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    die, cells = read_def(args.def_file)
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], check=True,
                          capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])

    draw = []
    for kind, pattern, colour, radius in args.mark:
        if kind not in ("master", "name"):
            raise SystemExit(f"mark_cells: kind {kind} is neither master nor name")
        points = []
        for name, master, x, y in cells:
            if fnmatch.fnmatchcase(master if kind == "master" else name, pattern):
                points.append((name, x, y))
        if args.groups:
            groups = defaultdict(list)
            for name, x, y in points:
                match = re.match(r"(spare_g\d+)_", name)
                if match:
                    groups[match.group(1)].append((x, y))
            points = [(group, sum(p[0] for p in xy) / len(xy), sum(p[1] for p in xy) / len(xy))
                      for group, xy in groups.items()]
        if not points:
            raise SystemExit(f"mark_cells: no instance of {kind} {pattern}")
        draw += ["-fill", colour, "-stroke", colour]
        dots = []
        for _, x, y in points:
            px, py = (x - die[0]) * scale_x, height - (y - die[1]) * scale_y
            dots.append(f"circle {px:.0f},{py:.0f} {px + float(radius):.0f},{py:.0f}")
        draw += ["-draw", " ".join(dots)]
        print(f"mark_cells: {len(points)} marks of {kind} {pattern} in {colour}")
    subprocess.run(["convert", args.picture, *draw, "-resize", args.size, "-colors", "64", args.out], check=True)
    print(f"mark_cells: {args.out}")


if __name__ == "__main__":
    main()
