#!/usr/bin/env python3
"""Static drop map of one supply net as a PNG, from a drop analysis voltage file.

Generates doc/ir_top_before.png (sign-off run of top-17) and doc/ir_top_after.png
(release sign-off of top-35's layout in run E) with the commands in the run record
of the top grid.
"""
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "lib"))
from pictures import write_png  # noqa: E402


# drop as a fraction of the limit, and its colour; above the limit is magenta
SCALE = [(0.0, (20, 30, 90)), (0.25, (30, 120, 200)), (0.5, (60, 190, 90)), (0.75, (240, 200, 40)), (1.0, (220, 40, 30))]
OVER = (230, 60, 230)
EMPTY = (60, 60, 60)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of analyze_power_grid")
    parser.add_argument("png")
    parser.add_argument("--net", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.25, help="drop at the top of the scale")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--macros", help="one macro a line: x0 y0 x1 y1 in um")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    args = parser.parse_args()

    macros = []
    if args.macros:
        with open(args.macros) as handle:
            macros = [tuple(float(value) for value in line.split()) for line in handle if line.strip()]
    limit = args.supply * args.limit_pct / 100.0
    step = args.um_per_pixel
    columns = int(args.die[0] / step) + 1
    rows = int(args.die[1] / step) + 1
    drop = [[-1.0] * columns for _ in range(rows)]
    macro_drop = [-1.0] * len(macros)

    # worst node under each pixel; a macro takes its worst node all over
    nodes = 0
    worst = (-1.0, None)
    with open(args.voltages) as handle:
        reader = csv.reader(handle)
        if next(reader)[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"drop_map: {args.voltages} is not a voltage file of analyze_power_grid")
        for instance, _terminal, _layer, x, y, volts in reader:
            x, y = float(x), float(y)
            value = args.supply - float(volts) if args.net == "VDD" else float(volts)
            nodes += 1
            if value > worst[0]:
                worst = (value, (instance, x, y))
            for index, (x0, y0, x1, y1) in enumerate(macros):
                if x0 <= x <= x1 and y0 <= y <= y1:
                    macro_drop[index] = max(macro_drop[index], value)
                    break
            else:
                row, column = int(y / step), int(x / step)
                if 0 <= row < rows and 0 <= column < columns and value > drop[row][column]:
                    drop[row][column] = value
    if not nodes:
        raise SystemExit(f"drop_map: no nodes in {args.voltages}")

    pixels = [[EMPTY if value < 0 else colour(value / limit) for value in line] for line in drop]
    for (x0, y0, x1, y1), value in zip(macros, macro_drop):
        c0, c1 = int(x0 / step), min(columns - 1, int(x1 / step))
        r0, r1 = int(y0 / step), min(rows - 1, int(y1 / step))
        fill = EMPTY if value < 0 else colour(value / limit)
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                edge = row in (r0, r1) or column in (c0, c1)
                pixels[row][column] = (255, 255, 255) if edge else fill
    pixels.reverse()
    write_png(args.png, pixels)
    value, (instance, x, y) = worst
    print(f"drop_map: {args.net} {nodes} nodes, worst {value * 1e3:.2f} mV ({100 * value / args.supply:.3f}%) "
          f"at {instance} ({x}, {y}), scale 0 to {limit * 1e3:.2f} mV, in {args.png}")


if __name__ == "__main__":
    main()
