"""Picture of the static IR drop of a level, from the sign-off command's
voltage reports, with the worst spot of each net marked."""

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path


def read_drops(path, supply, ground):
    points = []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"{path}: unreadable row {row}: {error}")
            drop = supply - volts if not ground else volts
            points.append((x, y, drop, row["Instance"]))
    if not points:
        sys.exit(f"{path}: no voltages")
    return points


# COLOURS
# Blue at no drop through green and yellow to red at the scale's top.
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--pixel", type=float, default=2.0, help="um a pixel")
    parser.add_argument("--scale", type=float, default=2.0, help="percent of the supply at full red")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = [("VDD", False), ("VSS", True)]
    panels = []
    for net, ground in nets:
        path = Path(args.ir) / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"missing {path}")
        panels.append((net, read_drops(path, args.volts, ground)))

    # Both nets side by side, each pixel showing the worst drop in it.
    x_max = max(x for _, points in panels for x, _, _, _ in points)
    y_max = max(y for _, points in panels for _, y, _, _ in points)
    columns = int(math.ceil(x_max / args.pixel)) + 1
    rows = int(math.ceil(y_max / args.pixel)) + 1
    gap = 8
    width = 2 * columns + gap
    pixels = bytearray([255] * (width * rows * 3))
    full = args.scale / 100 * args.volts
    for panel, (net, points) in enumerate(panels):
        worst = {}
        for x, y, drop, _ in points:
            key = (int(x / args.pixel), int(y / args.pixel))
            worst[key] = max(worst.get(key, 0.0), drop)
        left = panel * (columns + gap)
        # A hardened block reports one voltage at its supply pins, drawn
        # as a larger square so that it shows among the cells.
        counts = {}
        for _, _, _, name in points:
            counts[name] = counts.get(name, 0) + 1
        for x, y, drop, name in points:
            if counts[name] > 1:
                continue
            for dx in range(-3, 4):
                for dy in range(-3, 4):
                    key = (int(x / args.pixel) + dx, int(y / args.pixel) + dy)
                    if 0 <= key[0] < columns and 0 <= key[1] < rows:
                        worst[key] = max(worst.get(key, 0.0), drop)
        for (column, row), drop in worst.items():
            at = ((rows - 1 - row) * width + left + column) * 3
            pixels[at:at + 3] = bytes(colour(drop / full))
        x, y, drop, name = max(points, key=lambda point: point[2])
        print(f"{net}: worst {drop * 1000:.1f} mV ({100 * drop / args.volts:.2f}%) at {name} ({x:.1f}, {y:.1f})")
        # A black cross on the worst spot.
        centre_column = left + int(x / args.pixel)
        centre_row = rows - 1 - int(y / args.pixel)
        for offset in range(-12, 13):
            for dx, dy in ((offset, 0), (0, offset), (offset, 1), (1, offset)):
                column, row = centre_column + dx, centre_row + dy
                if left <= column < left + columns and 0 <= row < rows:
                    at = (row * width + column) * 3
                    pixels[at:at + 3] = b"\x00\x00\x00"
    write_png(args.out, width, rows, pixels)
    print(f"{args.out}: VDD left, VSS right, {args.pixel} um a pixel, red at {args.scale}% of {args.volts} V")


if __name__ == "__main__":
    main()
