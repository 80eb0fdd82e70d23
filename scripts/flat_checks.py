#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
PLATFORM_LEF = PLATFORM_LIB.parent / "lef"
SRAM_VIEWS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
SRAM_LIB = SRAM_VIEWS / "lib"
SRAMS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

# Corners as sign-off names them: the cells' view, and the SRAMs' nearest one.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ("func", "bist", "shift", "capture", "switch", "switch_shift")
SWITCHES = ("switch", "switch_shift")
CONSTRAINTS = {"switch": "capture", "switch_shift": "shift"}
MEASURE = {"func": ["scripts/clock_tree_report.tcl"], "shift": ["scripts/stagger.tcl"]}

# LIMITS (ns)
INSERTION = 5.1
SKEW = 0.7
STAGGER = 2.0
SWITCH_START = 5.1  # scan_en after the latest shift edge at the pins


class CannotJudge(Exception):
    pass


# RUN

def corner_files(pairs):
    """{corner: path} from CORNER=PATH arguments."""
    found = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if corner not in CORNERS or not path:
            raise SystemExit(f"not CORNER=PATH with a corner of {', '.join(CORNERS)}: {pair}")
        found[corner] = path
    return found


def session(arguments, mode, corner):
    """The view session of the top, then the flat one; returns (name, status, logs)."""
    name = f"{mode}_{corner}"
    folder = arguments.out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    cells, sram = CORNERS[corner]
    liberty = [str(PLATFORM_LIB / f"sg13g2_stdcell_{cells}.lib")] + [str(SRAM_LIB / f"{macro}_{sram}.lib") for macro in SRAMS]
    lefs = [str(PLATFORM_LEF / "sg13g2_tech.lef"), str(PLATFORM_LEF / "sg13g2_stdcell.lef")]
    lefs += [str(SRAM_VIEWS / "lef" / f"{macro}.lef") for macro in SRAMS] + [arguments.block_lef]
    block_spef = arguments.block_spef[corner]
    common = dict(os.environ,
                  FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder), FLAT_TOP=arguments.top,
                  FLAT_SDC=str(ROOT / "flow" / "constraints" / f"{arguments.top}.{CONSTRAINTS.get(mode, mode)}.sdc"),
                  FLAT_SPEF=arguments.top_spef.get(corner, ""), FLAT_BUDGETS=str(folder / "references.txt"),
                  FLAT_SWITCH_START=str(arguments.switch_start))
    view = dict(common, FLAT_ROLE="view", FLAT_LEFS=" ".join(lefs),
                FLAT_LIBERTY=" ".join(liberty + [arguments.block_liberty[corner]]),
                FLAT_NETLISTS=arguments.top_netlist, FLAT_BLOCK_SPEFS="", FLAT_MEASURE="")
    flat = dict(common, FLAT_ROLE="flat", FLAT_LEFS="", FLAT_LIBERTY=" ".join(liberty),
                FLAT_NETLISTS=f"{arguments.top_netlist} {arguments.block_netlist}",
                FLAT_BLOCK_SPEFS=" ".join(f"{instance} {block_spef}" for instance in arguments.instances),
                FLAT_MEASURE=" ".join(str(ROOT / script) for script in MEASURE.get(mode, [])))

    # The view session finds the port budgets' reference pins as sign-off
    # does. The flat session runs even where the view failed, and then stops
    # at the first budget, so that every fault of the inputs is logged.
    script = str(ROOT / "scripts" / "flat_timing.tcl")
    commands = {
        "view": (["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script], view),
        "sta": (["sta", "-no_splash", "-threads", "1", "-exit", script], flat),
    }
    status = 0
    logs = []
    for log_name, (command, environment) in commands.items():
        log = folder / f"{log_name}.log"
        logs.append(log)
        with open(log, "w") as handle:
            status |= subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=arguments.timeout).returncode != 0
    if not (folder / "references.txt").exists() or not (folder / "done").exists():
        status = 1
    return name, status, logs


def run(arguments):
    arguments.top_spef = corner_files(arguments.top_spef)
    arguments.block_spef = corner_files(arguments.block_spef)
    arguments.block_liberty = corner_files(arguments.block_liberty)
    missing = [path for path in [arguments.top_netlist, arguments.block_netlist, arguments.block_lef]
               + list(arguments.top_spef.values()) + list(arguments.block_spef.values())
               + list(arguments.block_liberty.values()) if not Path(path).is_file()]
    missing += [f"the block's {corner} SPEF" for corner in arguments.corners if corner not in arguments.block_spef]
    missing += [f"the block's {corner} Liberty view" for corner in arguments.corners if corner not in arguments.block_liberty]
    if missing:
        print(f"FLAT RUN FAIL: missing {', '.join(map(str, missing))}")
        return 1
    arguments.out.mkdir(parents=True, exist_ok=True)
    sources = [f"top {arguments.top_netlist}"] + [f"top_spef {corner} {path}" for corner, path in arguments.top_spef.items()]
    sources += [f"block {arguments.block_netlist} at {' '.join(arguments.instances)}"]
    sources += [f"block_spef {corner} {path}" for corner, path in arguments.block_spef.items()]
    sources += [f"block_view {arguments.block_lef}"]
    sources += [f"block_view {corner} {path}" for corner, path in arguments.block_liberty.items()]
    (arguments.out / "sources.txt").write_text("\n".join(sources) + "\n")

    # Each session is single-threaded, so that two run side by side.
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(session, arguments, mode, corner) for mode in arguments.modes for corner in arguments.corners]
        for job in concurrent.futures.as_completed(jobs):
            try:
                name, status, logs = job.result()
            except subprocess.TimeoutExpired as error:
                print(f"FAIL  a session ran past {error.timeout} s")
                failed += 1
                continue
            print(("done  " if status == 0 else "FAIL  ") + f"{name} (logs {' '.join(map(str, logs))})")
            failed += status != 0
    print("FLAT RUN FAIL" if failed else "FLAT RUN PASS")
    return 1 if failed else 0


