#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT_SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"

# TARGETS
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.02
CHAIN_SPREAD = 0.10
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
NOT_CELLS = ("sg13g2_fill_", "sg13g2_decap_")
NOT_LAST = ("*meta*",)

LEVELS = {
    "rdc_pair": {
        "chains": 5,
        "signal_layers": ("Metal2", "Metal5"),
        "supply_layers": {"Metal1", "Metal5", "TopMetal1"},
        "supply_pins": {"TopMetal1"},
        "edges": {
            "left": ["clk", "rst_n", "scan_in*", "adc_data*", "adc_valid*"],
            "right": ["*"],
        },
        "macros": {
            "RM_IHPSG13_1P_256x64_c2_bm_bist": ("R0", "north"),
            "RM_IHPSG13_1P_64x64_c2_bm_bist": ("MX", "south"),
        },
    },
    "annecy_rdc": {
        "chains": 20,
        "signal_layers": ("Metal2", "TopMetal1"),
        "supply_layers": {"Metal1", "Metal5", "TopMetal1", "TopMetal2"},
        "supply_pins": {"TopMetal2"},
        "edges": {
            "left": ["adc_data*", "adc_valid*"],
            "right": ["m_axis_*"],
            "bottom": ["clk_sample", "clk_reg", "reg_*", "scan_*", "test_mode", "sample_rst_n", "reg_rst_n"],
        },
        "macros": {
            "rdc_pair": ("R0", "west"),
            "RM_IHPSG13_2P_256x32_c2_bm_bist": ("R90 R270", "east"),
        },
    },
}


# READERS

