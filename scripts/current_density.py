#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys
import time
from pathlib import Path

BIN = 20.0        # um, side of the search grid
TOLERANCE = 1e-4  # um, the current tables give four decimals

# The IR solver puts its nodes on cut centers, pins and shape crossings, and
# then moves every node to a kept node of the same shape up to half its node
# pitch away in x and in y. The pitch is the smaller of 10 um and ten routing
# pitches of the layer.
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10

# An unmatched segment on these layers, or in the region, fails the check.
STRICT_LAYERS = {"TopMetal1", "TopVia2", "TopMetal2"}

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0)}

SKIPPED_BLOCKS = {"VIARULE", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY",
                  "BEGINEXT", "NOISETABLE", "CORRECTIONTABLE", "IRDROP", "MAXVIASTACK"}


class InputError(Exception):
    pass


def transform(orientation, x, y):
    a, b, c, d = ORIENTATIONS[orientation]
    return a * x + b * y, c * x + d * y


def transform_rect(orientation, rect, shift_x, shift_y):
    x0, y0 = transform(orientation, rect[0], rect[1])
    x1, y1 = transform(orientation, rect[2], rect[3])
    return min(x0, x1) + shift_x, min(y0, y1) + shift_y, max(x0, x1) + shift_x, max(y0, y1) + shift_y


