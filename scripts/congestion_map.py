"""Picture and region figures of a global-route congestion map.

Reads the heat map that scripts/congestion_map.tcl dumps (x0,y0,x1,y1,value in %) and its
regions file, writes a PNG (grey where a macro or the notch takes the gcell, blue to red for
usage over capacity elsewhere) and prints the largest and mean value in each named region.
"""

import argparse
import csv
import struct
import sys
import zlib


def read_map(path):
    cells = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[:4] != ["x0", "y0", "x1", "y1"]:
            sys.exit(f"{path}: not a heat map dump (header {header})")
        for number, row in enumerate(reader, start=2):
            if len(row) != 5:
                sys.exit(f"{path}:{number}: expected 5 fields, found {len(row)}")
            cells.append(tuple(float(value) for value in row))
    if not cells:
        sys.exit(f"{path}: no gcells")
    return cells


def read_regions(path):
    regions = {}
    macros = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected a name and four numbers")
            box = tuple(float(value) for value in fields[1:])
            if fields[0] == "macro":
                macros.append(box)
            else:
                regions[fields[0]] = box
    for name in ("die", "notch"):
        if name not in regions:
            sys.exit(f"{path}: no {name} region")
    return regions, macros


def inside(cell, box):
    x = (cell[0] + cell[2]) / 2
    y = (cell[1] + cell[3]) / 2
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def colour(value):
    """Blue at 0%, green at 50%, red at 100% and over."""
    share = max(0.0, min(1.0, value / 100.0))
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    cells = read_map(args.map)
    regions, macros = read_regions(args.regions)
    blocked = macros + [regions["notch"]]

    print(f"{'region':<12} {'gcells':>7} {'max %':>7} {'mean %':>7}")
    for name, box in regions.items():
        if name in ("die", "notch"):
            continue
        values = [cell[4] for cell in cells if inside(cell, box) and not any(inside(cell, m) for m in blocked)]
        if not values:
            sys.exit(f"region {name}: no free gcell inside {box}")
        print(f"{name:<12} {len(values):>7} {max(values):>7.1f} {sum(values) / len(values):>7.1f}")
    free = [cell[4] for cell in cells if not any(inside(cell, m) for m in blocked)]
    print(f"{'free core':<12} {len(free):>7} {max(free):>7.1f} {sum(free) / len(free):>7.1f}")

    if args.png:
        die = regions["die"]
        scale = args.width / (die[2] - die[0])
        width = args.width
        height = max(1, int(round((die[3] - die[1]) * scale)))
        pixels = [[(0, 0, 0)] * width for _ in range(height)]
        for cell in cells:
            shade = (90, 90, 90) if any(inside(cell, m) for m in blocked) else colour(cell[4])
            x0, x1 = int(cell[0] * scale), max(int(cell[0] * scale) + 1, int(cell[2] * scale))
            y0, y1 = int(cell[1] * scale), max(int(cell[1] * scale) + 1, int(cell[3] * scale))
            for y in range(max(0, y0), min(height, y1)):
                row = pixels[height - 1 - y]
                for x in range(max(0, x0), min(width, x1)):
                    row[x] = shade
        # Outline the named regions in white
        for name, box in regions.items():
            if name in ("die",):
                continue
            x0, y0, x1, y1 = (int(value * scale) for value in box)
            for x in range(max(0, x0), min(width, x1 + 1)):
                for y in (y0, y1):
                    if 0 <= y < height:
                        pixels[height - 1 - y][x] = (255, 255, 255)
            for y in range(max(0, y0), min(height, y1 + 1)):
                for x in (x0, x1):
                    if 0 <= x < width:
                        pixels[height - 1 - y][x] = (255, 255, 255)
        write_png(args.png, pixels, width, height)
        print(f"Picture: {args.png}")


if __name__ == "__main__":
    main()