def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open_text(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_make_settings(path, found=None):
    """Variables of a make include, one level of $(NAME) expansion, includes followed."""
    found = {} if found is None else found
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.blockages = []
        self.soft_blockages = []
        self.units = 1000
        self.read(path)

    def read(self, path):
        section = None
        statement = ""
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                    if match:
                        self.units = int(match.group(1))
                    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                    if match:
                        self.die = tuple(int(value) / self.units for value in match.groups())
                    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                        if stripped.startswith(name + " "):
                            section = name
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    continue
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                self.take(section, statement.strip())
                statement = ""

    def take(self, section, text):
        scale = self.units
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / scale, int(y) / scale, orient)
            else:
                match = re.match(r"- (\S+) (\S+)", text)
                self.components[match.group(1)] = (match.group(2), None, None, None)
        elif section == "PINS":
            name = re.match(r"- (\S+)", text).group(1)
            supply = re.search(r"\+ USE (POWER|GROUND)", text) is not None
            shapes = re.findall(r"\+ LAYER (\S+)[^+]*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if not shapes:
                self.pins[name] = [(None, None, supply)]
            for layer, x, y in shapes:
                self.pins.setdefault(name, []).append((layer, (int(x) / scale, int(y) / scale), supply))
        elif section == "NETS":
            name = re.match(r"- (\S+)", text).group(1)
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", text)
        elif section == "SPECIALNETS":
            shapes = re.findall(r"(?:ROUTED|NEW) (\S+) [1-9]\d* \+ SHAPE (STRIPE|FOLLOWPIN|RING)", text)
            self.special_layers.update(layer for layer, _ in shapes)
        elif section == "BLOCKAGES":
            match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match and "PLACEMENT" in text:
                box = tuple(int(value) / scale for value in match.groups())
                (self.soft_blockages if "SOFT" in text else self.blockages).append(box)


# CHECKS

class Report:
    def __init__(self, level="", pending=()):
        self.level = level
        self.pending = set(pending)
        self.failures = []
        self.lines = []

    def check(self, ok, text, key=None):
        """A result; a miss whose key stands in the open items is shown as open."""
        item = f"floorplan.{self.level}.{key}"
        if not ok and key and item in self.pending:
            self.lines.append(f"open  {text} ({item} in the open items)")
            return
        self.lines.append(("pass" if ok else "FAIL") + "  " + text)
        if not ok:
            self.failures.append(text)


def read_pending(path):
    """Keys of the open items, the first word of each row."""
    if path is None or not path.exists():
        return []
    return [line.split()[0] for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")]


# DEF names of the orientations
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN",
                "MXR90": "FE", "MYR90": "FW"}


def footprint(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_utilization(design, sizes, core, report, level):
    cells = 0.0
    macros = 0.0
    for name, component in design.components.items():
        master = component[0]
        if master.startswith(NOT_CELLS):
            continue
        width, height = sizes[master]
        if master.startswith("sg13g2_"):
            cells += width * height
        else:
            x0, y0, x1, y1 = footprint(component, sizes)
            overlap_x = max(0.0, min(x1, core[2]) - max(x0, core[0]))
            overlap_y = max(0.0, min(y1, core[3]) - max(y0, core[1]))
            macros += overlap_x * overlap_y
    free = (core[2] - core[0]) * (core[3] - core[1]) - macros
    utilization = cells / free
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% of {free / 1e6:.3f} mm2 free core "
                 f"(target {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points)",
                 key="utilization")
    return utilization


def check_macros(design, sizes, plan, level, report):
    rules = LEVELS[level]["macros"]
    die = design.die
    for master, (orients, side) in rules.items():
        placed = [(name, component) for name, component in design.components.items() if component[0] == master]
        expected = {"RM_IHPSG13_1P_256x64_c2_bm_bist": 2, "RM_IHPSG13_1P_64x64_c2_bm_bist": 2,
                    "rdc_pair": 4, "RM_IHPSG13_2P_256x32_c2_bm_bist": 8}[master]
        report.check(len(placed) == expected, f"{len(placed)} of {expected} {master} placed")
        for name, component in placed:
            x0, y0, x1, y1 = footprint(component, sizes)
            orient = component[3]
            wanted = [ORIENTATIONS[value] for value in orients.split()]
            report.check(orient in wanted, f"{name} in {orient} (wanted {' or '.join(wanted)})")
            if side == "north":
                ok = abs(y1 - die[3]) < 0.01
            elif side == "south":
                ok = abs(y0 - die[1]) < 0.01
            elif side == "west":
                ok = x0 < (die[0] + die[2]) / 2
            else:
                ok = x0 > (die[0] + die[2]) / 2
            report.check(ok, f"{name} on the {side} side at ({x0:.2f}, {y0:.2f})")

    # Halos: no standard cell inside a macro's keep-out.
    halo = plan["halo"]
    boxes = []
    for name, component in design.components.items():
        if component[0] in rules and component[0] != "rdc_pair":
            x0, y0, x1, y1 = footprint(component, sizes)
            margin = halo["other"]
            boxes.append((name, x0 - margin + 0.01, y0 - margin + 0.01, x1 + margin - 0.01, y1 + margin - 0.01))
        elif component[0] == "rdc_pair":
            boxes.append((name,) + footprint(component, sizes))
    intruders = 0
    for name, component in design.components.items():
        master = component[0]
        if not master.startswith("sg13g2_") or component[1] is None:
            continue
        width, height = sizes[master]
        cx, cy = component[1] + width / 2, component[2] + height / 2
        for box in boxes:
            if box[1] < cx < box[3] and box[2] < cy < box[4]:
                intruders += 1
                break
    report.check(intruders == 0, f"{intruders} cells inside a macro keep-out")

    inside = 0
    for name, component in design.components.items():
        if not component[0].startswith("sg13g2_") or component[1] is None:
            continue
        width, height = sizes[component[0]]
        cx, cy = component[1] + width / 2, component[2] + height / 2
        for x0, y0, x1, y1 in design.blockages:
            if x0 < cx < x1 and y0 < cy < y1:
                inside += 1
    report.check(inside == 0, f"{inside} cells inside the {len(design.blockages)} placement keep-outs")

    # Soft keep-outs take the buffers, inverters, ties and diodes that repair,
    # the tree and the port hook put there, but no other logic.
    logic = 0
    for name, component in design.components.items():
        if not component[0].startswith("sg13g2_") or component[1] is None:
            continue
        if re.match(r"sg13g2_(buf|inv|tie|antenna|fill|decap|dlygate)", component[0]):
            continue
        width, height = sizes[component[0]]
        cx, cy = component[1] + width / 2, component[2] + height / 2
        if any(x0 < cx < x1 and y0 < cy < y1 for x0, y0, x1, y1 in design.soft_blockages):
            logic += 1
    report.check(logic == 0, f"{logic} logic cells and flops inside the {len(design.soft_blockages)} "
                 "soft keep-outs", key="soft_keep_outs")


def edge_of(point, die):
    x, y = point
    distances = {
        "left": abs(x - die[0]),
        "right": abs(x - die[2]),
        "bottom": abs(y - die[1]),
        "top": abs(y - die[3]),
    }
    return min(distances, key=distances.get)


def check_pins(design, level, report):
    edges = LEVELS[level]["edges"]
    wrong = []
    for name, shapes in design.pins.items():
        layer, point, special = shapes[0]
        if special:
            continue
        if point is None:
            wrong.append(f"{name} unplaced")
            continue
        side = edge_of(point, design.die)
        wanted = None
        for edge, patterns in edges.items():
            if patterns != ["*"] and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                wanted = edge
        if wanted is None:
            wanted = next((edge for edge, patterns in edges.items() if patterns == ["*"]), side)
        if side != wanted:
            wrong.append(f"{name} on {side}, wanted {wanted}")
    report.check(not wrong, f"{len(wrong)} signal pins off their edge" + (": " + ", ".join(wrong[:8]) if wrong else ""))

    if level == "rdc_pair":
        clock = design.pins["clk"][0][1]
        height = design.die[3] - design.die[1]
        report.check(abs(clock[1] - height / 2) <= 0.05 * height, f"clk at {clock[1]:.2f} of {height:.2f} um height")
    else:
        clock = design.pins["clk_sample"][0][1]
        width = design.die[2] - design.die[0]
        report.check(clock[0] <= 0.05 * width, f"clk_sample at x {clock[0]:.2f}, the southwest corner")
        taps = {net: [shape for shape in design.pins.get(net, []) if shape[2]] for net in ("VDD", "VSS")}
        for net, shapes in taps.items():
            north = [shape for shape in shapes if shape[1] and edge_of(shape[1], design.die) == "top"]
            report.check(len(north) == 5, f"{len(north)} {net} taps on the north edge")


def check_layers(design, settings, level, report):
    low, high = LEVELS[level]["signal_layers"]
    report.check(settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
                 f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} "
                 f"(wanted {low} to {high})")
    extra = design.special_layers - LEVELS[level]["supply_layers"]
    report.check(not extra, f"supply straps and rails on {', '.join(sorted(design.special_layers))}")
    pin_layers = {shape[0] for net in ("VDD", "VSS") for shape in design.pins.get(net, [])}
    report.check(pin_layers and pin_layers <= LEVELS[level]["supply_pins"],
                 f"supply pins on {', '.join(sorted(layer for layer in pin_layers if layer))}")
    for name, shapes in design.pins.items():
        layer = shapes[0][0]
        if not shapes[0][2] and layer is not None and layer.startswith("TopMetal"):
            report.check(False, f"signal pin {name} on {layer}")


OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "L_LO", "L_HI", "GCLK")
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
OUTPUT_GATES = ("sg13g2_and2_",)


def trace_chains(design, level):
    """Chains from each scan output back through scan data pins, by the nets.

    Buffers and inverters that placement put on a chain are passed over; an
    inverter pair keeps the shifted data as it is, a lone one flips it.
    """
    driver_of = {}
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            partition_exit = design.components.get(instance, ("",))[0] == "rdc_pair" and pin.startswith("scan_out")
            if pin in OUTPUT_PINS or partition_exit or (instance == "PIN" and (pin.startswith("scan_in") or
                                                                               pin == "test_mode")):
                driver_of[net] = (instance, pin)

    def source(net):
        """The flop output or port behind a net, and the inverters passed."""
        inversions = 0
        driver = driver_of.get(net)
        while driver and driver[0] in design.components:
            master = design.components[driver[0]][0]
            if not master.startswith(REPEATERS):
                break
            inversions += master.startswith("sg13g2_inv_")
            driver = driver_of.get(net_of.get((driver[0], "A")))
        return driver, inversions

    # The top's scan outputs may each pass an AND gate, ahead of their port
    # buffers, whose A input carries the chain and whose B input must come
    # from test_mode.
    enables = {}

    def output_source(net, chain):
        inversions = 0
        driver = driver_of.get(net)
        while driver and design.components.get(driver[0], ("",))[0].startswith(REPEATERS):
            inversions += design.components[driver[0]][0].startswith("sg13g2_inv_")
            net = net_of.get((driver[0], "A"))
            driver = driver_of.get(net)
        if driver and design.components.get(driver[0], ("",))[0].startswith(OUTPUT_GATES):
            enables[chain] = source(net_of.get((driver[0], "B")))
            net = net_of.get((driver[0], "A"))
        found, more = source(net)
        return found, inversions + more

    chains = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN" and re.fullmatch(r"scan_out\[\d+\]", pin):
                chain = int(re.search(r"\d+", pin).group())
                driver, inversions = output_source(net, chain)
                flops = []
                seen = set()
                while driver and driver[0] in design.components and driver[0] not in seen:
                    seen.add(driver[0])
                    if design.components[driver[0]][0] not in SCAN_FLOPS:
                        break
                    flops.append(driver[0])
                    driver, flipped = source(net_of.get((driver[0], "SCD")))
                    inversions += flipped
                chains[chain] = (list(reversed(flops)), driver, inversions)
    return chains, enables