# LEF
def read_lef(path, lef):
    """Layers, limits, vias and the supply pins of macros, added to lef."""
    block = name = pin = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if block is None:
            if key in ("LAYER", "VIA", "MACRO"):
                block, name = key, words[1]
                if key == "VIA":
                    lef["vias"][name] = [None, 0, {}, []]
                if key == "MACRO":
                    lef["macros"][name] = [0.0, 0.0, {}]
                    origin = (0.0, 0.0)
            elif key in SKIPPED_BLOCKS and "END" not in words and words[-1] != ";":
                block, name = "SKIP", words[1] if len(words) > 1 else key
            continue
        if words[:2] == ["END", name]:
            block = pin = None
            continue

        if block == "LAYER":
            if key == "TYPE":
                lef["layers"].append((name, words[1]))
            elif key == "DCCURRENTDENSITY":
                if words[1:2] != ["AVERAGE"] or not re.fullmatch(r"[0-9.]+", words[2]):
                    raise InputError(f"{path}:{number}: only a plain DCCURRENTDENSITY AVERAGE value is read")
                lef["limits"][name] = float(words[2])
            elif key == "PITCH" or key == "WIDTH" and len(words) == 3:
                lef[key.lower() + "s"][name] = float(words[1])
        elif block == "VIA":
            if key == "LAYER":
                via_layer = words[1]
            elif key == "RECT":
                values = [float(word) for word in words[1:] if word != ";"][-4:]
                via = lef["vias"][name]
                if dict(lef["layers"]).get(via_layer) == "CUT":
                    via[0] = via_layer
                    via[1] += 1
                    via[3].append(((values[0] + values[2]) / 2, (values[1] + values[3]) / 2))
                else:
                    via[2].setdefault(via_layer, []).append(tuple(values))
        elif block == "MACRO":
            macro = lef["macros"][name]
            if key == "SIZE":
                macro[0], macro[1] = float(words[1]), float(words[3])
            elif key == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin, supply, port_layer = words[1], False, None
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and key == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif pin and supply and key == "LAYER":
                port_layer = words[1]
            elif pin and supply and key == "RECT" and port_layer:
                x0, y0, x1, y1 = [float(word) for word in words[1:] if word != ";"][-4:]
                rect = (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                macro[2].setdefault(pin, []).append((port_layer, rect))
    return lef


# DEF
def def_statements(path, section):
    """Yield the line numbers and the tokens of each statement in one DEF section."""
    inside = False
    lines, tokens = [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[:2] == ["END", section]:
                return
            for word in words:
                if word == ";":
                    if tokens:
                        yield lines, tokens
                    lines, tokens = [], []
                else:
                    lines.append(number)
                    tokens.append(word)
    raise InputError(f"{path}: no complete {section} section")


def def_units(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
    raise InputError(f"{path}: no UNITS DISTANCE MICRONS")


def read_def_vias(path, units, lef):
    """Cut layer, cut count, metal rectangles and cut centers (um, about the origin) of every via."""
    kinds = dict(lef["layers"])
    vias = {name: tuple(via) for name, via in lef["vias"].items()}
    for lines, tokens in def_statements(path, "VIAS"):
        number = lines[0]
        if tokens[0] != "-":
            raise InputError(f"{path}:{number}: unread via statement {' '.join(tokens[:4])}")
        name = tokens[1]
        fields = {}
        rects = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise InputError(f"{path}:{number}: unread via field {tokens[index]} in {name}")
            key = tokens[index + 1]
            if key == "RECT":
                if tokens[index + 3] != "(":
                    raise InputError(f"{path}:{number}: unread RECT in via {name}")
                values = tokens[index + 4:index + 6] + tokens[index + 8:index + 10]
                rects.append((tokens[index + 2], tuple(int(value) / units for value in values)))
                index += 11
                continue
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            fields[key] = [int(value) if re.fullmatch(r"-?\d+", value) else value for value in tokens[index + 2:end]]
            index = end
        unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
        if unknown:
            raise InputError(f"{path}:{number}: via {name} has fields that are not read: {sorted(unknown)}")

        # generated via: a cut array centered on the origin
        if fields:
            bottom, cut, top = fields["LAYERS"]
            cut_x, cut_y = (value / units for value in fields["CUTSIZE"])
            space_x, space_y = (value / units for value in fields["CUTSPACING"])
            enclosure = [value / units for value in fields["ENCLOSURE"]]
            rows, columns = fields.get("ROWCOL", [1, 1])
            origin_x, origin_y = (value / units for value in fields.get("ORIGIN", [0, 0]))
            offset = [value / units for value in fields.get("OFFSET", [0, 0, 0, 0])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            metals = {}
            for layer, (enclose_x, enclose_y, offset_x, offset_y) in (
                    (bottom, enclosure[:2] + offset[:2]), (top, enclosure[2:] + offset[2:])):
                center_x, center_y = origin_x + offset_x, origin_y + offset_y
                metals[layer] = [(center_x - half_x - enclose_x, center_y - half_y - enclose_y,
                                  center_x + half_x + enclose_x, center_y + half_y + enclose_y)]
            centers = [(origin_x - half_x + cut_x / 2 + column * (cut_x + space_x),
                        origin_y - half_y + cut_y / 2 + row * (cut_y + space_y))
                       for row in range(rows) for column in range(columns)]
            vias[name] = (cut, rows * columns, metals, centers)
            continue

        # fixed via: a list of rectangles
        cuts = {layer for layer, _ in rects if kinds.get(layer) == "CUT"}
        if len(cuts) != 1 or any(layer not in kinds for layer, _ in rects):
            raise InputError(f"{path}:{number}: via {name} needs exactly one cut layer of the technology")
        metals = {}
        centers = []
        for layer, rect in rects:
            if kinds[layer] == "CUT":
                centers.append(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
            else:
                metals.setdefault(layer, []).append(rect)
        vias[name] = (cuts.pop(), len(centers), metals, centers)
    return vias


def read_special_nets(path, units, vias):
    """Wire rectangles, placed vias and pin connections (um) of each supply net."""
    nets = {}
    for lines, tokens in def_statements(path, "SPECIALNETS"):
        if tokens[0] != "-":
            raise InputError(f"{path}:{lines[0]}: unread statement {' '.join(tokens[:4])}")
        net = nets.setdefault(tokens[1], {"wires": [], "vias": [], "pins": set(), "supply": False})
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            net["pins"].add((tokens[index + 1], tokens[index + 2]))
            index = tokens.index(")", index) + 1
        wiring = False
        while index < len(tokens):
            token, key = tokens[index], tokens[index + 1] if index + 1 < len(tokens) else None
            if token == "+" and key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if key == "SHIELD" else 2
                wiring = True
            elif token == "NEW" and wiring:
                index += 1
            elif token == "+" and key == "RECT":
                values = tokens[index + 4:index + 6] + tokens[index + 8:index + 10]
                x0, y0, x1, y1 = (int(value) / units for value in values)
                net["wires"].append((tokens[index + 2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 11
                continue
            elif token == "+" and key in ("POLYGON", "VIA"):
                raise InputError(f"{path}:{lines[index]}: {key} wiring of {tokens[1]} is not read")
            elif token == "+":
                wiring = False
                net["supply"] |= key == "USE" and tokens[index + 2] in ("POWER", "GROUND")
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
                continue
            else:
                raise InputError(f"{path}:{lines[index]}: unread token {token} in {tokens[1]}")
            if index >= len(tokens) or tokens[index] == "+":
                continue

            # one path: layer, width and options, then points and vias
            layer, width = tokens[index], int(tokens[index + 1]) / units
            index += 2
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
                index += 3
            if tokens[index] == "+" and tokens[index + 1] == "STYLE":
                raise InputError(f"{path}:{lines[index]}: STYLE wiring of {tokens[1]} is not read")
            x = y = previous = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                if tokens[index] == "(":
                    x = x if tokens[index + 1] == "*" else int(tokens[index + 1])
                    y = y if tokens[index + 2] == "*" else int(tokens[index + 2])
                    index = tokens.index(")", index) + 1
                    # special wires end flush with their points
                    if previous:
                        if previous[0] != x and previous[1] != y:
                            raise InputError(f"{path}:{lines[index - 1]}: a diagonal wire of {tokens[1]} is not read")
                        half = width / 2
                        x0, x1 = sorted((previous[0] / units, x / units))
                        y0, y1 = sorted((previous[1] / units, y / units))
                        if y0 == y1:
                            net["wires"].append((layer, x0, y0 - half, x1, y1 + half))
                        else:
                            net["wires"].append((layer, x0 - half, y0, x1 + half, y1))
                    previous = (x, y)
                    continue
                name = tokens[index]
                if name not in vias:
                    raise InputError(f"{path}:{lines[index]}: unknown via {name}")
                index += 1
                orientation = "N"
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                count_x = count_y = 1
                step_x = step_y = 0
                if index < len(tokens) and tokens[index] == "DO":
                    count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    index += 7
                cut, count, metals, centers = vias[name]
                for column in range(count_x):
                    for row in range(count_y):
                        via_x, via_y = (x + column * step_x) / units, (y + row * step_y) / units
                        placed = {layer: [transform_rect(orientation, rect, via_x, via_y) for rect in rects]
                                  for layer, rects in metals.items()}
                        cut_centers = [tuple(value + shift for value, shift in zip(transform(orientation, *center),
                                                                                     (via_x, via_y)))
                                       for center in centers]
                        net["vias"].append((name, cut, count, placed, (via_x, via_y), cut_centers))
    return nets


def read_macro_pins(path, units, macros, nets):
    """Supply pin rectangles (um) of placed macros, by net."""
    pins = collections.defaultdict(list)
    for _, tokens in def_statements(path, "COMPONENTS"):
        if tokens[0] != "-" or tokens[2] not in macros:
            continue
        instance, master = tokens[1], tokens[2]
        status = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")]
        if not status:
            continue
        index = status[0] + 1
        x, y, orientation = int(tokens[index + 1]) / units, int(tokens[index + 2]) / units, tokens[index + 4]
        width, height, macro_pins = macros[master]
        outline = transform_rect(orientation, (0, 0, width, height), 0, 0)
        for pin, shapes in macro_pins.items():
            for net, connections in nets.items():
                if (instance, pin) in connections["pins"] or ("*", pin) in connections["pins"]:
                    for layer, rect in shapes:
                        pins[net].append((layer,) + transform_rect(orientation, rect, x - outline[0], y - outline[1]))
    return pins


# SEGMENTS
def read_segments(path):
    if not Path(path).is_file():
        raise InputError(f"no current table {path}")
    segments = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or not header[0].startswith("Node0 Layer") or not header[6].startswith("Current"):
            raise InputError(f"{path}: not a table of segment currents (header {header})")
        for number, row in enumerate(reader, 2):
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 abs(float(row[6]))))
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: unread line {','.join(row)}") from None
    if not segments:
        raise InputError(f"{path} holds no segment")
    return segments


def grid_index(items, box):
    grid = collections.defaultdict(list)
    for item in items:
        x0, y0, x1, y1 = box(item)
        for column in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for row in range(int(y0 // BIN), int(y1 // BIN) + 1):
                grid[column, row].append(item)
    return grid


def near(grid, x, y, reach):
    for column in range(int((x - reach) // BIN), int((x + reach) // BIN) + 1):
        for row in range(int((y - reach) // BIN), int((y + reach) // BIN) + 1):
            yield from grid.get((column, row), ())


def inside(rect, x, y):
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def wire_widths(segments, rects):
    """Width of each wire segment, or None where no single shape holds both ends.

    Each shape that holds both ends lies wholly in the conductor, so the
    conductor is at least as wide as the narrower side of the widest such
    shape, whichever way the current runs."""
    grid = grid_index(rects, lambda rect: rect)
    widths = []
    for _, x0, y0, _, x1, y1, _ in segments:
        sides = [min(rect[2] - rect[0], rect[3] - rect[1])
                 for rect in grid.get((int((x0 + x1) / 2 // BIN), int((y0 + y1) / 2 // BIN)), ())
                 if inside(rect, x0, y0) and inside(rect, x1, y1)]
        widths.append(max(sides) if sides else None)
    return widths


def via_cuts(segments, vias, lower_reach, upper_reach):
    """Cuts that each via segment stands for, and the cuts in its reach.

    The solver keeps a via smaller than its node pitch whole, with both nodes
    on the via's center. A larger via gets one connection per cut, and where
    nodes are moved together their connections merge and add their cuts. So
    each cut is given to the segment whose two nodes lie nearest to it, within
    reach of both, and a segment stands for the cuts given to it, or for one
    cut where it got none."""
    points = []
    for _, count, whole, center, centers in vias:
        points.extend([center + (count,)] if whole else [cut + (1,) for cut in centers])
    grid = grid_index(points, lambda point: point[:2] + point[:2])
    given = [0] * len(segments)
    in_reach = [0] * len(segments)
    owner = {}
    for index, (lower_x, lower_y, upper_x, upper_y) in enumerate(segments):
        for point in near(grid, lower_x, lower_y, lower_reach):
            if (abs(point[0] - lower_x) <= lower_reach and abs(point[1] - lower_y) <= lower_reach
                    and abs(point[0] - upper_x) <= upper_reach and abs(point[1] - upper_y) <= upper_reach):
                in_reach[index] += point[2]
                distance = (math.hypot(point[0] - lower_x, point[1] - lower_y)
                            + math.hypot(point[0] - upper_x, point[1] - upper_y))
                key = id(point)
                if key not in owner or distance < owner[key][0]:
                    owner[key] = (distance, index, point[2])
    for _, index, count in owner.values():
        given[index] += count
    return [(max(1, count), reach) if reach else (None, 0) for count, reach in zip(given, in_reach)]


# CHECK
def check(nets, segments_by_net, lef, region):
    """One row per net and layer with the segment counts, the worst segment and the worst in the region."""
    names = [name for name, kind in lef["layers"] if kind in ("ROUTING", "CUT")]
    kinds = dict(lef["layers"])
    node_pitch = {name: min(NODE_PITCH_UM, NODE_PITCH_TRACKS * lef["pitchs"][name])
                  for name in names if kinds[name] == "ROUTING" and name in lef["pitchs"]}
    results = []
    for net, segments in segments_by_net.items():
        if net not in nets:
            raise InputError(f"{net} is no supply net of the layout")

        # shapes and vias of the net by layer
        shapes = collections.defaultdict(list)
        vias = collections.defaultdict(list)
        for layer, *rect in nets[net]["wires"] + nets[net]["macro_pins"]:
            shapes[layer].append(tuple(rect))
        for name, cut, count, metals, center, centers in nets[net]["vias"]:
            outline = [rect for rects in metals.values() for rect in rects]
            size = max(max(rect[2] for rect in outline) - min(rect[0] for rect in outline),
                       max(rect[3] for rect in outline) - min(rect[1] for rect in outline))
            whole = size < min(node_pitch[layer] for layer in metals)
            vias[cut].append((name, count, whole, center, centers))
            for layer, rects in metals.items():
                shapes[layer].extend(rects)

        # segments by layer, a via under its cut layer with the lower node first
        groups = collections.defaultdict(list)
        for segment in segments:
            first, second = segment[0], segment[3]
            if first not in names or second not in names:
                raise InputError(f"{net}: unknown layer in segment {segment}")
            if first == second:
                groups[first].append(segment)
                continue
            low, high = sorted((names.index(first), names.index(second)))
            if high - low != 2 or kinds[names[low + 1]] != "CUT":
                raise InputError(f"{net}: a via segment {segment} skips a layer")
            if names.index(first) > names.index(second):
                segment = segment[3:6] + segment[0:3] + segment[6:]
            groups[names[low + 1]].append(segment)

        for layer in sorted(groups, key=names.index):
            group = groups[layer]
            if layer not in lef["limits"]:
                raise InputError(f"{layer} has no current density limit in the technology LEF")
            limit = lef["limits"][layer]
            if kinds[layer] == "CUT":
                lower, upper = names[names.index(layer) - 1], names[names.index(layer) + 1]
                cuts = via_cuts([segment[1:3] + segment[4:6] for segment in group], vias[layer],
                                node_pitch[lower] / 2 + TOLERANCE, node_pitch[upper] / 2 + TOLERANCE)
                sizes = [least for least, _ in cuts]
                reach = [in_reach for _, in_reach in cuts]
                fallback, unit = 1, "cuts"
            else:
                sizes = wire_widths(group, shapes[layer])
                reach = sizes
                fallback, unit = lef["widths"].get(layer), "um"
            row = {"net": net, "layer": layer, "limit": limit, "unit": unit, "segments": len(group),
                   "matched": 0, "fallback": 0, "unmatched": 0, "over": 0, "worst": None, "region": None}
            for segment, size, most in zip(group, sizes, reach):
                in_region = region and any(region[0] <= x <= region[2] and region[1] <= y <= region[3]
                                           for x, y in (segment[1:3], segment[4:6]))
                if size is not None:
                    row["matched"] += 1
                elif layer in STRICT_LAYERS or in_region or fallback is None:
                    row["unmatched"] += 1
                    continue
                else:
                    row["fallback"] += 1
                    size, most = fallback, None
                density = segment[6] * 1e3 / size
                row["over"] += density > limit
                entry = (density, segment, size, most)
                if row["worst"] is None or density > row["worst"][0]:
                    row["worst"] = entry
                if in_region and (row["region"] is None or density > row["region"][0]):
                    row["region"] = entry
            results.append(row)
    return results


def place(entry, unit):
    density, segment, size, most = entry
    if most is None:
        size = f"{size:g} {unit} by the rule"
    elif unit == "um":
        size = f"{size:g} um"
    else:
        size = f"{size} cuts given, {most} in reach"
    return (f"{density:.3f}", f"({segment[1]:.2f}, {segment[2]:.2f})", f"({segment[4]:.2f}, {segment[5]:.2f})", size)


def report(results, region, sources, seconds):
    lines = ["Current density of the supply nets", ""]
    lines += [f"{name}: {path}" for name, path in sources]
    lines += ["", "Densities are mA per um of width, or mA per cut, against the DCCURRENTDENSITY AVERAGE of the",
              "technology LEF. A wire segment takes the narrower side of the widest supply shape that holds",
              "both ends, a via segment the cuts nearest to its two nodes. Unmatched segments below TopMetal1",
              "and outside the region are judged at the minimum width of their layer, or at one cut.", ""]
    header = ("net", "layer", "segments", "matched", "min rule", "unmatched", "over", "limit", "worst",
              "node 0", "node 1", "size")
    table = [header]
    for row in results:
        worst = place(row["worst"], row["unit"]) if row["worst"] else ("-",) * 4
        table.append((row["net"], row["layer"], str(row["segments"]), str(row["matched"]), str(row["fallback"]),
                      str(row["unmatched"]), str(row["over"]), f"{row['limit']:g}") + worst)
    if region:
        table += [("",) * len(header), ("region",) + tuple(f"{value:g}" for value in region) + ("",) * 7]
        for row in results:
            if row["region"]:
                table.append((row["net"], row["layer"]) + ("",) * 5 + (f"{row['limit']:g}",) +
                             place(row["region"], row["unit"]))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table]

    over = sum(row["over"] for row in results)
    unmatched = sum(row["unmatched"] for row in results)
    verdict = "ERROR" if unmatched else "FAIL" if over else "PASS"
    lines += ["", f"{over} segments over their limit, {unmatched} unmatched segments that no rule covers",
              f"CURRENT DENSITY {verdict} ({seconds:.0f} s)"]
    return "\n".join(lines) + "\n", 2 if unmatched else 1 if over else 0


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply wires and vias against the LEF limits.")
    inputs = parser.add_mutually_exclusive_group(required=True)
    inputs.add_argument("--run", help="sign-off run folder, whose ir/NET.current.csv are read for every supply net")
    inputs.add_argument("--currents", nargs="+", metavar="NET=CSV", help="current tables by net")
    parser.add_argument("--def", dest="layout", required=True, help="the layout DEF that the run read")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of macros whose supply pins carry current")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--report", help="text report to write")
    args = parser.parse_args()
    start = time.time()

    try:
        for path in [args.layout, args.tech_lef] + args.lef:
            if not Path(path).is_file():
                raise InputError(f"no file {path}")
        lef = {"layers": [], "limits": {}, "widths": {}, "pitchs": {}, "vias": {}, "macros": {}}
        read_lef(args.tech_lef, lef)
        for path in args.lef:
            read_lef(path, lef)
        units = def_units(args.layout)
        nets = read_special_nets(args.layout, units, read_def_vias(args.layout, units, lef))
        macro_pins = read_macro_pins(args.layout, units, lef["macros"], nets)
        for net in nets:
            nets[net]["macro_pins"] = macro_pins.get(net, [])
        if args.run:
            tables = [(net, Path(args.run) / "ir" / f"{net}.current.csv") for net in nets if nets[net]["supply"]]
        else:
            tables = [tuple(pair.split("=", 1)) for pair in args.currents]
        if not tables:
            raise InputError(f"{args.layout} has no supply net")
        sources = [("layout", args.layout), ("technology", args.tech_lef)] + \
                  [(f"{net} currents", path) for net, path in tables]
        results = check(nets, {net: read_segments(path) for net, path in tables}, lef, args.region)
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"current density: {error}", file=sys.stderr)
        print("CURRENT DENSITY ERROR", file=sys.stderr)
        return 2

    text, status = report(results, args.region, sources, time.time() - start)
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
