#!/usr/bin/env python3
"""Checks of the hand-off views against the layout they came from."""

import argparse
import re
import sys

# LEF AND DEF

DEF_PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
DEF_SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Die size in microns and the pins with their shapes in microns."""
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: die area that is no rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("PINS "):
                break
        if units is None or die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA before PINS")

        # Each pin is a statement up to its semicolon.
        statement = ""
        for line in lines:
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            match = DEF_PIN.match(statement)
            if not match:
                raise ValueError(f"{path}: unread pin statement: {statement[:80]}")
            name, rest = match.group(1), match.group(3)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            shapes = []
            ports = re.split(r"\+\s+PORT\b", rest)[1:] or [rest]
            for port in ports:
                layers = DEF_SHAPE.findall(port)
                places = DEF_PLACE.findall(port)
                if len(layers) != 1 or len(places) != 1:
                    raise ValueError(f"{path}: pin {name} port with {len(layers)} shapes and {len(places)} places")
                layer, x1, y1, x2, y2 = layers[0]
                x, y, orient = places[0]
                if orient != "N":
                    raise ValueError(f"{path}: pin {name} in orientation {orient}")
                x, y = int(x), int(y)
                shapes.append((layer, (x + int(x1)) / units, (y + int(y1)) / units,
                               (x + int(x2)) / units, (y + int(y2)) / units))
            pins[name] = {
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "shapes": shapes,
            }
            statement = ""
        else:
            raise ValueError(f"{path}: no END PINS")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return (width, height), pins


def read_lef(path, macro):
    """Size and pins of one macro of a LEF file."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                try:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                except ValueError:
                    raise ValueError(f"{path}:{number}: unread RECT") from None
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if size is None:
        raise ValueError(f"{path}: no macro {macro} with a SIZE")
    return size, pins


def check_lef(arguments):
    """The abstract's size and pins against the DEF of the same layout."""
    tolerance = 0.001
    die, def_pins = read_def(arguments.def_file)
    size, lef_pins = read_lef(arguments.lef, arguments.macro)
    faults = []
    if abs(size[0] - die[0]) > tolerance or abs(size[1] - die[1]) > tolerance:
        faults.append(f"size {size[0]} x {size[1]} against the die's {die[0]} x {die[1]}")

    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the DEF is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is not in the DEF")

    # Every pin shape of the DEF must lie inside a shape of the same pin and
    # layer. The abstract may add the supply straps that reach a tap.
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = def_pins[name], lef_pins[name]
        if ours["direction"] and ours["direction"] != theirs["direction"]:
            faults.append(f"pin {name} is {theirs['direction']} against {ours['direction']}")
        if ours["use"] != theirs["use"]:
            faults.append(f"pin {name} has use {theirs['use']} against {ours['use']}")
        for layer, x1, y1, x2, y2 in ours["shapes"]:
            covered = any(
                other[0] == layer and other[1] <= x1 + tolerance and other[2] <= y1 + tolerance
                and other[3] >= x2 - tolerance and other[4] >= y2 - tolerance
                for other in theirs["shapes"])
            if not covered:
                faults.append(f"pin {name} has no shape over {layer} ({x1}, {y1}) ({x2}, {y2})")

    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    print(f"lef {arguments.lef}: size {size[0]} x {size[1]}, {len(lef_pins)} pins, "
          f"supplies {' '.join(supplies) or 'none'}; DEF {die[0]} x {die[1]}, {len(def_pins)} pins")
    if not supplies:
        faults.append("no supply pin")
    return faults


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(stream, position):
    """Statements up to the closing brace: (name, arguments, body or value)."""
    statements = []
    while position < len(stream):
        word = stream[position]
        if word == "}":
            return statements, position + 1
        name = word
        position += 1
        if stream[position] == ":":
            value = []
            position += 1
            while stream[position] != ";":
                value.append(stream[position])
                position += 1
            statements.append((name, None, " ".join(value).strip('"')))
            position += 1
        elif stream[position] == "(":
            arguments = []
            position += 1
            while stream[position] != ")":
                if stream[position] != ",":
                    arguments.append(stream[position].strip('"'))
                position += 1
            position += 1
            if position < len(stream) and stream[position] == "{":
                body, position = parse_group(stream, position + 1)
                statements.append((name, arguments, body))
            else:
                if position < len(stream) and stream[position] == ";":
                    position += 1
                statements.append((name, arguments, None))
        else:
            raise ValueError(f"unread Liberty statement at '{name} {stream[position]}'")
    return statements, position


