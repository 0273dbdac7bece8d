#!/usr/bin/env python3
"""Routing congestion map of the top as a PNG, from openroad's heat map dump.

The slices block every layer below M7, so they are drawn grey; their M7
usage is in the router's layer table.
"""
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "lib"))
from pictures import write_png  # noqa: E402


# usage in percent, and its colour
SCALE = [(0, (20, 30, 90)), (40, (30, 120, 200)), (70, (60, 190, 90)), (90, (240, 200, 40)), (100, (220, 40, 30))]


def colour(usage):
    if usage < 0:
        return (110, 110, 110)
    if usage >= SCALE[-1][0]:
        return SCALE[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if usage < high:
            t = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return SCALE[0][1]




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("heatmap", help="CSV from gui::dump_heatmap, all layers")
    parser.add_argument("macros", help="one macro a line: x0 y0 x1 y1 in um")
    parser.add_argument("png")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    args = parser.parse_args()

    with open(args.macros) as handle:
        macros = [tuple(float(value) for value in line.split()) for line in handle if line.strip()]

    def inside(x0, y0, x1, y1):
        return any(x0 >= m[0] and x1 <= m[2] and y0 >= m[1] and y1 <= m[3] for m in macros)

    cells = []
    with open(args.heatmap) as handle:
        for row in csv.DictReader(handle):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            cells.append((*box, -1.0 if inside(*box) else float(row["value (%)"])))
    width_um = max(cell[2] for cell in cells)
    height_um = max(cell[3] for cell in cells)
    step = args.um_per_pixel
    columns = int(width_um / step) + 1
    rows = int(height_um / step) + 1

    # worst gcell under each pixel
    usage = [[-1.0] * columns for _ in range(rows)]
    for x0, y0, x1, y1, value in cells:
        for row in range(int(y0 / step), min(rows, int(y1 / step) + 1)):
            for column in range(int(x0 / step), min(columns, int(x1 / step) + 1)):
                if value > usage[row][column]:
                    usage[row][column] = value
    pixels = [[colour(value) for value in line] for line in usage]

    # macro outlines in white
    for x0, y0, x1, y1 in macros:
            c0, c1 = int(x0 / step), min(columns - 1, int(x1 / step))
            r0, r1 = int(y0 / step), min(rows - 1, int(y1 / step))
            for column in range(c0, c1 + 1):
                pixels[r0][column] = pixels[r1][column] = (255, 255, 255)
            for row in range(r0, r1 + 1):
                pixels[row][c0] = pixels[row][c1] = (255, 255, 255)

    pixels.reverse()
    write_png(args.png, pixels)
    peak = max(max(line) for line in usage)
    print(f"congestion_map: {columns} x {rows} pixels, worst gcell {peak:.1f}%, in {args.png}")


if __name__ == "__main__":
    main()
