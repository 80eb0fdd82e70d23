#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# SRAM clock advance at each corner (ns)
SRAM_ADVANCE = {"slow": 0.67, "fast": 0.30}

# Sample clock over all its registers, flat across the levels (ns)
INSERTION = 5.1
SKEW = 0.7

# Messages of a constraint that names no object
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] (?:port|pin|net|cell|instance|clock|lib cell) '([^']*)' not found")


# READERS

def read_counts(path):
    """Counts of the flow's check report, with the objects listed under each."""
    counts = {}
    objects = {}
    name = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("  ") and name:
            objects.setdefault(name, []).append(line.strip())
            continue
        parts = line.split(None, 1)
        if len(parts) == 2:
            name = parts[0]
            counts[name] = parts[1]
    return counts, objects


def read_pending(path):
    """Keys of the open items; an item without a key of its own is a bare word."""
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def router_violations(path):
    """Violations of the router's last report, by rule and layer."""
    found = {}
    text = Path(path).read_text()
    for rule, layer in re.findall(r"violation type: (.+?)\n.*?on Layer (\S+)", text, re.S):
        key = f"{rule.strip()}/{layer}"
        found[key] = found.get(key, 0) + 1
    return found


def unmatched_names(logs):
    names = set()
    for log in logs:
        for match in UNMATCHED.finditer(Path(log).read_text(errors="replace")):
            names.add(match.group(1))
    return sorted(names)


def read_sram_report(path):
    rows = []
    for line in Path(path).read_text().splitlines()[1:]:
        parts = line.split()
        if len(parts) == 6:
            rows.append((parts[0], parts[1], None if parts[5] == "-" else float(parts[5])))
    return rows


def read_clock_report(path):
    """Registers' earliest and latest arrival by clock and corner, and each
    block clock pin's arrival by clock and corner."""
    registers = {}
    blocks = {}
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if parts and parts[0] == "registers":
            registers[(parts[1], parts[2])] = (float(parts[3]), float(parts[4]))
        elif parts and parts[0] == "block":
            blocks.setdefault((parts[1], parts[2]), []).append((parts[3], float(parts[4])))
    return registers, blocks


def flat_spread(clock, corner, registers, blocks, block_registers):
    """Earliest and latest arrival over the level's registers and those of its
    blocks, each block's counted from its clock pin on by its own report."""
    low, high = registers[(clock, corner)]
    for pin, arrival in blocks.get((clock, corner), []):
        inner = [value for (_, inner_corner), value in block_registers.items() if inner_corner == corner]
        if not inner:
            raise ValueError(f"the block's clock report has no {corner} corner")
        low = min(low, arrival + inner[0][0])
        high = max(high, arrival + inner[0][1])
    return low, high


# CHECK

