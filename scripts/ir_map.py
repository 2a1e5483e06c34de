#!/usr/bin/env python3
"""Draw a static IR drop map as a PNG from a voltage table of check_ir.py.

Reads one <level>_<workload>.<rail>.voltage.csv (Instance, Terminal, Layer,
X location, Y location, Voltage), bins the instances' supply pins on a grid
and colours each bin by its worst drop from the nominal supply: dark blue for
no drop, through green and yellow, to red at the largest drop in the table.
Bins without a pin stay black. Plain Python, no plotting package.

    python3 scripts/ir_map.py build/checks/ir/pelmo_rcc_shift.VDD.voltage.csv \
        runs/pelmo_rcc_ir_shift_vdd.png --nominal 1.2 --rail VDD
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(t):
    """t in [0, 1]: blue, cyan, green, yellow, red."""
    stops = [(0.0, (20, 30, 120)), (0.25, (0, 150, 200)), (0.5, (40, 180, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0) if t1 > t0 else 0.0
            return tuple(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("png")
    parser.add_argument("--nominal", type=float, required=True, help="supply voltage, V")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--width", type=int, default=1200, help="bins across")
    args = parser.parse_args()

    points = []
    with open(args.table) as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                v = float(row["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit("ir_map: unreadable row in %s: %s (%s)" % (args.table, row, error))
            drop = args.nominal - v if args.rail == "VDD" else v
            points.append((x, y, drop))
    if not points:
        sys.exit("ir_map: no rows in %s" % args.table)

    x_max = max(p[0] for p in points)
    y_max = max(p[1] for p in points)
    width = args.width
    height = max(1, int(round(width * y_max / x_max)))
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        i = min(width - 1, int(x / x_max * width))
        j = min(height - 1, int(y / y_max * height))
        if worst[j][i] is None or drop > worst[j][i]:
            worst[j][i] = drop
    top = max(p[2] for p in points)
    rows = []
    for j in reversed(range(height)):
        row = []
        for i in range(width):
            d = worst[j][i]
            row.extend((0, 0, 0) if d is None else colour(max(0.0, d) / top if top > 0 else 0.0))
        rows.append(row)
    write_png(args.png, width, height, rows)
    print("ir_map: %s, %d pins, worst drop %.1f mV (red), %d x %d bins" %
          (args.png, len(points), top * 1000, width, height))


if __name__ == "__main__":
    main()