# READERS

def read_lines(path):
    if not path.is_file():
        raise CannotJudge(f"{path} is missing")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def sessions(folder, modes, corners):
    for mode in modes:
        for corner in corners:
            path = folder / f"{mode}_{corner}"
            if not (path / "done").exists():
                raise CannotJudge(f"the {mode} session at the {corner} corner did not finish ({path})")
            yield mode, corner, path


def sources(folder):
    path = folder / "sources.txt"
    return [f"from {line}" for line in path.read_text().splitlines()] if path.is_file() else []


# CHECKS

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def figure(self, name, value):
        self.lines.append(f"FIGURE {name} {value:.3f}")

    def item(self, ok, text):
        self.lines.append(("pass  " if ok else "FAIL  ") + text)
        self.failures += not ok


def judge_timing(arguments, report):
    for mode, corner, path in sessions(arguments.out, arguments.modes, arguments.corners):
        switch = mode in SWITCHES
        found = {}
        endpoints = {}
        for words in read_lines(path / "timing.txt"):
            if words[0] in ("session", "cells", "unannotated") and len(words) >= 2:
                found[words[0]] = words[1:]
            elif words[0] == "reference" and len(words) == 3:
                start = "the clock's edge" if words[2] == "edge" else words[2]
                report.lines.append(f"info  {mode} {corner}: budgets on {words[1]} count from {start}")
            elif words[0] == "arrival" and len(words) == 4:
                report.lines.append(f"info  {mode} {corner}: {words[1]} reaches that pin from "
                                    f"{float(words[2]):.3f} to {float(words[3]):.3f} ns")
            elif words[0] in ("setup", "hold") and words[1:] == ["none"]:
                if not switch:
                    raise CannotJudge(f"{mode} at {corner} has no timed {words[0]} path")
                found[words[0]] = None
            elif words[0] in ("setup", "hold") and len(words) == 3:
                found[words[0]] = (float(words[1]), words[2])
            elif switch and words[0] == "endpoints" and len(words) == 3 and words[1] in ("setup", "hold"):
                endpoints[words[1]] = int(words[2])
            elif switch and words[0] == "reach" and len(words) == 3:
                report.lines.append(f"info  {mode} {corner}: scan_en reaches {int(words[2])} pins {words[1]}")
            elif switch and words[0] == "untimed" and len(words) >= 2:
                found["untimed"] = words[1:]
            elif switch and words[0] == "group" and len(words) == 5 and words[1] in ("setup", "hold"):
                report.lines.append(f"info  {mode} {corner}: {words[1]} slack {float(words[3]):+.3f} ns "
                                    f"on {words[2]} at {words[4]}")
            elif mode == "switch_shift" and words[0] == "window" and len(words) == 3:
                found["window"] = (words[1], float(words[2]))
            else:
                raise CannotJudge(f"{path / 'timing.txt'}: unread line '{' '.join(words)}'")
        keys = ["cells", "unannotated", "setup", "hold"] + (["untimed"] if switch else [])
        keys += ["window"] if mode == "switch_shift" else []
        for key in keys:
            if key not in found:
                raise CannotJudge(f"{path / 'timing.txt'} has no {key} line")
        unannotated = int(found["unannotated"][0])
        example = f", such as {found['unannotated'][1]}" if unannotated else ""
        report.item(unannotated == 0, f"{mode} {corner}: {unannotated} loaded drivers without parasitics "
                                      f"in {found['cells'][0]} cells{example}")

        # The switch mode judges the paths from scan_en alone, and fails where
        # scan_en reaches no timed endpoint or a checked pin without a path.
        for check in ("setup", "hold"):
            if switch:
                if check not in endpoints:
                    raise CannotJudge(f"{path / 'timing.txt'} has no {check} endpoint count")
                count = endpoints[check]
                report.item(count > 0 and found[check] is not None,
                            f"{mode} {corner}: scan_en reaches {count} timed {check} endpoints")
                if found[check] is None:
                    continue
            slack, endpoint = found[check]
            report.figure(f"flat_{check}_{mode}_{corner}_ns", slack)
            report.item(slack >= 0, f"{mode} {corner}: {check} slack {slack:+.3f} ns at {endpoint}")
        # A window that opens later than the interface's would prove less.
        if mode == "switch_shift":
            clock, start = found["window"]
            report.item(start <= SWITCH_START, f"{mode} {corner}: scan_en changes from {start:.3f} ns after "
                                               f"{clock}'s edge at the pins (at most {SWITCH_START})")
        if switch:
            untimed = int(found["untimed"][0])
            example = f", such as {found['untimed'][1]}" if untimed else ""
            report.item(untimed == 0, f"{mode} {corner}: {untimed} checked pins that scan_en reaches "
                                      f"without a timed path{example}")


