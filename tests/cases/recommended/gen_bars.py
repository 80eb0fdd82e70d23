#!/usr/bin/env python3
"""Writes the layouts of the TM2.bR cases: two TopMetal2 bars, 16 um wide and
3,300 um long, 2 um apart (bars_2um.gds, which breaks the rule) and 5 um
apart (bars_5um.gds)."""
import argparse
from pathlib import Path

import klayout.db as db

WIDTH = 16.0
LENGTH = 3300.0
GAPS = (2.0, 5.0)

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for the GDS files")
args = parser.parse_args()
Path(args.out).mkdir(parents=True, exist_ok=True)

for gap in GAPS:
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bars")
    shapes = top.shapes(layout.layer(134, 0))
    shapes.insert(db.DBox(0, 0, LENGTH, WIDTH))
    shapes.insert(db.DBox(0, WIDTH + gap, LENGTH, 2 * WIDTH + gap))
    path = Path(args.out) / f"bars_{gap:.0f}um.gds"
    layout.write(str(path))
    print(f"wrote {path}")
