#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef"

# The specification's limit on hold buffers, over standard-cell area
LIMIT = 0.02

# Hold repair names each buffer it inserts hold<N>. Delay cells serve no other
# purpose, so one under another name counts as well. A level whose hold
# passes keep a record of the cells they inserted (--record) also counts
# every recorded cell, whatever its name, and each must be in the netlist.
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_CELL = "sg13g2_dlygate"

# Fill and decap are no standard-cell area, as for utilization.
NOT_CELLS = ("sg13g2_fill_", "sg13g2_decap_")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", re.M)


def cell_areas(path):
    areas = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", path.read_text(), re.S | re.M):
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if match:
            areas[name] = float(match.group(1)) * float(match.group(2))
    return areas


def plain(name):
    """An instance name without escapes, as the netlist and the database write it."""
    return name.lstrip("\\").replace("\\", "")


def read_record(path):
    """The instances that the hold passes recorded: pass, instance, master a line."""
    names = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: not a line of pass, instance and master: {line}")
        names.add(plain(fields[1]))
    if not names:
        raise ValueError(f"{path} records no hold cell")
    return names


def measure(path, areas, record=None):
    """Standard-cell area, hold cell area and count, the hold cells that neither
    the repair's name nor a delay cell shows, and the record's count."""
    text = path.read_text()
    if not re.search(r"^\s*module\s", text, re.M):
        raise ValueError(f"{path} holds no module")
    total = hold = 0.0
    count = others = 0
    found = set()
    for cell, name in INSTANCE.findall(text):
        if cell.startswith(NOT_CELLS):
            continue
        if cell not in areas:
            raise ValueError(f"{path}: {cell} has no size in the cell LEF")
        total += areas[cell]
        full = plain(name)
        leaf = full.split("/")[-1].split(".")[-1]
        recorded = record is not None and full in record
        if recorded:
            found.add(full)
        if HOLD_NAME.match(leaf) or cell.startswith(DELAY_CELL) or recorded:
            hold += areas[cell]
            count += 1
            others += not HOLD_NAME.match(leaf)
    if total == 0:
        raise ValueError(f"{path} holds no standard cell")
    if record is not None:
        missing = sorted(record - found)
        if missing:
            raise ValueError(f"{len(missing)} cells of the hold record are not in {path}, "
                             f"such as {', '.join(missing[:5])}: renamed or taken out after the record")
    return total, hold, count, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", required=True, help="NAME=NETLIST, the top first")
    parser.add_argument("--copies", nargs="*", default=[], help="NAME=N, the places of a block in the top")
    parser.add_argument("--record", nargs="*", default=[],
                        help="NAME=FILE, the cells that a level's hold passes inserted, whatever their names; "
                             "each must be in the level's netlist")
    arguments = parser.parse_args()

    lines = []
    failures = 0
    try:
        areas = cell_areas(CELL_LEF)
        copies = {name: int(count) for name, _, count in (item.partition("=") for item in arguments.copies)}
        records = {name: read_record(Path(path)) for name, _, path in (item.partition("=") for item in arguments.record)}
        together_total = together_hold = 0.0
        for item in arguments.level:
            name, _, netlist = item.partition("=")
            record = records.get(name)
            total, hold, count, others = measure(Path(netlist), areas, record)
            share = hold / total
            lines.append(f"FIGURE hold_share_{name}_pct {100 * share:.3f}")
            ok = share < LIMIT
            counted = f"{len(record)} of them in the hold record, " if record is not None else ""
            lines.append(("pass  " if ok else "FAIL  ") + f"{name}: {count} hold cells ({counted}{others} not named hold<N>), "
                         f"{hold:.0f} of {total:.0f} um2, {100 * share:.2f}% (under {100 * LIMIT:.0f}%) in {netlist}")
            failures += not ok
            together_total += total * copies.get(name, 1)
            together_hold += hold * copies.get(name, 1)
        share = together_hold / together_total
        lines.append(f"FIGURE hold_share_pct {100 * share:.3f}")
        ok = share < LIMIT
        lines.append(("pass  " if ok else "FAIL  ") + f"together: {together_hold:.0f} of {together_total:.0f} um2, "
                     f"{100 * share:.2f}% (under {100 * LIMIT:.0f}%)")
        failures += not ok
    except (OSError, ValueError) as error:
        lines.append(f"FAIL  check could not run: {error}")
        failures += 1

    for line in lines:
        print(line)
    if failures:
        print(f"HOLD SHARE FAIL: {failures} misses")
        return 1
    print("HOLD SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