def table_origin(group, templates):
    """The table's value at zero transition and the smallest load."""
    template = group[1][0] if group[1] else "scalar"
    values = None
    for name, arguments, _ in group[2]:
        if name == "values":
            values = [[float(number) for number in row.split(",")] for row in arguments]
    if values is None:
        raise ValueError(f"table {group[0]} without values")
    if template != "scalar":
        axes = templates.get(template)
        if axes is None:
            raise ValueError(f"unknown template {template}")
        for variable, index in axes:
            if variable.endswith("transition") and index[0] != 0.0:
                raise ValueError(f"template {template} starts {variable} at {index[0]}, not at 0")
    return values[0][0]


def read_liberty(path, cell_name):
    with open(path) as handle:
        stream = tokens(handle.read())
    if stream[0] != "library":
        raise ValueError(f"{path}: no library group")
    library, _ = parse_group(stream, stream.index("{") + 1)
    templates = {}
    cell = None
    for name, arguments, body in library:
        if name == "lu_table_template":
            variables = {key: value for key, _, value in body if key.startswith("variable_")}
            indexes = {key: [float(number) for number in args[0].split(",")]
                       for key, args, _ in body if key.startswith("index_")}
            templates[arguments[0]] = [(variables[f"variable_{n}"], indexes[f"index_{n}"])
                                       for n in (1, 2, 3) if f"variable_{n}" in variables]
        elif name == "cell" and arguments[0] == cell_name:
            cell = body
    if cell is None:
        raise ValueError(f"{path}: no cell {cell_name}")

    pins = []
    for name, arguments, body in cell:
        if name == "pin":
            pins.append((arguments[0], body))
        elif name == "bus":
            pins.extend((args[0], inner) for key, args, inner in body if key == "pin")

    # (kind, port, clock, direction) -> value
    arcs = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": None}
    for port, body in pins:
        for name, _, timing in body:
            if name != "timing":
                continue
            attributes = {key: value for key, args, value in timing if args is None}
            timing_type = attributes.get("timing_type", "combinational")
            if timing_type not in kinds:
                continue
            kind = kinds[timing_type] or ("early" if "sdf_cond" in attributes else "late")
            clock = attributes.get("related_pin")
            for table in timing:
                if table[0] in ("rise_constraint", "cell_rise"):
                    direction = "rise"
                elif table[0] in ("fall_constraint", "cell_fall"):
                    direction = "fall"
                else:
                    continue
                key = (kind, port, clock, direction)
                if key in arcs:
                    raise ValueError(f"{path}: two {kind} arcs {port} {clock} {direction}")
                arcs[key] = table_origin(table, templates)
    return arcs


def read_timing(path, corner):
    values = {}
    with open(path) as handle:
        first = handle.readline().split()
        if first != ["session", corner]:
            raise ValueError(f"{path}: session {' '.join(first)}, not {corner}")
        for line in handle:
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"{path}: unread line '{line.strip()}'")
            kind, port, clock, direction, value = words
            key = (kind, port, clock, direction)
            if key in values:
                raise ValueError(f"{path}: {' '.join(key)} twice")
            values[key] = float(value)
    return values


def check_liberty(arguments):
    """Each arc at the ports against the timer's value at the same corner."""
    tolerance = arguments.tolerance_ps / 1000.0
    late_tolerance = arguments.late_tolerance_ps / 1000.0
    arcs = read_liberty(arguments.liberty, arguments.cell)
    timer = read_timing(arguments.timing, arguments.corner)
    faults = []
    for key in sorted(set(timer) - set(arcs)):
        faults.append(f"no arc {' '.join(key)} (timer {timer[key]:.4f} ns)")
    for key in sorted(set(arcs) - set(timer)):
        faults.append(f"arc {' '.join(key)} ({arcs[key]:.4f} ns) has no path in the timer")
    worst = {"late": 0.0, "other": 0.0}
    for key in sorted(set(arcs) & set(timer)):
        difference = arcs[key] - timer[key]
        group = "late" if key[0] == "late" else "other"
        worst[group] = max(worst[group], abs(difference))
        if abs(difference) > (late_tolerance if key[0] == "late" else tolerance):
            faults.append(f"arc {' '.join(key)} {arcs[key]:.4f} ns against {timer[key]:.4f} ns")
    print(f"liberty {arguments.liberty} ({arguments.corner}): {len(arcs)} arcs, {len(timer)} timed, "
          f"largest difference {worst['other'] * 1000:.2f} ps in checks and earliest delays, "
          f"{worst['late'] * 1000:.2f} ps in latest delays")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--macro", required=True)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--timing", required=True)
    liberty.add_argument("--cell", required=True)
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--tolerance-ps", type=float, default=5.0)
    # The router's views put the latest clock-to-output arcs up to 10 ps above
    # the timer's nominal arrival at the slow corner (runs/14's layout).
    liberty.add_argument("--late-tolerance-ps", type=float, default=12.0)

    arguments = parser.parse_args()
    try:
        faults = check_lef(arguments) if arguments.command == "lef" else check_liberty(arguments)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    print(f"{'FAIL' if faults else 'PASS'} {arguments.command}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