class Check:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = 0
        self.lines = []

    def covered(self, key):
        for pattern in self.pending:
            if fnmatch.fnmatchcase(key, pattern) or fnmatch.fnmatchcase(key, pattern + ":*"):
                return pattern
        return None

    def item(self, ok, key, text):
        """A result; a miss under an open item is shown as open and does not fail."""
        key = key.replace("NAME", self.level)
        if ok:
            self.lines.append(f"pass  {text}")
            return
        pattern = self.covered(key)
        if pattern:
            self.lines.append(f"open  {text} ({pattern} in the open items)")
            return
        self.lines.append(f"FAIL  {text} [{key}]")
        self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--report", required=True, type=Path, help="the flow's check report")
    parser.add_argument("--sram", type=Path, help="the SRAM clock report, from the clock tree on")
    parser.add_argument("--drc", type=Path, help="the router's violation report")
    parser.add_argument("--logs", nargs="*", default=[], type=Path, help="logs of the steps that read the constraints")
    parser.add_argument("--clock", type=Path, help="the clock arrival report, from the clock tree on")
    parser.add_argument("--clock-name", default="clk_sample", help="the sample clock's name at this level")
    parser.add_argument("--block-clock", type=Path, help="a hardened block's clock arrival report")
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    parser.add_argument("--variant", help="the flow variant whose stage is checked; its keys name it as "
                                          "sign-off names that variant's runs, LEVEL-VARIANT")
    arguments = parser.parse_args()

    name = f"{arguments.level}-{arguments.variant}" if arguments.variant else arguments.level
    check = Check(name, read_pending(arguments.pending))
    try:
        counts, objects = read_counts(arguments.report)
        stage = counts["stage"]
        check.lines.append(f"stage {stage}")

        def listed(name, key, text):
            count = int(counts[name])
            shown = objects.get(name, [])[:3]
            check.item(count == 0, key, f"{count} {text}" + (": " + ", ".join(shown) if shown else ""))

        # CONSTRAINTS
        listed("unconstrained_endpoints", "NAME:constrained:endpoints/flow", "unconstrained endpoints")
        if not arguments.logs:
            raise FileNotFoundError("no log of a step that read the constraints")
        names = unmatched_names(arguments.logs)
        check.item(not names, "NAME:sdc:read/flow",
                   f"{len(names)} constraint names that match nothing" + (": " + ", ".join(names[:3]) if names else ""))

        # MACROS AND SUPPLY
        listed("illegal_macros", "NAME:macros", f"illegal macros of {counts['macros']}")
        check.item(counts["placement_faults"] == "0", "NAME:placement", "legal placement")
        listed("unconnected_supply_pins", "NAME:grid", "unconnected supply pins")
        listed("supply_grid_faults", "NAME:grid", "supply nets with a fault")

        # ROUTING
        routed = counts["routed"] == "1"
        check.item(routed, "NAME:routing", f"detailed routing reached (latest stage {stage})")
        if routed:
            listed("unrouted_nets", "NAME:routing:opens", "unrouted nets")
            if arguments.drc is None:
                raise FileNotFoundError("a routed level needs the router's violation report")
            violations = router_violations(arguments.drc)
            total = sum(violations.values())
            check.item(total == 0, "NAME:routing:rules",
                       f"{total} router violations" + (": " + ", ".join(f"{key} {count}" for key, count in sorted(violations.items())[:4]) if total else ""))

        # TIMING
        setup = float(counts["setup_slack"])
        hold = float(counts["hold_slack"])
        check.item(setup >= 0, "NAME:slack:setup/func/slow", f"setup slack {setup:+.3f} ns")
        check.item(hold >= 0, "NAME:slack:hold/func/fast", f"hold slack {hold:+.3f} ns")

        # SRAM CLOCK ADVANCE
        if stage[0] >= "4":
            if arguments.sram is None:
                raise FileNotFoundError("a level with a clock tree needs the SRAM clock report")
            rows = read_sram_report(arguments.sram)
            if not rows:
                raise ValueError("the SRAM clock report lists no SRAM")
            for corner, least in SRAM_ADVANCE.items():
                found = [advance for _, row_corner, advance in rows if row_corner == corner]
                if not found:
                    raise ValueError(f"the SRAM clock report has no {corner} corner")
                worst = None if None in found else min(found)
                text = f"SRAM clock advance at {corner} " + ("unmeasured" if worst is None else f"{worst:.3f} ns") + f" (at least {least})"
                check.item(worst is not None and worst >= least, f"NAME.sram_clock_advance", text)

            # CLOCK INSERTION AND SKEW
            if arguments.clock is None:
                raise FileNotFoundError("a level with a clock tree needs the clock arrival report")
            registers, blocks = read_clock_report(arguments.clock)
            block_registers = {}
            if any(blocks.values()):
                if arguments.block_clock is None:
                    raise FileNotFoundError("a level with blocks needs the blocks' clock arrival report")
                block_registers = read_clock_report(arguments.block_clock)[0]
            for corner in SRAM_ADVANCE:
                low, high = flat_spread(arguments.clock_name, corner, registers, blocks, block_registers)
                check.item(high <= INSERTION, "NAME.clock_tree",
                           f"{arguments.clock_name} insertion at {corner} {high:.3f} ns (at most {INSERTION})")
                check.item(high - low <= SKEW, "NAME.clock_tree",
                           f"{arguments.clock_name} skew at {corner} {high - low:.3f} ns (at most {SKEW})")
    except (OSError, KeyError, ValueError, IndexError) as error:
        check.lines.append(f"FAIL  check could not run: {type(error).__name__}: {error}")
        check.failures += 1

    for line in check.lines:
        print(line)
    total = sum(1 for line in check.lines if line.split()[0] in ("pass", "open", "FAIL"))
    if check.failures:
        print(f"FLOW FAIL: {check.failures} of {total} checks")
        return 1
    print(f"FLOW PASS: {total} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
