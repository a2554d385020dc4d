#!/usr/bin/env python3
"""Overflow map of a global routing congestion report (the router's -congestion_report_file).

Sums each entry's overflow into square tiles and writes a grey-scale PNG through ImageMagick's convert, white where
the overflow is largest. Prints the totals and the tiles with the most overflow.

    scripts/congestion_map.py REPORT OUT.png --die 374.976 194.4 [--tile 5] [--area X0 Y0 X1 Y1] [--scale 3]
"""
import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter

ENTRY = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                   r"\(([\d.]+), ([\d.]+)\)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("picture")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--tile", type=float, default=5.0)
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=int, default=3, help="pixels per tile")
    args = parser.parse_args()

    with open(args.report) as report:
        text = report.read()
    entries = ENTRY.findall(text)
    if not entries:
        sys.exit(f"congestion_map: no congestion entry in {args.report}")

    x0, y0, x1, y1 = args.area if args.area else (0.0, 0.0, args.die[0], args.die[1])
    columns = int((x1 - x0) / args.tile + 0.999)
    rows = int((y1 - y0) / args.tile + 0.999)
    tiles = Counter()
    total = Counter()
    zero_capacity = len(re.findall(r"capacity:0 ", text))
    for direction, overflow, bx0, by0, bx1, by1 in entries:
        total[direction] += int(overflow)
        x = (float(bx0) + float(bx1)) / 2
        y = (float(by0) + float(by1)) / 2
        if not (x0 <= x < x1 and y0 <= y < y1):
            continue
        tiles[(int((x - x0) / args.tile), int((y - y0) / args.tile))] += int(overflow)

    peak = max(tiles.values()) if tiles else 1
    print(f"entries {len(entries)}, overflow {sum(total.values())} "
          f"({', '.join(f'{k} {v}' for k, v in sorted(total.items()))}), entries on tiles of no capacity {zero_capacity}")
    print(f"area {x0:g} {y0:g} {x1:g} {y1:g}: overflow {sum(tiles.values())}, peak {peak} in a {args.tile:g} um tile")
    for (column, row), value in tiles.most_common(5):
        print(f"  tile at ({x0 + column * args.tile:g}, {y0 + row * args.tile:g}) um: {value}")

    # grey-scale picture, north up
    width = columns * args.scale
    height = rows * args.scale
    pixels = bytearray(width * height)
    for (column, row), value in tiles.items():
        level = min(255, int(55 + 200 * value / peak))
        for dy in range(args.scale):
            line = (rows - 1 - row) * args.scale + dy
            start = line * width + column * args.scale
            pixels[start:start + args.scale] = bytes([level]) * args.scale
    with tempfile.NamedTemporaryFile(suffix=".pgm") as image:
        image.write(f"P5 {width} {height} 255\n".encode() + bytes(pixels))
        image.flush()
        subprocess.run(["convert", image.name, "-bordercolor", "gray40", "-border", "1", args.picture], check=True)


if __name__ == "__main__":
    main()
