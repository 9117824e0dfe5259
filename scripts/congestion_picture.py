#!/usr/bin/env python3
# ==========================================================================
# congestion_picture.py: PNG of the global-route congestion map
# ==========================================================================

import argparse
import struct
import sys
import zlib


def read_map(path):
    cells = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"congestion_picture: unparsed line in {path}: {line.strip()}")
            cells.append([float(value) for value in fields])
    if not cells:
        sys.exit(f"congestion_picture: no gcells in {path}")
    return cells


def colour(usage, capacity, overflow):
    if overflow > 0:
        return (255, 0, 0)
    if capacity <= 0:
        return (40, 40, 40)
    # Fill in steps of 5%, which keeps the picture small
    fill = min(round(usage / capacity * 20) / 20, 1.0)

    # White to blue up to 70%, then blue to yellow
    if fill < 0.7:
        level = fill / 0.7
        return (int(255 * (1 - level)), int(255 * (1 - level)), 255)
    level = (fill - 0.7) / 0.3
    return (int(255 * level), int(200 * level), int(255 * (1 - level)))


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the global-route congestion map as a PNG.")
    parser.add_argument("map", help="map written by the global-route stage")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    cells = read_map(args.map)
    x_max = max(cell[2] for cell in cells)
    y_max = max(cell[3] for cell in cells)
    width = int(x_max * args.scale) + 1
    height = int(y_max * args.scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    # Over-capacity gcells are drawn last and three pixels wide, so that
    # single ones show at this scale
    overflowing = []
    for x0, y0, x1, y1, usage, capacity, overflow in cells:
        shade = colour(usage, capacity, overflow)
        if overflow > 0:
            overflowing.append((x0, y0, x1, y1))
        for y in range(int(y0 * args.scale), int(y1 * args.scale)):
            row = pixels[height - 1 - y]
            for x in range(int(x0 * args.scale), int(x1 * args.scale)):
                row[x] = shade
    for x0, y0, x1, y1 in overflowing:
        for y in range(int(y0 * args.scale) - 3, int(y1 * args.scale) + 3):
            if 0 <= y < height:
                row = pixels[height - 1 - y]
                for x in range(int(x0 * args.scale) - 3, int(x1 * args.scale) + 3):
                    if 0 <= x < width:
                        row[x] = (255, 0, 0)

    write_png(args.png, width, height, pixels)
    print(f"congestion_picture: {len(cells)} gcells, {len(overflowing)} over capacity, {args.png}")


if __name__ == "__main__":
    main()
