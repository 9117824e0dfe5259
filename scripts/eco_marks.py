#!/usr/bin/env python3
# ==========================================================================
# eco_marks.py: marks of the ECO's new cells on a layout picture
# ==========================================================================
"""Draw a ring round every new cell of the ECO (the cell list of the edit
stage) on a picture of the window AREA, with ImageMagick."""

import argparse
import subprocess


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("picture")
    parser.add_argument("--cells", required=True, help="eco_cells.txt of the edit stage")
    parser.add_argument("--area", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], check=True,
                          capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    x0, y0, x1, y1 = args.area
    scale_x, scale_y = width / (x1 - x0), height / (y1 - y0)

    rings = []
    for line in open(args.cells):
        fields = line.split()
        if len(fields) < 4:
            continue
        x, y = float(fields[-2]), float(fields[-1])
        px, py = (x - x0) * scale_x, height - (y - y0) * scale_y
        rings.append(f"circle {px:.0f},{py:.0f} {px + 9:.0f},{py:.0f}")
    if not rings:
        raise SystemExit("eco_marks: no cell in the list")
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "red", "-strokewidth", "3",
                    "-draw", " ".join(rings), "-resize", "700x800", "-colors", "64", args.out], check=True)
    print(f"eco_marks: {len(rings)} cells marked on {args.out}")


if __name__ == "__main__":
    main()
