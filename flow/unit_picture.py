import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# UNITS BY INSTANCE NAME
# Each level's units in drawing order, with their colour and the name
# prefixes of their own cells.
UNITS = {
    "rdc_pair": [
        ("front end", 0x3b7dd8, [r"g_track\[\d\]\.u_track\.u_frontend"]),
        ("detector", 0xd8453b, [r"g_track\[\d\]\.u_track\.u_detector"]),
        ("settings", 0x3bb273, [r"g_track\[\d\]\.u_track\.u_settings"]),
        ("SRAM wrappers and BIST", 0xe0a526, [r"g_track\[\d\]\.u_track\.u_(coef|pred)_sram"]),
        ("ports and register access", 0x8e5bc8, [r"(mem|cfg|sts|bist)_"]),
    ],
    "annecy_rdc": [
        ("deskew buffers", 0xe0a526, [r"u_stream[._]g_track"]),
        ("stream and sync marks", 0x3b7dd8, [r"u_stream"]),
        ("register file", 0x3bb273, [r"u_regfile"]),
        ("configuration crossing", 0x8e5bc8, [r"u_cfg_cdc"]),
        ("memory bridge", 0xd8453b, [r"u_mem_bridge"]),
        ("BIST control", 0x2bb3b8, [r"u_bist_ctrl"]),
        ("clock root buffers", 0x6b4a2b, [r"u_clock_root_"]),
    ],
}
CLOCK_TREE = ("clock tree", 0x9a9a9a)
CLOCK_ROOT = ("clock root", 0x101010)  # ringed as well
OTHER = ("not attributed", 0xd0d0d0)
MACRO_FILL = 0xb4bcc6

SKIPPED = re.compile(r"^(FILLER|TAP|PHY|ANTENNA|decap|fill)", re.IGNORECASE)
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|cts)")
LOOSE_NET_PINS = 40