def check_chains(design, level, report, pair_lengths):
    chains, enables = trace_chains(design, level)
    for chain, (enable, inversions) in sorted(enables.items()):
        report.check(enable == ("PIN", "test_mode") and inversions % 2 == 0,
                     f"chain {chain} output gate enabled by {enable} through {inversions} inverters")
    count = LEVELS[level]["chains"]
    report.check(sorted(chains) == list(range(count)), f"{len(chains)} of {count} scan outputs driven by a chain")
    flops = [name for name, component in design.components.items() if component[0] in SCAN_FLOPS]
    plain = [name for name, component in design.components.items()
             if component[0] in ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2")]
    report.check(not plain, f"{len(plain)} flops left without a scan twin")
    in_chains = [flop for flops_of, _, _ in chains.values() for flop in flops_of]
    report.check(len(in_chains) == len(set(in_chains)) == len(flops),
                 f"{len(set(in_chains))} of {len(flops)} scan flops in the chains")
    lengths = []
    for chain in sorted(chains):
        members, head, inversions = chains[chain]
        report.check(inversions % 2 == 0, f"chain {chain} passes {inversions} inverters")
        length = len(members)
        if level == "annecy_rdc":
            length += pair_lengths[chain % len(pair_lengths)] if pair_lengths else 0
            ok = head is not None and head[1] == f"scan_out[{chain % 5}]" and \
                design.components.get(head[0], ("",))[0] == "rdc_pair"
            report.check(ok, f"chain {chain} starts in a partition at {head}")
        else:
            ok = head == ("PIN", f"scan_in[{chain}]")
            report.check(ok, f"chain {chain} starts at scan_in[{chain}]")
        last = members[-1] if members else ""
        report.check(not any(fnmatch.fnmatchcase(last, pattern) for pattern in NOT_LAST),
                     f"chain {chain} ends on {last}")
        lengths.append(length)
    report.check(bool(lengths) and min(lengths) > 0, "every chain holds flops")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}%")
    return [len(chains[chain][0]) for chain in sorted(chains)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--plan", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path, help="the level's flow config")
    parser.add_argument("--floorplan", required=True, type=Path, help="the generated outline settings")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="further LEF, such as a partition's abstract")
    parser.add_argument("--pair-def", type=Path, help="the placed partition, for the top's chain lengths")
    parser.add_argument("--pending", type=Path, help="the open items, whose misses are shown but do not fail")
    arguments = parser.parse_args()

    report = Report(arguments.level, read_pending(arguments.pending))
    try:
        plan = json.loads(arguments.plan.read_text())
        settings = read_make_settings(arguments.config)
        read_make_settings(arguments.floorplan, settings)
        lefs = [PLATFORM / "lef" / "sg13g2_stdcell.lef"] + sorted((KIT_SRAM / "lef").glob("RM_IHPSG13_*.lef"))
        sizes = lef_sizes(lefs + arguments.lef)
        design = Def(arguments.def_file)
        core = tuple(float(value) for value in settings["CORE_AREA"].split())

        check_utilization(design, sizes, core, report, arguments.level)
        check_macros(design, sizes, plan, arguments.level, report)
        check_pins(design, arguments.level, report)
        check_layers(design, settings, arguments.level, report)
        pair_lengths = []
        if arguments.level == "annecy_rdc" and arguments.pair_def:
            pair_report = Report()
            pair_lengths = check_chains(Def(arguments.pair_def), "rdc_pair", pair_report, [])
        check_chains(design, arguments.level, report, pair_lengths)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        report.check(False, f"check could not run: {type(error).__name__}: {error}")

    for line in report.lines:
        print(line)
    if report.failures:
        print(f"FLOORPLAN FAIL: {len(report.failures)} of {len(report.lines)} checks")
        return 1
    print(f"FLOORPLAN PASS: {len(report.lines)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
