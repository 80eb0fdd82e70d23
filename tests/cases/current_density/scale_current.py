#!/usr/bin/env python3
import argparse
import csv
import shutil
from pathlib import Path

# Copies the IR tables of a sign-off run with every segment current scaled,
# so that the current density check has a run that must fail.
parser = argparse.ArgumentParser()
parser.add_argument("run", type=Path, help="sign-off run folder")
parser.add_argument("out", type=Path, help="folder of the scaled copy")
parser.add_argument("--factor", type=float, default=100.0)
args = parser.parse_args()

tables = sorted((args.run / "ir").glob("*.current.csv"))
if not tables:
    raise SystemExit(f"no current table in {args.run / 'ir'}")
(args.out / "ir").mkdir(parents=True, exist_ok=True)
for table in tables:
    with open(table) as source, open(args.out / "ir" / table.name, "w", newline="") as target:
        reader = csv.reader(source)
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(next(reader))
        for row in reader:
            writer.writerow(row[:6] + [f"{float(row[6]) * args.factor:.4g}"])
    voltages = table.with_name(table.name.replace(".current.", ".voltage."))
    if voltages.exists():
        shutil.copy(voltages, args.out / "ir" / voltages.name)
    print(f"{table.name}: currents times {args.factor:g} in {args.out / 'ir'}")