def read_clock_tree(path):
    registers = []
    srams = []
    for words in read_lines(path):
        if words[0] == "clock" and len(words) == 3:
            continue
        if words[0] in ("register", "sram") and len(words) == 5:
            entry = (words[1], words[2], (float(words[3]) + float(words[4])) / 2)
            (registers if words[0] == "register" else srams).append(entry)
        elif words[0] == "unclocked":
            raise CannotJudge(f"{path}: the clock does not reach {words[1]}")
        else:
            raise CannotJudge(f"{path}: unread line '{' '.join(words)}'")
    if not registers:
        raise CannotJudge(f"{path} lists no register")
    return registers, srams


def judge_clock_tree(arguments, report):
    """Arrivals midway between early and late, as the port budgets count them."""
    for mode, corner, path in sessions(arguments.out, ["func"], arguments.corners):
        registers, srams = read_clock_tree(path / "clock_tree.txt")
        latest = max(registers, key=lambda entry: entry[2])
        earliest = min(registers, key=lambda entry: entry[2])
        insertion = latest[2]
        skew = latest[2] - earliest[2]
        report.figure(f"flat_clock_insertion_{corner}_ns", insertion)
        report.figure(f"flat_clock_skew_{corner}_ns", skew)
        for level in sorted({entry[0] for entry in registers}):
            own = [entry[2] for entry in registers if entry[0] == level]
            report.lines.append(f"info  {corner}: {level}, {len(own)} registers from {min(own):.3f} to {max(own):.3f} ns")
        if srams:
            report.figure(f"flat_sram_clock_earliest_{corner}_ns", min(entry[2] for entry in srams))
            report.figure(f"flat_sram_clock_latest_{corner}_ns", max(entry[2] for entry in srams))
            report.lines.append(f"info  {corner}: {len(srams)} SRAM clock pins, left out of the skew")
        report.item(insertion <= INSERTION, f"{corner}: insertion {insertion:.3f} ns at {latest[1]} (at most {INSERTION})")
        report.item(skew <= SKEW, f"{corner}: skew {skew:.3f} ns over {len(registers)} registers, "
                                  f"earliest {earliest[1]} (at most {SKEW})")


