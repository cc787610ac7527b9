#!/usr/bin/env python3
"""Static IR drop map of one rail, as a PNG, from the node voltages of a sign-off run.

Reads NET.voltage.csv (instance, terminal, layer, x, y, voltage in V), takes the worst drop of the
nodes in each bin of the die, and colours the bins from dark blue (no drop) through green and
yellow to red (the scale's top). Bins without a node stay black. A strip along the bottom shows the
scale. The caption with the scale's range is printed, for the document that shows the picture.
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(f):
    """Blue, cyan, green, yellow, red for 0 to 1."""
    stops = [(0.0, (20, 30, 140)), (0.25, (0, 160, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]
    f = min(max(f, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if f <= f1:
            t = (f - f0) / (f1 - f0)
            return tuple(int(round(a + (b - a) * t)) for a, b in zip(c0, c1))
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


def die_size(path):
    """Width and height in um of the DEF's DIEAREA, which starts at the origin."""
    units = None
    with open(path) as f:
        for line in f:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    sys.exit(f"{path}: DIEAREA before UNITS")
                numbers = [float(w) for w in words if w.lstrip("-").isdigit()]
                if len(numbers) != 4 or numbers[0] or numbers[1]:
                    sys.exit(f"{path}: unreadable DIEAREA: {line.strip()}")
                return numbers[2] / units, numbers[3] / units
    sys.exit(f"{path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True, help="NET.voltage.csv of the sign-off run")
    parser.add_argument("--rail", choices=["power", "ground"], required=True)
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its die area")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--pixels", type=int, default=2, help="pixels a bin")
    parser.add_argument("--scale-mv", type=float, help="top of the scale in mV (default: the worst drop)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = die_size(args.def_file)
    cols = int(die[0] / args.bin) + 1
    rows = int(die[1] / args.bin) + 1
    worst = [[None] * cols for _ in range(rows)]
    nodes = 0
    peak = 0.0
    with open(args.csv, newline="") as f:
        reader = csv.DictReader(f)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"{args.csv}: no column '{field}'")
        for line in reader:
            try:
                x = float(line["X location"])
                y = float(line["Y location"])
                v = float(line["Voltage"])
            except ValueError:
                sys.exit(f"{args.csv}: unreadable line {line}")
            drop = (args.volts - v) if args.rail == "power" else v
            i = min(max(int(y / args.bin), 0), rows - 1)
            j = min(max(int(x / args.bin), 0), cols - 1)
            if worst[i][j] is None or drop > worst[i][j]:
                worst[i][j] = drop
            peak = max(peak, drop)
            nodes += 1
    if not nodes:
        sys.exit(f"{args.csv}: no node")
    top = args.scale_mv / 1000 if args.scale_mv else peak
    if top <= 0:
        sys.exit(f"{args.csv}: no drop to scale")

    p = args.pixels
    image = []
    for i in reversed(range(rows)):
        line = []
        for j in range(cols):
            c = (0, 0, 0) if worst[i][j] is None else colour(worst[i][j] / top)
            line.extend(c * p)
        image.extend([line] * p)
    width = cols * p
    strip = []
    for x in range(width):
        strip.extend(colour(x / (width - 1)))
    image.extend([[255] * (3 * width)] * 4)
    image.extend([strip] * 12)
    write_png(args.out, width, len(image), image)
    print(f"{args.out}: {nodes} nodes in {rows} x {cols} bins of {args.bin} um; worst drop {peak * 1000:.2f} mV "
          f"({100 * peak / args.volts:.2f}%); scale 0 (blue) to {top * 1000:.2f} mV (red), shown along the bottom")


if __name__ == "__main__":
    main()
