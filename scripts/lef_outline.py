#!/usr/bin/env python3
# ==========================================================================
# lef_outline.py: the abstract's obstructions cut to the die's outline
# ==========================================================================
"""Rewrite each obstruction layer of an abstract LEF as the die's outline.

The abstract covers its whole bounding box on every layer, the notch too.
The pins on the notch's inner edges then face an obstruction on their own
layer, so the obstructions are cut to the rectangles of the DEF's DIEAREA
and the notch is left free for the chip's wires.
"""

import argparse
import re
import sys


def die_polygon(def_path):
    """Corners of DIEAREA in microns."""
    with open(def_path, encoding="utf-8") as design:
        units = None
        for line in design:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                return [(int(x) / units, int(y) / units) for x, y in points]
    sys.exit(f"lef_outline: no DIEAREA in {def_path}")


def slabs(polygon):
    """The rectilinear polygon as horizontal slabs (x0, y0, x1, y1)."""
    if len(polygon) == 2:
        (x0, y0), (x1, y1) = polygon
        return [(x0, y0, x1, y1)]
    edges = list(zip(polygon, polygon[1:] + polygon[:1]))
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    levels = sorted({y for _, y in polygon})
    result = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in verticals if y0 < middle < y1)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            result.append((left, low, right, high))
    # Slabs of equal width one above the other are merged.
    merged = []
    for box in result:
        for index, other in enumerate(merged):
            if other[0] == box[0] and other[2] == box[2] and other[3] == box[1]:
                merged[index] = (other[0], other[1], other[2], box[3])
                break
        else:
            merged.append(box)
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    boxes = slabs(die_polygon(args.def_path))
    with open(args.lef, encoding="utf-8") as abstract:
        lines = abstract.read().splitlines()

    size = next(re.match(r"\s*SIZE (\S+) BY (\S+)", line) for line in lines if re.match(r"\s*SIZE ", line))
    whole = re.compile(r"\s*RECT\s+0\s+0\s+%s\s+%s\s*;" % (re.escape(size.group(1)), re.escape(size.group(2))))
    inside, replaced, out = False, 0, []
    for line in lines:
        if line.strip() == "OBS":
            inside = True
        elif inside and line.strip() == "END":
            inside = False
        if inside and whole.match(line):
            indent = line[: len(line) - len(line.lstrip())]
            out.extend(f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in boxes)
            replaced += 1
            continue
        out.append(line)
    if not replaced:
        sys.exit(f"lef_outline: no obstruction over the whole box in {args.lef}")

    with open(args.lef, "w", encoding="utf-8") as abstract:
        abstract.write("\n".join(out) + "\n")
    print(f"lef_outline: {replaced} layers cut to {len(boxes)} rectangles")


if __name__ == "__main__":
    main()
