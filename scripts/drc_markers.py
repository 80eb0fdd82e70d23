#!/usr/bin/env python3
import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

from wide_metal_spacing import describe, place_class


def die_of(gds, topcell):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        raise ValueError(f"no cell {topcell} in {gds}")
    return top.dbbox()


# Markers in a subcell stay in that cell's coordinates, since the report keeps
# one sample reference per cell and not its every placement.
def marker(value, cell, topcell, die):
    kind, _, shape = value.partition(": ")
    if kind == "edge-pair":
        pair = db.DEdgePair.from_s(shape)
        place = place_class([pair.first, pair.second], die) if cell == topcell else "others"
        text = describe(pair, place)
    elif kind in ("edge", "polygon", "box"):
        place = "others"
        text = f"{place:12s} {kind} {shape}"
    else:
        raise ValueError(f"marker value of unknown kind: {value}")
    if cell != topcell:
        text += f"  (in cell {cell})"
    return place, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the deck's run folder")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--status", type=int, required=True, help="the deck's exit status")
    parser.add_argument("--log", required=True, help="the deck's console output")
    parser.add_argument("--rules", nargs="+", default=[], help="rules that must have run")
    args = parser.parse_args()

    # RUN STATUS
    # The deck exits 1 on markers and on some failures alike, and a table
    # that fails in a parallel run is only logged.
    log = Path(args.log).read_text(errors="replace")
    if args.status not in (0, 1):
        raise ValueError(f"the deck exited with {args.status}")
    if "generated an exception" in log or "Total DRC Run time" not in log:
        raise ValueError(f"the deck did not finish every table, see {args.log}")
    reports = sorted(Path(args.run).glob("*.lyrdb"))
    if not reports:
        raise ValueError(f"no report database in {args.run}")

    # MARKERS
    die = die_of(args.gds, args.topcell)
    rules = []
    markers = []
    for report in reports:
        root = ElementTree.parse(report).getroot()
        rules += [name.text for name in root.iterfind("categories/category/name")]
        for item in root.iterfind("items/item"):
            rule = item.findtext("category").strip("'")
            for value in item.iterfind("values/value"):
                markers.append((rule, *marker(value.text, item.findtext("cell"), args.topcell, die)))
    missing = [rule for rule in args.rules if rule not in rules]
    if missing:
        raise ValueError(f"rules {' '.join(missing)} did not run")
    if (args.status == 1) != bool(markers):
        raise ValueError(f"the deck exited with {args.status} on {len(markers)} markers")

    # REPORT
    print(f"kit deck on {args.topcell} in {args.gds}: {' '.join(str(report) for report in reports)}")
    for rule, place, text in sorted(markers):
        print(f"{rule:8s} {text}")
    counts = Counter((rule, place) for rule, place, _ in markers)
    marked = sorted({rule for rule, _, _ in markers})
    for rule in marked:
        places = [(place, count) for (name, place), count in sorted(counts.items()) if name == rule]
        print(f"{rule}: {sum(count for _, count in places)} markers ("
              + ", ".join(f"{place} {count}" for place, count in places) + ")")
    print("no marker: " + " ".join(rule for rule in rules if rule not in marked))
    print(f"{'FAIL' if markers else 'PASS'}: {len(markers)} markers")
    return 1 if markers else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"drc_markers: {error}", file=sys.stderr)
        sys.exit(2)
