#!/usr/bin/env python3
"""Sources and manifest of the hand-off views."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

VIEWS = [
    (r"(?P<level>\w+)\.gds", "layout"),
    (r"(?P<level>\w+)\.lef", "abstract"),
    (r"(?P<level>\w+)_(?P<corner>slow|typ|fast)\.lib", "timing"),
    (r"(?P<level>\w+)\.pg\.v", "netlist_supplies"),
    (r"(?P<level>\w+)\.v", "netlist"),
    (r"(?P<level>\w+)_(?P<corner>slow|fast)\.spef", "parasitics"),
    (r"(?P<level>\w+)\.(?P<mode>func|shift|capture|bist)\.sdc", "constraints"),
]

# What the layouts are built from. The last commit that changed any of these
# is the one the views stand for.
BUILD_SOURCES = ["Makefile", "design.json", "designs", "flow", "rtl", "tools"]

# The constraints that each level's timing views were written with
TIMING_MODE = {"annecy_rdc": "func", "rdc_pair": "flow"}

EXPECTED = ["{0}.gds", "{0}.lef", "{0}_slow.lib", "{0}_typ.lib", "{0}_fast.lib", "{0}.v", "{0}.pg.v",
            "{0}_slow.spef", "{0}_fast.spef", "{0}.func.sdc", "{0}.shift.sdc", "{0}.capture.sdc",
            "{0}.bist.sdc"]


def configured_file(config, key, build):
    """A file of sign-off's [files] table, with its variables filled in."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    path = settings["files"][key]
    for name, value in settings.get("vars", {}).items():
        path = path.replace(f"${name}", value)
    if "$" in path:
        raise ValueError(f"{config}: unresolved variable in {path}")
    parts = path.split("/")
    if build and parts[0] == "build":
        return os.path.join(build, *parts[1:])
    return os.path.join(ROOT, path)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", "-C", ROOT, *arguments], check=True, capture_output=True,
                          text=True).stdout.strip()


def check_level(level, report_path, database_def, views, folder):
    """The sign-off run judged the layout handed off, from these sources.

    The run read the level's layout from build/FOLDER, which an ECO names
    after itself.
    """
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise ValueError(f"{report_path} is a run of {report.get('top')}, not {level}")
    inputs = report["inputs"]

    # Layout: the DEF of the database the views came from, and every handed
    # off file that the run read, are the run's own. A GDS carries the time
    # it was written, so a GDS written again from the same layout fails too.
    handed = {f"build/{folder}/final.def": database_def}
    for name in inputs:
        match = re.fullmatch(r"build/(\w+)/(final\.gds|\w+\.lef|\w+_(?:slow|typ|fast)\.lib)", name)
        if match:
            read_from, file = match.groups()
            view = level if read_from == folder else read_from
            handed[name] = os.path.join(views, view, f"{view}.gds" if file == "final.gds" else file)
    for name, path in handed.items():
        if name not in inputs:
            raise ValueError(f"{report_path} lists no {name}")
        if checksum(path) != inputs[name]:
            raise ValueError(f"{path} is not the {name} that the sign-off run {report_path} judged")

    # Sources: every repository file of the run is committed, unchanged.
    sources = [name for name in inputs if not name.startswith("build/")]
    changed = git("status", "--porcelain", "--", *sources)
    if changed:
        raise ValueError(f"sources of the sign-off run differ from the commit: {changed.splitlines()[0]}")
    for name in sources:
        if checksum(os.path.join(ROOT, name)) != inputs[name]:
            raise ValueError(f"{name} differs from the file that the sign-off run {report_path} read")
    return report.get("verdict", "none"), len(sources)


def manifest(arguments):
    changed = git("status", "--porcelain", "--", *BUILD_SOURCES)
    if changed:
        raise ValueError(f"the build's sources are not committed: {changed.splitlines()[0]}")
    commit = git("log", "-1", "--format=%H", "--", *BUILD_SOURCES)
    head = git("rev-parse", "HEAD")
    rows = []
    notes = []
    for entry in arguments.level:
        level, paths = entry.split("=", 1)
        report_path, database_def, *folder = paths.split(":")
        verdict, sources = check_level(level, report_path, database_def, arguments.views,
                                       folder[0] if folder else level)
        notes.append(f"{level}: sign-off verdict {verdict}, its {sources} sources unchanged at {head[:12]}")

        folder = os.path.join(arguments.views, level)
        present = sorted(os.listdir(folder))
        missing = [name.format(level) for name in EXPECTED if name.format(level) not in present]
        if missing:
            raise ValueError(f"{folder} lacks {' '.join(missing)}")
        for name in present:
            for pattern, view in VIEWS:
                match = re.fullmatch(pattern, name)
                if match and match.group("level") == level:
                    break
            else:
                raise ValueError(f"{folder}/{name} is no hand-off view")
            corner = "-"
            if "corner" in match.groupdict():
                corner = CORNERS[match.group("corner")]
            elif view == "constraints":
                corner = "all"
            mode = match.groupdict().get("mode") or (TIMING_MODE[level] if view == "timing" else "-")
            rows.append((f"{level}/{name}", view, corner, mode, commit[:12], checksum(os.path.join(folder, name))))

    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    lines = [f"# views of the layouts built from {commit[:12]}, the last commit that changed the flow's sources"]
    lines += [f"# {note}" for note in notes]
    lines.append("  ".join(title.ljust(width) for title, width in
                           zip(("file", "view", "corner", "mode", "commit"), widths)) + "  sha256")
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[5])
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest {arguments.out}: {len(rows)} files from commit {commit[:12]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("config")
    files.add_argument("key")
    files.add_argument("--build")

    listing = commands.add_parser("manifest")
    listing.add_argument("--views", required=True)
    listing.add_argument("--out", required=True)
    listing.add_argument("--level", action="append", required=True,
                         help="LEVEL=REPORT:DEF[:FOLDER], the sign-off run, the DEF of the database and the build folder that the run read it from (default LEVEL)")

    arguments = parser.parse_args()
    try:
        if arguments.command == "files":
            path = configured_file(arguments.config, arguments.key, arguments.build)
            if not os.path.isfile(path):
                raise ValueError(f"no {path}, which {arguments.config} reads as {arguments.key}")
            print(path)
        else:
            manifest(arguments)
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError, json.JSONDecodeError) as error:
        print(f"FAIL {arguments.command}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
