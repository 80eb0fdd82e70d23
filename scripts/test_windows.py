#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
GROUPS = ("top", "u_pair0", "u_pair1", "u_pair2", "u_pair3")
SHIFT_STEP = 4.0  # ns between the groups' shift edges at the pins

# PORT BUDGETS
# As the test constraints give them: each window counts from the reference of
# one clock in one mode's timing (ns).
PARTITION_SHIFT = [("shift", f"scan_clk{group}") for group in (1, 2, 3, 4)]
INPUTS = [
    ("``scan_en``", "switch in capture", "0", [("capture", "scan_clk")], 5.0),
    ("``sample_rst_n``, ``reg_rst_n``", "capture", "0", [("capture", "scan_clk")], 5.0),
    ("``scan_in[c]``", "shift", "4 for c < 5, else c / 5", PARTITION_SHIFT, 3.0),
    ("``scan_in[c]``", "capture", "0", [("capture", "scan_clk")], 3.0),
    ("``adc_data``, ``adc_valid`` of partition p", "shift", "p + 1", PARTITION_SHIFT, 3.0),
    ("``adc_data``, ``adc_valid``", "capture", "0", [("capture", "scan_clk")], 3.0),
    ("``m_axis_tready``", "shift", "0", [("shift", "scan_clk0")], 3.6),
    ("``m_axis_tready``", "capture", "0", [("capture", "scan_clk")], 3.6),
    ("``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``", "shift", "0", [("shift", "scan_clk0")], 5.5),
    ("``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``", "capture", "0", [("capture", "scan_clk")], 5.5),
]
OUTPUTS = [
    ("``scan_out``", "shift", [("shift", "scan_clk0")], 5.0),
    ("``scan_out``", "capture", [("capture", "scan_clk")], 5.0),
    ("``m_axis_tdata``, ``m_axis_tvalid``", "shift", [("shift", "scan_clk0")], 3.6),
    ("``m_axis_tdata``, ``m_axis_tvalid``", "capture", [("capture", "scan_clk")], 3.6),
    ("``reg_ack``, ``reg_rdata``", "shift", [("shift", "scan_clk0")], 5.5),
    ("``reg_ack``, ``reg_rdata``", "capture", [("capture", "scan_clk")], 5.5),
]


class CannotWrite(Exception):
    pass


# READERS

def lines(path):
    if not path.is_file():
        raise CannotWrite(f"{path} is missing")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def references(run, mode, corner):
    """{clock: (early, late)} of each budget's reference, (0, 0) for the bare edge."""
    found = {}
    for words in lines(run / f"{mode}_{corner}" / "timing.txt"):
        if words[0] == "reference" and len(words) == 3 and words[2] == "edge":
            found[words[1]] = (0.0, 0.0)
        elif words[0] == "arrival" and len(words) == 4:
            found[words[1]] = (float(words[2]), float(words[3]))
    if not found:
        raise CannotWrite(f"{run / f'{mode}_{corner}' / 'timing.txt'} gives no budget reference")
    return found


def group_arrivals(run, corner):
    """{group: (flops, earliest, latest)} from the shift timing, after the group's own edge."""
    groups = {}
    for words in lines(run / f"shift_{corner}" / "stagger.txt"):
        if words[0] == "clock":
            continue
        if words[0] != "flop" or len(words) != 7 or not words[1].startswith("scan_clk"):
            raise CannotWrite(f"shift_{corner}/stagger.txt: unread line '{' '.join(words)}'")
        group = int(words[1][len("scan_clk"):])
        edge = SHIFT_STEP * group
        count, earliest, latest = groups.get(group, (0, math.inf, -math.inf))
        groups[group] = (count + 1, min(earliest, float(words[3]) - edge), max(latest, float(words[4]) - edge))
    if sorted(groups) != list(range(len(GROUPS))):
        raise CannotWrite(f"shift_{corner}/stagger.txt holds groups {sorted(groups)}")
    return groups


# WINDOWS
# An input is timed from the reference's early arrival (hold, delay 0) to its
# late arrival plus the budget (setup). An output is timed to hold until the
# reference's late arrival and to settle by its early arrival less the budget.
# Each is rounded inward to 10 ps.

