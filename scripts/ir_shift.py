#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "ir_shift.tcl"

# Share of the pins whose activity must come from the dump, as sign-off asks
# of its functional workload
ANNOTATED_PCT = 95.0

# A flop's clock toggles twice a period. Scan flops shifting random bits
# change state in half of the cycles, so their mean lies well inside this band.
CLOCK_TOLERANCE = 0.01
FILL_TOGGLES = (0.4, 0.6)

# Nets without parasitics, as a share of all nets, beyond which the SPEF is
# taken to belong to another layout
UNANNOTATED_SHARE = 0.01

SCAN_FLOPS = "sg13g2_sdf*"


class CannotRun(Exception):
    pass


def need(path, what):
    if not path or not Path(path).is_file():
        raise CannotRun(f"no {what} {path}")
    return Path(path)


def nominal_voltage(liberty):
    match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", liberty.read_text(errors="replace"))
    if not match:
        raise CannotRun(f"{liberty} states no nom_voltage")
    return float(match.group(1))


def feed_points(config):
    """{net: [layer, x, y, ...]} from the configuration's [power] table."""
    with open(config, "rb") as stream:
        power = tomllib.load(stream).get("power", {})
    unknown = set(power) - {"mode", "sources"}
    if unknown:
        raise CannotRun(f"{config}: power.{sorted(unknown)[0]} is not modelled by this check")
    points = {}
    for net, entries in power.get("sources", {}).items():
        flat = []
        for entry in entries if isinstance(entries, list) else [None]:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise CannotRun(f'{config}: power.sources.{net} must be a list of ["layer", x, y]')
            flat += [entry[0], f"{entry[1]:g}", f"{entry[2]:g}"]
        points[net] = flat
    return points


def kit_resistances(technology):
    """Ohms a square or a cut of each layer, as the technology LEF states them."""
    text = re.sub(r"#.*", "", technology.read_text(errors="replace"))
    found = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        match = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)", body, re.M)
        if match and re.search(r"^\s*TYPE\s+(ROUTING|CUT)\b", body, re.M):
            found[name] = float(match.group(1))
    if not found:
        raise CannotRun(f"{technology} states no layer resistance")
    return found


def limit_of(limits):
    with open(limits, "rb") as stream:
        value = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise CannotRun(f"{limits} gives no limits.ir_drop_pct")
    return float(value)


def vcd_span(path):
    """First and last time stamps of a dump, in its own time unit."""
    first = None
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        end = stream.seek(0, os.SEEK_END)
        stamps, size = [], 1 << 20
        while not stamps and end > 0:
            begin = max(0, end - size)
            stream.seek(begin)
            chunk = stream.read(end - begin + 64)
            if begin > 0:
                chunk = chunk[chunk.find(b"\n") + 1:]
            stamps = re.findall(rb"^#(\d+)\s*$", chunk, re.M)
            end, size = begin, 2 * size
    if first is None or not stamps:
        raise CannotRun(f"{path} holds no time stamp")
    return first, int(stamps[-1])