def read_stagger(path):
    """{clock: (period, rise window, fall window)} of the flops' absolute edge times."""
    groups = {}
    periods = {}
    for words in read_lines(path):
        if words[0] == "clock" and len(words) == 3:
            periods[words[1]] = float(words[2])
        elif words[0] == "flop" and len(words) == 7:
            times = [float(word) for word in words[3:]]
            group = groups.setdefault(words[1], [[], [], [], []])
            for index, time in enumerate(times):
                group[index].append((time, words[2]))
        elif words[0] == "unclocked":
            raise CannotJudge(f"{path}: {words[1]} does not reach {words[2]}")
        else:
            raise CannotJudge(f"{path}: unread line '{' '.join(words)}'")
    if len(groups) < 2:
        raise CannotJudge(f"{path} lists {len(groups)} shift groups")
    if len(set(periods.values())) != 1 or set(groups) - set(periods):
        raise CannotJudge(f"{path}: the groups need one common period")
    return groups, next(iter(periods.values()))


def separation(first, second, period):
    """Smallest gap between two edge windows on the circle of one period;
    negative where they overlap."""
    gaps = []
    for shift in (-period, 0.0, period):
        start, end = second[0] + shift, second[1] + shift
        gaps.append(max(start - first[1], first[0] - end))
    return min(gaps)


def judge_stagger(arguments, report):
    for mode, corner, path in sessions(arguments.out, ["shift"], arguments.corners):
        groups, period = read_stagger(path / "stagger.txt")
        windows = []
        for clock, (rise_early, rise_late, fall_early, fall_late) in sorted(groups.items()):
            rise = (min(rise_early)[0], max(rise_late)[0])
            fall = (min(fall_early)[0], max(fall_late)[0])
            report.lines.append(f"info  {corner}: {clock} {len(rise_early)} flops, rise {rise[0]:.3f} to {rise[1]:.3f} ns, "
                                f"fall {fall[0]:.3f} to {fall[1]:.3f} ns")
            windows += [(clock, "rise", rise), (clock, "fall", fall)]
        worst = None
        for index, (clock, edge, window) in enumerate(windows):
            for other, other_edge, other_window in windows[index + 1:]:
                if other == clock:
                    continue
                gap = separation(window, other_window, period)
                if worst is None or gap < worst[0]:
                    worst = (gap, f"{clock} {edge} and {other} {other_edge}")
        report.figure(f"flat_stagger_{corner}_ns", worst[0])
        report.item(worst[0] >= STAGGER, f"{corner}: {worst[0]:.3f} ns between {worst[1]} at the flops (at least {STAGGER})")


JUDGES = {"timing": judge_timing, "clock-tree": judge_clock_tree, "stagger": judge_stagger}
TITLES = {"timing": "FLAT TIMING", "clock-tree": "CLOCK TREE", "stagger": "STAGGER"}


def judge(arguments):
    report = Report()
    report.lines += sources(arguments.out)
    try:
        JUDGES[arguments.command](arguments, report)
    except (CannotJudge, ValueError, IndexError, OSError) as error:
        report.item(False, f"check could not run: {error}")
    for line in report.lines:
        print(line)
    title = TITLES[arguments.command]
    if report.failures:
        print(f"{title} FAIL: {report.failures} misses")
        return 1
    print(f"{title} PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runner = commands.add_parser("run", help="time the flat design in every mode and corner")
    runner.add_argument("--top", default="annecy_rdc")
    runner.add_argument("--top-netlist", required=True)
    runner.add_argument("--top-spef", nargs="*", default=[], help="CORNER=PATH; none for ideal wires")
    runner.add_argument("--block-netlist", required=True)
    runner.add_argument("--block-spef", nargs="+", required=True, help="CORNER=PATH")
    views = ROOT / "build" / "rdc_pair"
    runner.add_argument("--block-lef", default=str(views / "rdc_pair.lef"), help="the block's view, as sign-off reads it")
    runner.add_argument("--block-liberty", nargs="+", default=[f"{corner}={views}/rdc_pair_{corner}.lib" for corner in CORNERS],
                        help="CORNER=PATH")
    runner.add_argument("--instances", nargs="+", default=[f"u_pair{index}" for index in range(4)])
    runner.add_argument("--jobs", type=int, default=2)
    runner.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    runner.add_argument("--switch-start", type=float, default=SWITCH_START,
                        help="ns from the latest shift edge at the pins to the change of scan_en")
    for name in JUDGES:
        commands.add_parser(name, help=f"judge the {name} of a finished run")
    for command in commands.choices.values():
        command.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "flat")
        command.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
        command.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    arguments = parser.parse_args()
    if arguments.command == "run":
        return run(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
