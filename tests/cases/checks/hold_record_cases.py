#!/usr/bin/env python3
"""Bad cases of the hold share's record, from the final top netlist and its
hold record:

- renamed.v: the netlist with every recorded hold cell renamed, as a repair
  that names its cells otherwise would leave it; the share must fail, since
  the record's cells are not found;
- added.txt: the record with a known count of the netlist's other buffers
  (1,000) added as hold cells; the share must fail over the limit.

Written into --out; nothing here is committed output.
"""
import argparse
import re
import sys
from pathlib import Path

ADDED = 1000
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)(\\\S+|[\w$.\[\]]+)(\s*\()", re.M)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    record_text = Path(arguments.record).read_text()
    recorded = set()
    for line in record_text.splitlines():
        if line.strip() and not line.startswith("#"):
            recorded.add(plain(line.split()[1]))
    if not recorded:
        sys.exit(f"{arguments.record} records no cell")

    text = Path(arguments.netlist).read_text()
    renamed = 0
    buffers = []

    def rename(match):
        nonlocal renamed
        name = plain(match.group(4))
        if name in recorded:
            renamed += 1
            return f"{match.group(1)}{match.group(2)}{match.group(3)}renamed_cell_{renamed}{match.group(5)}"
        if match.group(2).startswith("sg13g2_buf_") and not re.search(r"hold\d+$", name):
            buffers.append((match.group(2), name))
        return match.group(0)

    text = INSTANCE.sub(rename, text)
    if renamed != len(recorded):
        sys.exit(f"only {renamed} of the {len(recorded)} recorded cells found in {arguments.netlist}")
    if len(buffers) < ADDED:
        sys.exit(f"only {len(buffers)} other buffers in {arguments.netlist}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "renamed.v").write_text(text)
    lines = [record_text.rstrip("\n")]
    lines += [f"added {name} {cell}" for cell, name in buffers[:ADDED]]
    (out / "added.txt").write_text("\n".join(lines) + "\n")
    print(f"renamed {renamed} recorded cells; added {ADDED} buffers to the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