def plain(name):
    return name.replace("\\", "")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": []}
    section = None
    entry = ""
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS":
                entry += line
                if ";" in line:
                    match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                      entry, re.S)
                    if match:
                        name, macro, x, y, orient = match.groups()
                        design["components"][name] = (macro, int(x), int(y), orient)
                    entry = ""
            elif section == "PINS":
                entry += line
                if ";" in line:
                    match = re.search(r"-\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
                    if match:
                        design["pins"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
                    entry = ""
            elif section == "NETS":
                if words[0] == "-":
                    net = [words[1], []]
                    design["nets"].append(net)
                if net is not None and not line.lstrip().startswith(("+", "NEW")):
                    net[1] += re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line)
                if line.lstrip().startswith("+") or ";" in line:
                    net = None
    return design


def classify(name, units):
    name = plain(name)
    if CLOCK_BUFFER.match(name):
        return CLOCK_TREE[0]
    if name.startswith("u_clock_root."):
        return CLOCK_ROOT[0]
    for unit, _, prefixes in units:
        if any(re.match(prefix, name) for prefix in prefixes):
            return unit
    return None


def attribute(design, units, sizes):
    """Unit of every logic cell: its own name where that tells, else the
    unit that most of its nets' named cells and names belong to."""
    labels = {}
    for name, (macro, *_rest) in design["components"].items():
        if SKIPPED.match(plain(name)) or not macro.startswith("sg13g2_"):
            continue
        labels[name] = classify(name, units)
    logic = list(labels)

    # Nets of many pins (clocks, resets, scan enable) would vote everywhere.
    nets = [(net, [cell for cell in cells if cell in labels]) for net, cells in design["nets"]]
    nets = [(net, cells) for net, cells in nets if 1 < len(cells) <= LOOSE_NET_PINS]
    cell_nets = defaultdict(list)
    for index, (_, cells) in enumerate(nets):
        for cell in cells:
            cell_nets[cell].append(index)
    net_units = [classify(net, units) for net, _ in nets]
    unvoted = (None, CLOCK_TREE[0], CLOCK_ROOT[0])

    for _ in range(4):
        changed = 0
        for cell in logic:
            if labels[cell] is not None:
                continue
            votes = Counter()
            for index in cell_nets[cell]:
                if net_units[index] not in unvoted:
                    votes[net_units[index]] += 2
                for other in nets[index][1]:
                    if other != cell and labels[other] not in unvoted:
                        votes[labels[other]] += 1
            if votes:
                labels[cell] = votes.most_common(1)[0][0]
                changed += 1
        if changed == 0:
            break
    return {cell: labels[cell] or OTHER[0] for cell in logic}


def box_of(design, sizes, name):
    macro, x, y, orient = design["components"][name]
    width, height = sizes[macro]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = design["dbu"]
    return db.Box(x, y, x + round(width * scale), y + round(height * scale))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--clock-pin", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    units = UNITS[args.level]
    labels = attribute(design, units, sizes)

    counts = Counter(labels.values())
    legend = [(unit, colour) for unit, colour, _ in units] + [CLOCK_TREE, CLOCK_ROOT, OTHER]
    legend = [(unit, colour) for unit, colour in legend if counts[unit] or unit == CLOCK_ROOT[0]]

    layout = db.Layout()
    layout.dbu = 1.0 / design["dbu"]
    top = layout.create_cell(args.level)
    layers = {}
    for number, (unit, _) in enumerate(legend, start=1):
        layers[unit] = layout.layer(number, 0)
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    marker_layer = layout.layer(103, 0)

    def label(text, x, y, centred=False):
        shape = db.Text(text, db.Trans(db.Vector(round(x), round(y))))
        shape.halign = 1 if centred else 0
        shape.valign = 1
        top.shapes(text_layer).insert(shape)

    # SCALE
    # Text keeps its size in pixels, so the legend below the die is laid out
    # in pixels too.
    x0, y0, x1, y1 = design["die"]
    die = db.Box(x0, y0, x1, y1)
    margin = 12
    row = 18
    columns = 3
    rows = -(-(len(legend) + 1) // columns)
    per_pixel = die.width() / (args.width - 2 * margin)
    legend_height = rows * row + margin

    # CELLS AND MACROS
    for cell, unit in labels.items():
        top.shapes(layers[unit]).insert(box_of(design, sizes, cell))
    for name, (macro, *_rest) in design["components"].items():
        if macro in sizes and not macro.startswith("sg13g2_"):
            box = box_of(design, sizes, name)
            top.shapes(macro_layer).insert(box)
            match = re.search(r"g_track\[(\d)\]\.u_(?:track\.u_)?(\w+?)(?:_sram)?\.", plain(name))
            if not match:
                text = plain(name)
            elif match.group(2) == "deskew":
                text = match.group(1)
            else:
                text = f"{match.group(2)} {match.group(1)}"
            label(text, box.center().x, box.center().y, centred=True)
    frame = round(per_pixel)
    top.shapes(outline_layer).insert(db.Region(die) - db.Region(die.enlarged(-frame, -frame)))

    # CLOCK ROOT
    # A ring around the clock pin and the root's cells, which are too small
    # to find at this scale.
    root = db.Box()
    for cell, unit in labels.items():
        if classify(cell, units) == CLOCK_ROOT[0] or plain(cell).startswith("clkbuf_0_" + args.clock_pin):
            root += box_of(design, sizes, cell)
    root += db.Point(*design["pins"][args.clock_pin])
    outer = round(8 * per_pixel)
    inner = round(5 * per_pixel)
    top.shapes(marker_layer).insert(db.Region(root.enlarged(outer, outer)) - db.Region(root.enlarged(inner, inner)))

    # LEGEND
    column_width = die.width() / columns
    swatch = round(10 * per_pixel)
    entries = legend + [("macro", MACRO_FILL)]
    for number, (unit, _) in enumerate(entries):
        x = x0 + (number // rows) * column_width
        y = y0 - (number % rows + 1) * row * per_pixel
        box = db.Box(round(x), round(y - swatch / 2), round(x) + swatch, round(y + swatch / 2))
        if unit == CLOCK_ROOT[0]:
            ring = db.Region(box) - db.Region(box.enlarged(-round(3 * per_pixel), -round(3 * per_pixel)))
            top.shapes(marker_layer).insert(ring)
        else:
            top.shapes(macro_layer if unit == "macro" else layers[unit]).insert(box)
        label(unit, x + 16 * per_pixel, y)

    # DRAWING
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()

    def show(layer, colour):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    # The last layer listed is drawn on top.
    for unit, colour in legend:
        show(layers[unit], colour)
    show(macro_layer, MACRO_FILL)
    show(outline_layer, 0x000000)
    show(marker_layer, 0xe0007a)
    show(text_layer, 0x000000)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    height = round(die.height() / per_pixel + legend_height + 2 * margin)
    view.zoom_box(db.DBox((x0 - margin * per_pixel) * layout.dbu,
                          (y0 - (legend_height + margin) * per_pixel) * layout.dbu,
                          (x1 + margin * per_pixel) * layout.dbu,
                          (y1 + margin * per_pixel) * layout.dbu))
    view.save_image(args.output, args.width, height)

    for unit, _ in legend:
        print(f"{unit}: {counts[unit]} cells")


if __name__ == "__main__":
    main()
