#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

# Fill, tap and antenna cells draw no current of their own, so the worst list
# names logic cells; the map shows every node.
PASSIVE = re.compile(r"^(FILLER|TAP|PHY|ANTENNA|DECAP)", re.IGNORECASE)

# COLOURS
# From no drop (dark blue) to the limit (red); bins without cells stay white.
STOPS = [(0.0, (20, 30, 120)), (0.25, (40, 120, 220)), (0.5, (60, 190, 90)),
         (0.75, (240, 210, 40)), (1.0, (210, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def read_voltages(path, supply, ground):
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise SystemExit(f"drop_map: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            volts = float(row["Voltage"])
            drop = supply - volts if not ground else volts
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if not rows:
        raise SystemExit(f"drop_map: {path} holds no node")
    return rows


def die_size(path):
    units, area = None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                area = numbers
            if units and area:
                break
    if not units or not area or len(area) != 4:
        raise SystemExit(f"drop_map: {path} gives no die area")
    return (area[2] - area[0]) / units, (area[3] - area[1]) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", nargs=2, action="append", metavar=("NET", "CSV"), required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for its die area")
    parser.add_argument("--pixels", type=int, default=600, help="picture width")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    width, height = die_size(arguments.def_path)
    scale = arguments.pixels / width
    columns = arguments.pixels
    lines = max(1, round(height * scale))
    limit = arguments.supply * arguments.limit_pct / 100
    worst_map = numpy.full((lines, columns), -1.0)
    report = []

    for net, path in arguments.voltages:
        nodes = read_voltages(path, arguments.supply, net.upper().startswith("VSS"))
        for instance, x, y, drop in nodes:
            column = min(columns - 1, max(0, int(x * scale)))
            line = min(lines - 1, max(0, int((height - y) * scale)))
            worst_map[line, column] = max(worst_map[line, column], drop)
        worst = sorted(nodes, key=lambda node: -node[3])
        seen = []
        for instance, x, y, drop in worst:
            if PASSIVE.match(instance):
                continue
            if instance not in [entry[0] for entry in seen]:
                seen.append((instance, x, y, drop))
            if len(seen) == arguments.worst:
                break
        for instance, x, y, drop in seen:
            report.append((net, instance, x, y, drop))

    # Bins keep their worst drop, and a cell's bin is widened by one pixel so
    # that sparse rows stay visible at this scale.
    grown = worst_map.copy()
    for shift_line, shift_column in ((0, 1), (1, 0), (1, 1)):
        grown[shift_line:, shift_column:] = numpy.maximum(grown[shift_line:, shift_column:],
                                                          worst_map[:lines - shift_line, :columns - shift_column])
    pixels = numpy.full((lines + 24, columns, 3), 255)
    for line in range(lines):
        for column in range(columns):
            if grown[line, column] >= 0:
                pixels[line, column] = colour(grown[line, column] / limit)
    for column in range(columns):
        pixels[lines + 8:lines + 22, column] = colour(column / (columns - 1))
    write_png(arguments.output, pixels)

    for net, instance, x, y, drop in report:
        print(f"WORST {net} {instance} {x:.2f} {y:.2f} {1000 * drop:.2f} mV {100 * drop / arguments.supply:.3f}%")
    if len(report) < len(arguments.voltages):
        raise SystemExit("drop_map: a net has no logic cell among its nodes")
    peak = max(entry[4] for entry in report)
    print(f"FIGURE drop_map_peak_pct {100 * peak / arguments.supply:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
