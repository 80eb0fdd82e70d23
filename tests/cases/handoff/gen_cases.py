#!/usr/bin/env python3
"""Writes damaged copies of the top's hand-off views, one fault per case.

The views are made by make handoff and never committed, so the bad cases are
written from them at run time.
"""

import argparse
import json
import os
import re
import shutil

VIEWS = ["annecy_rdc.lef", "annecy_rdc_slow.lib", "annecy_rdc_typ.lib", "annecy_rdc_fast.lib"]
TIMING = ["timing_slow.txt", "timing_typ.txt", "timing_fast.txt"]


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"no {what} to damage")
    return changed


def group_span(text, start):
    """From start to the brace that closes the first group opened after it."""
    depth = 0
    position = text.index("{", start)
    while True:
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1


def lef_size(text):
    return replace_once(text, r"SIZE (\d+\.?\d*) BY",
                        lambda match: f"SIZE {float(match.group(1)) + 2.0:g} BY", "SIZE")


def lef_pin_moved(text):
    # The first port of m_axis_tvalid moves 10 um along the east edge.
    def move(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}RECT  {x1:g} {y1 + 10:g} {x2:g} {y2 + 10:g} ;"
    return replace_once(text, r"(PIN m_axis_tvalid\b.*?)RECT\s+([-\d. ]+?)\s*;", move, "m_axis_tvalid shape")


def lef_no_supply(text):
    start = text.index("  PIN VSS\n")
    end = text.index("  END VSS\n", start) + len("  END VSS\n")
    return text[:start] + text[end:]


def lib_arc_shifted(text):
    # The first setup arc's value at the table origin grows by 50 ps.
    at = text.index("timing_type : setup_rising;")
    return text[:at] + replace_once(text[at:], r'values\("(-?[\d.]+)',
                                    lambda match: f'values("{float(match.group(1)) + 0.05:.5f}',
                                    "setup table")


def lib_arc_missing(text):
    # The latest clock-to-output arc of m_axis_tvalid goes.
    pin = text.index('pin("m_axis_tvalid")') if 'pin("m_axis_tvalid")' in text else text.index("pin(m_axis_tvalid)")
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text[pin:]):
        start = pin + match.start()
        end = group_span(text, start)
        group = text[start:end]
        if "rising_edge" in group and "sdf_cond" not in group:
            return text[:start] + text[end:]
    raise SystemExit("no late arc of m_axis_tvalid")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the top's good views")
    parser.add_argument("--timing", required=True, help="the timer's port values of the good run")
    parser.add_argument("--report", required=True, help="the top's sign-off report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cases = {
        "lef_size": ("annecy_rdc.lef", lef_size),
        "lef_pin_moved": ("annecy_rdc.lef", lef_pin_moved),
        "lef_no_supply": ("annecy_rdc.lef", lef_no_supply),
        "lib_arc_shifted": ("annecy_rdc_slow.lib", lib_arc_shifted),
        "lib_arc_missing": ("annecy_rdc_typ.lib", lib_arc_missing),
        "lib_wrong_corner": ("annecy_rdc_fast.lib", None),
        "timing_truncated": ("timing_slow.txt", None),
    }

    shutil.rmtree(arguments.out, ignore_errors=True)
    for case, (damaged, damage) in cases.items():
        folder = os.path.join(arguments.out, case)
        checks = os.path.join(folder, "checks")
        os.makedirs(checks)
        for view in VIEWS:
            shutil.copy(os.path.join(arguments.views, view), folder)
        for timing in TIMING:
            shutil.copy(os.path.join(arguments.timing, timing), checks)

        if damage:
            path = os.path.join(folder, damaged)
            with open(path) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(damage(text))
        elif case == "lib_wrong_corner":
            # The slow delays in the fast view
            shutil.copy(os.path.join(arguments.views, "annecy_rdc_slow.lib"), os.path.join(folder, damaged))
        elif case == "timing_truncated":
            # A timer run cut short in the middle of a line
            path = os.path.join(checks, damaged)
            with open(path) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text[: len(text) // 2])

    # A sign-off run of another layout
    with open(arguments.report) as handle:
        report = json.load(handle)
    for name in report["inputs"]:
        if re.fullmatch(r"build/\w+/final\.def", name):
            report["inputs"][name] = "0" * 64
    with open(os.path.join(arguments.out, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)

    with open(os.path.join(arguments.out, "cases.txt"), "w") as handle:
        handle.write("\n".join(cases) + "\n")
    print(f"{len(cases)} bad cases and a sign-off report of another layout in {arguments.out}")


if __name__ == "__main__":
    main()