def inward(start, end):
    return math.ceil(start * 100 - 1e-6) / 100, math.floor(end * 100 + 1e-6) / 100


def window(found, sources, budget, output):
    spans = set()
    for mode, clock in sources:
        if clock not in found[mode]:
            raise CannotWrite(f"the {mode} timing gives no reference for {clock}")
        early, late = found[mode][clock]
        spans.add((early - budget, late) if output else (early, late + budget))
    if len(spans) != 1:
        raise CannotWrite(f"the clocks {sources} count from different arrivals")
    return spans.pop()


def text(span):
    start, end = inward(*span)
    if end < start:
        return f"none ({start:.2f} to {end:.2f})"
    return f"{start:.2f} to {end:.2f}"


def empty(table):
    return [f"{row[0]} in {row[1]}" for row in table if row[-1].startswith("none")]


def rows(found, entries, output):
    table = []
    for entry in entries:
        ports, operation, *group, sources, budget = entry
        spans = [window(found[corner], sources, budget, output) for corner in CORNERS]
        both = (max(span[0] for span in spans), min(span[1] for span in spans))
        table.append([ports, operation] + group + [text(span) for span in spans] + [text(both)])

    # Shift and capture rows with the same windows become one.
    merged = []
    for row in table:
        if merged and merged[-1][0] == row[0] and merged[-1][2:] == row[2:]:
            merged[-1][1] = "shift and capture"
        else:
            merged.append(row)
    return merged


def list_table(title, header, body):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out + [""]


def write(run, target):
    found = {corner: {mode: references(run, mode, corner) for mode in ("shift", "capture")} for corner in CORNERS}
    arrivals = {corner: group_arrivals(run, corner) for corner in CORNERS}

    out = [".. Generated by scripts/test_windows.py from the flat timing run (make test-windows).", ""]
    body = []
    for group, name in enumerate(GROUPS):
        counts = {arrivals[corner][group][0] for corner in CORNERS}
        if len(counts) != 1:
            raise CannotWrite(f"group {group} has {counts} flops at the two corners")
        body.append([f"{group} ({name})", f"{counts.pop():,}"]
                    + [f"{arrivals[corner][group][index]:.3f}" for corner in CORNERS for index in (1, 2)])
    out += list_table("Clock arrival at each group's flops, ns after the group's edge at its pin",
                      ["group", "flops", "slow, earliest", "slow, latest", "fast, earliest", "fast, latest"], body)

    body = []
    for corner in CORNERS:
        for mode in ("shift", "capture"):
            for clock, (early, late) in sorted(found[corner][mode].items()):
                if (early, late) != (0.0, 0.0):
                    body.append([corner, mode, f"``{clock}``", f"{early:.3f}", f"{late:.3f}"])
    out += list_table("Arrival at the budgets' reference pin, ns after the edge at the pins",
                      ["corner", "mode", "clock", "early", "late"], body)

    inputs = rows(found, INPUTS, False)
    outputs = rows(found, OUTPUTS, True)
    out += list_table("Input windows at the pins: the input may change only within these times after "
                      "the group's rising edge at its pin (ns)",
                      ["port", "operation", "group", "slow", "fast", "both corners"], inputs)
    out += list_table("Output strobe windows at the pins: the output is stable within these times "
                      "around group 0's rising edge at its pin (ns)",
                      ["port", "operation", "slow", "fast", "both corners"], outputs)
    target.write_text("\n".join(out).rstrip() + "\n")
    return empty(inputs) + empty(outputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "flat", help="the flat run")
    parser.add_argument("--target", type=Path, default=ROOT / "doc" / "test_windows.inc")
    arguments = parser.parse_args()
    try:
        closed = write(arguments.out, arguments.target)
    except (CannotWrite, ValueError, IndexError, OSError) as error:
        print(f"TEST WINDOWS FAIL: {error}")
        return 1
    if closed:
        print(f"TEST WINDOWS FAIL: no window common to both corners for {', '.join(closed)}")
        return 1
    print(f"TEST WINDOWS written to {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