def source_currents(table, sources):
    """Current that leaves each source box, from the solver's wire currents."""
    bins = {}
    for index, (layer, *box) in enumerate(sources):
        for step in range(int(box[0] // 50), int(box[2] // 50) + 1):
            bins.setdefault((layer, step), []).append(index)

    def within(layer, x, y):
        for index in bins.get((layer, int(x // 50)), []):
            left, low, right, high = sources[index][1:]
            if left - 1e-4 <= x <= right + 1e-4 and low - 1e-4 <= y <= high + 1e-4:
                return index
        return None

    currents = [0.0] * len(sources)
    with open(table) as stream:
        for row in csv.DictReader(stream):
            ends = [within(row[f"Node{end} Layer"], float(row[f"Node{end} X location"]), float(row[f"Node{end} Y location"]))
                    for end in (0, 1)]
            if ends[0] != ends[1]:
                for index in ends:
                    if index is not None:
                        currents[index] += abs(float(row["Current"]))
    return currents


def tcl_list(words):
    return " ".join("{" + str(word) + "}" for word in words)


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ["inputs.json", "settings.json", "session.txt", "session.log", "power.rpt", "physical.txt", "result.json", *(p.name for p in out.glob("*.csv"))]:
        (out / stale).unlink(missing_ok=True)

    layout = need(arguments.def_file or arguments.odb, "layout")
    spef = need(arguments.spef, "SPEF")
    sdc = need(arguments.sdc, "constraints")
    for path in arguments.lef + arguments.liberty:
        need(path, "view")
    window_file = need(arguments.activity, "activity description")
    window = json.loads(window_file.read_text())

    # The simulated netlist, the layout and its parasitics must all come from
    # the final stage's database, and stay as they are through the session.
    views = [layout, spef, need(window.get("netlist"), "simulated netlist")]
    if arguments.database:
        database = need(arguments.database, "database")
        for view in views:
            if view.stat().st_mtime < database.stat().st_mtime:
                raise CannotRun(f"{view} is older than {database}")
        views.append(database)
    dates = [view.stat().st_mtime for view in views]
    vcd = need(window.get("vcd"), "dump")
    if vcd.stat().st_mtime < views[2].stat().st_mtime:
        raise CannotRun(f"{vcd} is older than the netlist {views[2]}")
    first, last = vcd_span(vcd)
    if (first, last) != (window["begin_ps"], window["end_ps"]):
        raise CannotRun(f"{vcd} runs from {first} to {last} ps, the window from {window['begin_ps']} to {window['end_ps']}")

    volts = nominal_voltage(Path(arguments.liberty[0]))
    ohms = kit_resistances(need(arguments.lef[0] if arguments.lef else arguments.technology, "technology LEF"))
    points = feed_points(arguments.config)
    blocks = []
    for entry in arguments.block:
        master, _, result = entry.partition("=")
        block = json.loads(need(result, f"result of {master}").read_text())
        if not block.get("activity_ok") or not block.get("shift_power_w"):
            raise CannotRun(f"{result} gives no shift power of {master}")
        blocks += [master, f"{block['shift_power_w']:.6g}"]

    environment = os.environ | {
        "IR_OUT": str(out.resolve()),
        "IR_LEFS": " ".join(arguments.lef),
        "IR_LIBERTY": " ".join(arguments.liberty),
        "IR_DEF": arguments.def_file or "",
        "IR_ODB": arguments.odb or "",
        "IR_SPEF": str(spef),
        "IR_SDC": str(sdc),
        "IR_VCD": str(vcd),
        "IR_SCOPE": window["scope"],
        "IR_CLOCK_PORTS": tcl_list(window["clocks"]),
        "IR_SCAN_FLOPS": SCAN_FLOPS,
        "IR_BLOCK_POWER": " ".join(blocks),
        "IR_RESISTANCES": " ".join(f"{layer} {value:g}" for layer, value in ohms.items()),
        "IR_NETS": " ".join(f"{net} {volts if use == 'POWER' else 0}" for net, use in arguments.nets),
        "IR_SOURCES": " ".join(f"{net} {{{' '.join(flat)}}}" for net, flat in points.items()),
    }
    (out / "settings.json").write_text(json.dumps({key: value for key, value in environment.items() if key.startswith("IR_")}, indent=2))
    start = time.time()
    with open(out / "session.log", "w") as log:
        try:
            status = subprocess.run([arguments.openroad, "-no_splash", "-threads", str(arguments.threads), "-exit", str(SCRIPT)],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the session ran past {arguments.timeout} s; see {out / 'session.log'}")
    if status != 0:
        error = re.findall(r"^Error: (.*)$", (out / "session.log").read_text(errors="replace"), re.M)
        raise CannotRun(f"the session ended with status {status}{': ' + error[-1] if error else ''}; see {out / 'session.log'}")
    if [view.stat().st_mtime for view in views] != dates:
        raise CannotRun("the layout was written again during the session")
    details = {"level": arguments.level, "volts": volts, "limit_pct": limit_of(arguments.limits), "window": window,
               "nets": dict(arguments.nets), "session_s": round(time.time() - start), "config": arguments.config}
    (out / "inputs.json").write_text(json.dumps(details, indent=2))
    return judge(out)


def judge(out):
    """Figures and verdict from a session's outputs."""
    out = Path(out)
    details = json.loads(need(out / "inputs.json", "record of the inputs").read_text())
    level, volts, limit, window = details["level"], details["volts"], details["limit_pct"], details["window"]
    lines = need(out / "session.txt", "session summary").read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise CannotRun(f"the session did not finish; see {out / 'session.log'}")
    words = [line.split() for line in lines]

    def values(key):
        return [row[1:] for row in words if row and row[0] == key]

    def single(key):
        found = values(key)
        if len(found) != 1:
            raise CannotRun(f"{out / 'session.txt'} has {len(found)} lines '{key}'")
        return found[0]

    if single("design")[0] != level:
        raise CannotRun(f"the layout is of {single('design')[0]}, not {level}")
    supplies = {name: use for name, use in values("supply")}
    for net, use in details["nets"].items():
        if supplies.get(net) != use:
            raise CannotRun(f"the layout has no {use} net {net}; its supplies are {supplies}")
    if set(supplies) != set(details["nets"]):
        raise CannotRun(f"the layout's supplies {sorted(supplies)} are not the analysed {sorted(details['nets'])}")

    nets = int(single("nets")[0])
    unannotated_nets = int(single("parasitics_unannotated")[0])
    if unannotated_nets > UNANNOTATED_SHARE * nets:
        raise CannotRun(f"{unannotated_nets} of {nets} nets have no parasitics: the SPEF is not of this layout")

    annotated = int(single("activity_vcd")[0])
    missing = int(single("activity_unannotated")[0])
    share = 100.0 * annotated / max(1, annotated + missing)
    problems = []
    if share < ANNOTATED_PCT:
        problems.append(f"the dump gives {share:.1f}% of the pins their activity, against {ANNOTATED_PCT:g}%")
    flops, from_dump, data_density, clock_density = single("scan_flops")
    expected = 2.0 / (window["period_ns"] * 1e-9)
    per_cycle = float(data_density) * window["period_ns"] * 1e-9
    if int(flops) == 0 or int(from_dump) != int(flops):
        problems.append(f"the dump gives {from_dump} of {flops} scan flops their activity")
    if abs(float(clock_density) - expected) > CLOCK_TOLERANCE * expected:
        problems.append(f"the scan flops' clocks toggle {float(clock_density):.4g} times a second, the shift clock {expected:.4g}")
    if not FILL_TOGGLES[0] <= per_cycle <= FILL_TOGGLES[1]:
        problems.append(f"the scan flops change state in {per_cycle:.3f} of the cycles, not those of random fill")
    activity_ok = not problems

    report = need(out / "power.rpt", "power report").read_text()
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
    if not total:
        raise CannotRun(f"no total in {out / 'power.rpt'}")
    own_w = float(total.group(4))
    block_w = sum(float(watts) for _, _, watts in values("block"))
    power_w = own_w + block_w

    physical = set(need(out / "physical.txt", "list of physical cells").read_text().split())
    drops = {}
    for net, use in details["nets"].items():
        if [net] not in values("analysed"):
            raise CannotRun(f"{net} was not analysed")
        table = need(out / f"{net}.voltage.csv", f"voltages of {net}")
        with open(table) as stream:
            rows = list(csv.DictReader(stream))
        target = volts if use == "POWER" else 0.0
        try:
            worst = max(((abs(float(row["Voltage"]) - target), row) for row in rows
                         if row["Instance"] not in physical), key=lambda entry: entry[0], default=None)
        except (KeyError, ValueError):
            raise CannotRun(f"{table} cannot be read")
        if worst is None:
            raise CannotRun(f"{table} holds no voltage")
        drops[net] = worst

    log = (out / "session.log").read_text(errors="replace")
    lost = re.search(r"\.spef line \d+, (.* not found)", log)
    if lost:
        raise CannotRun(f"the parasitics do not fit the layout ({lost.group(1)})")
    invented = re.findall(r"^\[WARNING PSM-\d+\].*source.*$", log, re.M | re.I)
    if invented:
        problems.append(f"the solver changed the sources: {invented[0]}")

    # Each source must take its share of the current, since the solver drops
    # one that covers none of its nodes, and together they carry it all.
    sources = values("source")
    for net in details["nets"]:
        boxes = [(row[1], *map(float, row[2:6])) for row in sources if row[0] == net]
        currents = source_currents(need(out / f"{net}.current.csv", f"currents of {net}"), boxes)
        layers = sorted({box[0] for box in boxes})
        print(f"{level} {net}: fed at {len(boxes)} sources on {', '.join(layers)}, "
              f"{min(currents, default=0) * 1e3:.2f} to {max(currents, default=0) * 1e3:.2f} mA each")
        if not boxes or min(currents) <= 0:
            problems.append(f"{sum(1 for current in currents if current <= 0)} sources of {net} carry no current")
        drawn = power_w / volts
        if abs(sum(currents) - drawn) > 0.02 * drawn:
            problems.append(f"the sources of {net} carry {sum(currents) * 1e3:.1f} mA, the cells draw {drawn * 1e3:.1f} mA")
    for name, master, watts in values("block"):
        print(f"{level} {name}: {master} draws {float(watts) * 1e3:.2f} mW")
    print(f"{level}: activity of {annotated} of {annotated + missing} pins from cycles {window['cycles'][0]} to "
          f"{window['cycles'][1]}, scan flops toggling in {per_cycle:.3f} of the cycles")
    print(f"FIGURE shift_power_mw_{level} {power_w * 1e3:.2f}")
    if block_w:
        print(f"FIGURE shift_power_own_mw_{level} {own_w * 1e3:.2f}")
    for net, (drop, row) in drops.items():
        print(f"FIGURE ir_shift_pct_{level}_{net} {100 * drop / volts:.3f}")
        print(f"FIGURE ir_shift_mv_{level}_{net} {1e3 * drop:.2f}   at {row['Instance'].replace(chr(92), '')} "
              f"({float(row['X location']):g}, {float(row['Y location']):g})")
    figure = max(100 * drop / volts for drop, _ in drops.values())
    print(f"FIGURE ir_shift_pct_{level} {figure:.3f}")
    print(f"{level}: session {details['session_s']} s, simulation {window.get('simulation_s', '?')} s")
    if figure > limit:
        problems.append(f"{figure:.3f}% of {volts:g} V against {limit:g}%")
    verdict = "FAIL" if problems else "PASS"
    result = {"level": level, "verdict": verdict, "activity_ok": activity_ok, "shift_power_w": power_w, "own_power_w": own_w, "ir_shift_pct": figure,
              "drops_mv": {net: 1e3 * drop for net, (drop, _) in drops.items()}, "problems": problems}
    (out / "result.json").write_text(json.dumps(result, indent=2))
    for problem in problems:
        print(f"{level}: {problem}")
    print(f"ir_shift {level}: {verdict} ({problems[0] if problems else f'{figure:.3f}% against {limit:g}%'})")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    session = commands.add_parser("run")
    session.add_argument("level")
    session.add_argument("--out", required=True)
    session.add_argument("--def", dest="def_file")
    session.add_argument("--odb")
    session.add_argument("--database", help="the database that the DEF and SPEF were written from")
    session.add_argument("--lef", nargs="+", default=[], help="the technology LEF first")
    session.add_argument("--technology", help="the technology LEF, where no LEF is read")
    session.add_argument("--liberty", nargs="+", required=True, help="the cell library first")
    session.add_argument("--spef", required=True)
    session.add_argument("--sdc", required=True)
    session.add_argument("--activity", required=True, help="window.json of the shift simulation")
    session.add_argument("--config", required=True, help="the sign-off configuration, for [power]")
    session.add_argument("--limits", required=True)
    session.add_argument("--nets", nargs="+", default=["VDD=POWER", "VSS=GROUND"])
    session.add_argument("--block", nargs="*", default=[], help="MASTER=result.json of its own run")
    session.add_argument("--openroad", default="openroad")
    session.add_argument("--threads", type=int, default=4)
    session.add_argument("--timeout", type=int, default=3600)
    again = commands.add_parser("judge")
    again.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "run":
            arguments.nets = [tuple(entry.split("=", 1)) for entry in arguments.nets]
            passed = run(arguments)
        else:
            passed = judge(arguments.out)
    except (CannotRun, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"ir_shift: FAIL ({error})")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
