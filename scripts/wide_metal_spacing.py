#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import klayout.db as db

CLASSES = ["north buses", "straps", "taps", "others"]
TAP_REACH = 10.0  # um from the die's north edge


def place_class(edges, die):
    horizontal = all(edge.dy() == 0 for edge in edges)
    if horizontal and all(edge.length() > die.width() / 2 for edge in edges):
        return "north buses"
    if horizontal and max(max(edge.p1.y, edge.p2.y) for edge in edges) >= die.top - TAP_REACH:
        return "taps"
    if all(edge.dx() == 0 for edge in edges):
        return "straps"
    return "others"


def projection(edge, other):
    direction = edge.d()
    length = direction.abs()
    ends = [((point - edge.p1).x * direction.x + (point - edge.p1).y * direction.y) / length
            for point in (other.p1, other.p2)]
    return max(0.0, min(length, max(ends)) - max(0.0, min(ends)))


def describe(pair, place):
    return (f"{place:12s} {pair.first} / {pair.second}  distance {pair.distance():.3f} um  "
            f"projection {projection(pair.first, pair.second):.3f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--topcell", help="the layout's only top cell if not given")
    parser.add_argument("--layer", default="134/0", help="TopMetal2")
    parser.add_argument("--space", type=float, default=5.0, help="um")
    parser.add_argument("--width", type=float, default=5.0, help="a wide line is wider than this (um)")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run longer than this (um)")
    parser.add_argument("--report", help="text report")
    args = parser.parse_args()

    # LAYOUT
    layout = db.Layout()
    layout.read(args.gds)
    if args.topcell:
        top = layout.cell(args.topcell)
        if top is None:
            raise ValueError(f"no cell {args.topcell} in {args.gds}")
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        raise ValueError(f"{args.gds} has {len(layout.top_cells())} top cells: give --topcell")
    number, datatype = (int(field) for field in args.layer.split("/"))
    metal = db.Region()
    layer = layout.find_layer(number, datatype)
    if layer is not None:
        metal = db.Region(top.begin_shapes_rec(layer))
    if metal.is_empty():
        raise ValueError(f"no shape on {args.layer} in {top.name}")
    metal.merge()
    die = top.dbbox()
    dbu = layout.dbu

    # SPACE CHECK
    # The kit's deck checks TopMetal2 against its wide part as a second layer,
    # and KLayout's two-layer check gives no marker between two lines that are
    # both wide, such as the two north buses. So the space is checked on the
    # merged layer alone, and the wide part only selects the pairs.
    half = round(args.width / 2 / dbu)
    wide_edges = metal.sized(-half).sized(half).edges()
    pairs = metal.space_check(round(args.space / dbu), min_projection=round(args.run / dbu) + 1)
    markers = [pair.to_dtype(dbu) for pair in pairs.each()
               if not (db.Edges(pair.first) & wide_edges).is_empty()
               or not (db.Edges(pair.second) & wide_edges).is_empty()]

    # REPORT
    lines = [f"TM2.bR stand-in on {args.layer} of {top.name} in {args.gds}: space {args.space} um "
             f"where a line is wider than {args.width} um over a run longer than {args.run} um"]
    places = [place_class([pair.first, pair.second], die) for pair in markers]
    lines += [describe(pair, place) for pair, place in zip(markers, places)]
    counts = Counter(places)
    lines.append("markers by class: " + ", ".join(f"{name} {counts[name]}" for name in CLASSES))
    lines.append(f"{'FAIL' if markers else 'PASS'}: {len(markers)} markers")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if markers else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"wide_metal_spacing: {error}", file=sys.stderr)
        sys.exit(2)
