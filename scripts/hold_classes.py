#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

SIGNED_MODES = ("func", "capture", "shift", "bist")
MODES = ("flow",) + SIGNED_MODES
CORNERS = ("fast", "slow")

# Hold repair names its buffers hold<N>; other delay cells count in the share
# but were placed by another repair.
HOLD_NAME = re.compile(r"hold\d+$")

# The flow's hold margin, which global routing's repair aims at
HOLD_MARGIN = 0.1


def plain(name):
    return name.replace("\\", "")


def read_cells(path):
    cells = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}: unparsed line {line!r}")
        name, master, area, endpoints = fields
        cells[plain(name)] = (master, float(area), [plain(item) for item in endpoints.split()])
    if not cells:
        raise ValueError(f"{path} lists no hold cell")
    return cells


def read_paths(path):
    paths = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}: unparsed line {line!r}")
        endpoint, start, kind, start_clock, end_clock, slack = fields
        paths[plain(endpoint)] = {
            "start": plain(start), "kind": kind, "start_clock": start_clock,
            "end_clock": end_clock, "slack": None if slack == "none" else float(slack)}
    return paths


def kind_of(endpoint, path):
    """Path kind from the flow's view, which hold repair worked on."""
    if "/" not in endpoint:
        return "output port"
    if path is None or path["slack"] is None:
        return "untimed in the flow"
    if path["kind"] == "port":
        if path["start"] == "scan_en":
            return "scan_en port"
        if path["start"].startswith("scan_in"):
            return "scan_in port"
        return "input port"
    if endpoint.endswith("/SCD"):
        if re.match(r"u_pair\d/scan_out", path["start"]):
            return "scan step, partition to top tail"
        return "scan step within the top"
    clocks = {path["start_clock"], path["end_clock"]}
    if clocks == {"clk_reg", "clk_sample"}:
        return "crossing clk_reg / clk_sample"
    if endpoint.startswith("u_pair"):
        return "functional, into a partition"
    return "functional"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="the sessions' outputs, MODE_CORNER_{spef,est}_{with,without}")
    parser.add_argument("--tsv", type=Path, help="one line per endpoint")
    parser.add_argument("--stage", nargs="*", default=[],
                        help="NAME=FILE, the hold cell names of an earlier stage's database, earliest first")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.folder / "flow_fast_est_without.cells")
        sessions = {}
        for mode in MODES:
            for corner in CORNERS:
                for state in ("spef_with", "est_with", "est_without"):
                    sessions[mode, corner, state] = read_paths(arguments.folder / f"{mode}_{corner}_{state}.paths")
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    endpoints = sorted({endpoint for _, _, items in cells.values() for endpoint in items})
    missing = [endpoint for endpoint in endpoints
               if any(endpoint not in paths for paths in sessions.values())]
    if missing:
        print(f"FAIL  {len(missing)} endpoints without a line in every session, first {missing[0]}")
        return 1

    def slack(endpoint, mode, corner, state):
        return sessions[mode, corner, state][endpoint]["slack"]

    def worst(endpoint, modes, state):
        values = [slack(endpoint, mode, corner, state) for mode in modes for corner in CORNERS]
        values = [value for value in values if value is not None]
        return min(values) if values else None

    # Each cell counts once, for the endpoint behind it that needs the most.
    stages = []
    try:
        for item in arguments.stage:
            stage, _, listing = item.partition("=")
            stages.append((stage, {plain(line.strip()) for line in Path(listing).read_text().splitlines() if line.strip()}))
    except OSError as error:
        print(f"FAIL  {error}")
        return 1

    def stage_of(name):
        for stage, names in stages:
            if name in names:
                return stage
        return "later"

    classes = defaultdict(lambda: {"cells": 0, "area": 0.0, "endpoints": set(), "stages": defaultdict(int)})
    unassigned = 0
    for name, (master, area, items) in cells.items():
        if not HOLD_NAME.match(name):
            group = "delay cells of other repairs"
            classes[group]["cells"] += 1
            classes[group]["area"] += area
            classes[group]["stages"][stage_of(name)] += 1
            continue
        if not items:
            unassigned += 1
            group = "no endpoint found"
        else:
            def need(endpoint):
                value = worst(endpoint, ("flow",), "est_without")
                return value if value is not None else 1e9
            endpoint = min(items, key=need)
            group = kind_of(endpoint, sessions["flow", "fast", "est_without"].get(endpoint))
            classes[group]["endpoints"].add(endpoint)
        classes[group]["cells"] += 1
        classes[group]["area"] += area
        classes[group]["stages"][stage_of(name)] += 1

    if arguments.tsv:
        with arguments.tsv.open("w") as out:
            header = ["endpoint", "kind", "flow_start", "flow_clocks"]
            header += [f"{mode}_{corner}_{state}" for mode in MODES for corner in CORNERS
                       for state in ("spef_with", "est_with", "est_without")]
            out.write("\t".join(header) + "\n")
            for endpoint in endpoints:
                path = sessions["flow", "fast", "est_without"][endpoint]
                row = [endpoint, kind_of(endpoint, path), path["start"], f"{path['start_clock']}>{path['end_clock']}"]
                for mode in MODES:
                    for corner in CORNERS:
                        for state in ("spef_with", "est_with", "est_without"):
                            value = slack(endpoint, mode, corner, state)
                            row.append("-" if value is None else f"{value:.3f}")
                out.write("\t".join(row) + "\n")

    total_cells = sum(item["cells"] for item in classes.values())
    total_area = sum(item["area"] for item in classes.values())
    print(f"{total_cells} hold cells, {total_area:.0f} um2, {len(endpoints)} endpoints")
    print("class | cells | area um2 | endpoints | flow worst / median without (ns) | "
          "failing sign-off modes without (endpoints) | sign-off worst without (ns) | sign-off worst with, extracted (ns) | cells by stage")
    for group, item in sorted(classes.items(), key=lambda entry: -entry[1]["area"]):
        members = sorted(item["endpoints"])
        flow = [worst(endpoint, ("flow",), "est_without") for endpoint in members]
        flow = [value for value in flow if value is not None]
        failing = defaultdict(int)
        for endpoint in members:
            for mode in SIGNED_MODES:
                values = [slack(endpoint, mode, corner, "est_without") for corner in CORNERS]
                if any(value is not None and value < 0 for value in values):
                    failing[mode] += 1
        signed = [worst(endpoint, SIGNED_MODES, "est_without") for endpoint in members]
        signed = [value for value in signed if value is not None]
        extracted = [worst(endpoint, SIGNED_MODES, "spef_with") for endpoint in members]
        extracted = [value for value in extracted if value is not None]
        print(" | ".join([
            group, str(item["cells"]), f"{item['area']:.0f}", str(len(members)),
            f"{min(flow):+.3f} / {statistics.median(flow):+.3f}" if flow else "-",
            ", ".join(f"{mode} {count}" for mode, count in failing.items()) or "none",
            f"{min(signed):+.3f}" if signed else "untimed",
            f"{min(extracted):+.3f}" if extracted else "untimed",
            ", ".join(f"{stage} {count}" for stage, count in item["stages"].items())]))
    if unassigned:
        print(f"FAIL  {unassigned} hold cells with no endpoint behind them")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
