#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CELL_LIB = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"

# KIT GRID
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42

# TARGETS
UTILIZATION = 0.62
ASPECTS = [1.40 + 0.01 * step for step in range(21)]  # die width over height, about 3:2
OUTLINE_CAP_UM2 = 7.0e6
SNAP_ALLOWANCE_UM2 = 0.06e6   # what snapping to rows and sites may add

# MACROS
SRAM_COEF = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_PRED = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_DESKEW = "RM_IHPSG13_2P_256x32_c2_bm_bist"
RELEASED_PINS = Path(__file__).resolve().parent / "annecy_rdc" / "pin_places.tcl"
RELEASED_PAIR_PINS = Path(__file__).resolve().parent / "rdc_pair" / "pin_places.tcl"
PAIRS = 4

# PARTITION MARGIN (um)
# The rows end short of the west and east edges, so that cells leave the pins
# free and the rails end inside the block.
PAIR_MARGIN_X = 4.8

# TOP MARGINS AND STRIPS (um)
TOP_MARGIN_X = 10.08        # die edge to core on the west and east, room for the pins
TOP_MARGIN_SOUTH = 11.34    # die edge to core on the south, three rows
NORTH_STRIP = 50.4          # die edge to core on the north: supply taps and buses
WEST_STRIP = 40.32          # ADC port buffers and the four partition clock trunks
SOUTH_STRIP = 41.58         # clock root, test muxes, trunk to the top column
PAIR_CHANNEL = 11.34        # between partitions
COLUMN_GAP = 20.16          # partitions' east edge to the deskew SRAMs
CLOCK_ROOT_ROOM = 400.0     # south strip kept open east of the west strip, for the clock root
ROOT_OFFSET = 4.8           # west strip's east edge to the first test clock mux
ROOT_ROW = 2                # core row of the test clock muxes
ROOT_GAP = 1.92             # between neighbouring muxes
FACING_CHANNEL = 78.24      # logic and upright routing between the two SRAMs of a facing pair
BACK_GAP = 2.4              # between SRAMs back to back: their n-wells need 1.8 um of p-well between them
COLUMN_SOUTH = 60.0         # core's south edge to the south SRAM row: pin escapes and the trunk
COLUMN_NORTH = 20.0         # north SRAM row to the core's north edge

# Row pieces shorter than this are dropped: the grid's straps may miss them.
ROW_MIN_WIDTH = 25.0

# Repair and port buffers that the flow adds before and during placement,
# as a share of the synthesized area with scan flops (4.8% in the first
# partition run).
PLACEMENT_GROWTH = 1.05

# Halos around SRAMs: wide on the pin edge, narrow on the others.
HALO_PIN_EDGE = 15.12
HALO_OTHER = 5.04

# Scan flop that replaces each plain flop after the floorplan
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def macro_size(name):
    text = (KIT / "sg13g2_sram" / "lef" / f"{name}.lef").read_text()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def cell_areas(names):
    text = CELL_LIB.read_text()
    areas = {}
    for name in names:
        match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)" % name, text)
        areas[name] = float(match.group(1))
    return areas


def read_cell_report(path):
    """Counts and areas by cell from the synthesis cell report."""
    cells = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match.group(3) != "cells":
            count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            if name in cells:
                continue
            cells[name] = (count, area)
    return cells


def level_area(report):
    """Standard-cell area with scan flops, and the macros, of one synthesized level."""
    cells = read_cell_report(report)
    twins = cell_areas(list(SCAN_TWIN) + list(SCAN_TWIN.values()))
    logic = 0.0
    flops = 0
    scan_growth = 0.0
    count = 0
    macros = {}
    for name, (number, area) in cells.items():
        if name.startswith("RM_IHPSG13") or not name.startswith("sg13g2_"):
            macros[name] = number
            continue
        logic += area
        count += number
        if name in SCAN_TWIN:
            flops += number
            scan_growth += number * (twins[SCAN_TWIN[name]] - twins[name])
    return {
        "cells": count,
        "flops": flops,
        "synth_area_um2": round(logic, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "cell_area_um2": round((logic + scan_growth) * PLACEMENT_GROWTH, 1),
        "macros": macros,
    }


def solve(pair, top):
    """Die, partition and column sizes for 62% in both levels at about 3:2."""
    coef_w, coef_h = macro_size(SRAM_COEF)
    pred_w, pred_h = macro_size(SRAM_PRED)
    desk_w, desk_h = macro_size(SRAM_DESKEW)
    pair_macros = 2 * (coef_w * coef_h + pred_w * pred_h)
    top_macros = 8 * desk_w * desk_h

    # Partition width is at least two SRAMs side by side with halos.
    pair_min_width = snap_up(2 * (coef_w + 2 * HALO_OTHER), SITE_WIDTH)
    pair_min_height = coef_h + pred_h + 2 * HALO_PIN_EDGE + 20 * ROW_HEIGHT
    # The deskew SRAMs stand upright, four across the column in two facing pairs.
    column_min = snap_up(COLUMN_GAP + 4 * desk_h + 2 * FACING_CHANNEL + HALO_OTHER, SITE_WIDTH)

    def geometry(utilization, aspect):
        pair_area = pair["cell_area_um2"] / utilization + pair_macros
        top_area = top["cell_area_um2"] / utilization

        def layout(pair_height):
            pair_width = pair_area / pair_height + 2 * PAIR_MARGIN_X
            core_height = SOUTH_STRIP + PAIRS * pair_height + (PAIRS - 1) * PAIR_CHANNEL
            die_height = core_height + TOP_MARGIN_SOUTH + NORTH_STRIP
            die_width = aspect * die_height
            core_width = die_width - 2 * TOP_MARGIN_X
            column = core_width - WEST_STRIP - pair_width
            free = core_width * core_height - PAIRS * pair_width * pair_height - top_macros
            return pair_width, column, free, die_width, die_height

        # Free top area grows with the partition height: bisect for 62%.
        low, high = pair_min_height, 3000.0
        for _ in range(80):
            middle = (low + high) / 2
            if layout(middle)[2] < top_area:
                low = middle
            else:
                high = middle
        pair_height = high
        pair_width, column, free, die_width, die_height = layout(pair_height)

        # The deskew SRAMs set the least column width; the top then runs below 62%.
        if column < column_min:
            low, high = pair_min_height, 3000.0
            for _ in range(80):
                middle = (low + high) / 2
                if layout(middle)[1] < column_min:
                    low = middle
                else:
                    high = middle
            pair_height = high
            pair_width, column, free, die_width, die_height = layout(pair_height)
        return pair_height, pair_width, column, die_width, die_height, free

    # The aspect within about 3:2 that gives the smallest die at 62%, and if
    # that die is over the cap, the one that needs the least utilization.
    def area(utilization, aspect):
        shape = geometry(utilization, aspect)
        return shape[3] * shape[4]

    aspect = min(ASPECTS, key=lambda value: area(UTILIZATION, value))
    utilization = UTILIZATION
    cap = OUTLINE_CAP_UM2 - SNAP_ALLOWANCE_UM2
    if area(UTILIZATION, aspect) > cap:
        def least(value):
            low, high = UTILIZATION, 0.95
            for _ in range(50):
                middle = (low + high) / 2
                if area(middle, value) > cap:
                    low = middle
                else:
                    high = middle
            return high
        aspect = min(ASPECTS, key=least)
        utilization = least(aspect)
    pair_height, pair_width, column, die_width, die_height, free = geometry(utilization, aspect)

    # Snap the partition to whole rows and sites, then the die around it.
    pair_height = snap_up(pair_height, ROW_HEIGHT)
    pair_width = snap_up(max(pair_width, pair_min_width), SITE_WIDTH)
    column = snap_up(max(column, column_min), SITE_WIDTH)
    plan = {
        "utilization_aim": round(utilization, 4),
        "pair": {
            "width": round(pair_width, 3),
            "height": round(pair_height, 3),
            "macro_area_um2": round(pair_macros, 1),
            "utilization": round(pair["cell_area_um2"] / ((pair_width - 2 * PAIR_MARGIN_X) * pair_height - pair_macros), 4),
            **pair,
        },
        "top": {"column_min": column_min, "macro_area_um2": round(top_macros, 1), **top},
        "sram": {
            SRAM_COEF: [coef_w, coef_h],
            SRAM_PRED: [pred_w, pred_h],
            SRAM_DESKEW: [desk_w, desk_h],
        },
        "strips": {
            "north_margin": NORTH_STRIP,
            "south": SOUTH_STRIP,
            "west": WEST_STRIP,
            "pair_channel": PAIR_CHANNEL,
            "column_gap": COLUMN_GAP,
            "facing_channel": FACING_CHANNEL,
        },
        "halo": {"pin_edge": HALO_PIN_EDGE, "other": HALO_OTHER},
    }
    place_top(plan, column)
    return plan


def place_top(plan, column=None):
    """Die and column around partitions of a given size. Without a column
    width, the column is as wide as 62% in the top asks, or as the SRAMs."""
    pair_width, pair_height = plan["pair"]["width"], plan["pair"]["height"]
    top = plan["top"]
    core_height = SOUTH_STRIP + PAIRS * pair_height + (PAIRS - 1) * PAIR_CHANNEL
    if column is None:
        needed = top["cell_area_um2"] / UTILIZATION + PAIRS * pair_width * pair_height + top["macro_area_um2"]
        column = max(top["column_min"], snap_up(needed / core_height - WEST_STRIP - pair_width, SITE_WIDTH))
    core_width = WEST_STRIP + pair_width + column
    die_width = core_width + 2 * TOP_MARGIN_X
    die_height = core_height + TOP_MARGIN_SOUTH + NORTH_STRIP
    top_free = core_width * core_height - PAIRS * pair_width * pair_height - top["macro_area_um2"]
    top.update({
        "die_width": round(die_width, 3),
        "die_height": round(die_height, 3),
        "die_area_mm2": round(die_width * die_height / 1e6, 4),
        "aspect": round(die_width / die_height, 3),
        "margin_x": TOP_MARGIN_X,
        "margin_south": TOP_MARGIN_SOUTH,
        "column_width": round(column, 3),
        "utilization": round(top["cell_area_um2"] / top_free, 4),
    })


def name_list(variable, master):
    """Tcl lines that collect the instances of one master, sorted by name."""
    return [
        f"set {variable} {{}}",
        f"foreach cell [get_cells -hierarchical -filter \"ref_name == {master}\" *] {{",
        f"  lappend {variable} [get_full_name $cell]",
        "}",
        f"set {variable} [lsort -dictionary ${variable}]",
    ]


# PARTITION

def pair_macros(plan):
    """SRAM places in the partition: track t in half t, coefficients north, predictor south."""
    width, height = plan["pair"]["width"], plan["pair"]["height"]
    coef_w, coef_h = plan["sram"][SRAM_COEF]
    pred_w, _ = plan["sram"][SRAM_PRED]
    places = []
    for track in range(2):
        half = track * width / 2
        x_coef = snap_down(half + (width / 2 - coef_w) / 2, SITE_WIDTH)
        x_pred = snap_down(half + (width / 2 - pred_w) / 2, SITE_WIDTH)
        places.append((SRAM_COEF, track, x_coef, round(height - coef_h, 3), "R0"))
        places.append((SRAM_PRED, track, x_pred, 0.0, "MX"))
    return places


def pair_tcl(plan):
    width, height = plan["pair"]["width"], plan["pair"]["height"]
    lines = []
    lines.append("# SRAMS")
    lines.append("# Each track's coefficient SRAM sits on the north edge with its pins down,")
    lines.append("# and its predictor SRAM on the south edge, mirrored so that its pins face up.")
    lines += name_list("coef", SRAM_COEF)
    lines += name_list("pred", SRAM_PRED)
    lines.append("")
    for master, track, x, y, orientation in pair_macros(plan):
        variable = "coef" if master == SRAM_COEF else "pred"
        lines.append(f"place_macro -macro_name [lindex ${variable} {track}] -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
        if orientation == "R0":
            halo = (HALO_OTHER, HALO_PIN_EDGE, HALO_OTHER, 0.0)
        else:
            halo = (HALO_OTHER, 0.0, HALO_OTHER, HALO_PIN_EDGE)
        lines.append(f"set_macro_halo -macro_name [lindex ${variable} {track}] -halo {{{' '.join(f'{value:g}' for value in halo)}}}")
    lines.append("")

    lines.append("# KEEP-OUTS")
    lines.append("# Rows stop short of the SRAMs by their halos.")
    lines.append(f"cut_rows -halo_width_x {HALO_OTHER:g} -halo_width_y {HALO_PIN_EDGE:g} -row_min_width {ROW_MIN_WIDTH:g}")
    return "\n".join(lines) + "\n"


def pair_pins(plan):
    # The top's placement and clock tree follow the partition's pins, so a
    # partition laid out again keeps those that the top was built around
    if RELEASED_PAIR_PINS.exists():
        return RELEASED_PAIR_PINS.read_text()

    height = plan["pair"]["height"]
    middle = snap_down(height / 2, TRACK_Y)
    lines = []
    lines.append("# WEST EDGE")
    lines.append("# Samples of track 0 below the clock, track 1 above it, reset and scan inputs")
    lines.append("# beside the clock.")
    lines.append(f"place_pin -pin_name clk -layer Metal3 -location {{0 {middle:.3f}}} -pin_size {{0.5 0.4}} -force_to_die_boundary")
    quarter = height / 4
    lines.append(f"set_io_pin_constraint -region left:{quarter - 60:.1f}-{quarter + 60:.1f} -group -order -pin_names {{adc_valid[0] adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5]}}")
    lines.append(f"set_io_pin_constraint -region left:{3 * quarter - 60:.1f}-{3 * quarter + 60:.1f} -group -order -pin_names {{adc_valid[1] adc_data[6] adc_data[7] adc_data[8] adc_data[9] adc_data[10] adc_data[11]}}")
    lines.append(f"set_io_pin_constraint -region left:{middle - 40:.1f}-{middle - 5:.1f} -pin_names {{scan_in*}}")
    lines.append(f"set_io_pin_constraint -region left:{middle + 5:.1f}-{middle + 20:.1f} -pin_names {{rst_n}}")
    lines.append("")
    lines.append("# EAST EDGE")
    lines.append("# Every other port faces the top column.")
    lines.append("set west {clk rst_n scan_in* adc_data* adc_valid*}")
    lines.append("set east {}")
    lines.append("foreach port [get_ports *] {")
    lines.append("  set name [get_full_name $port]")
    lines.append("  set matched 0")
    lines.append("  foreach pattern $west {")
    lines.append("    if {[string match $pattern $name]} {")
    lines.append("      set matched 1")
    lines.append("    }")
    lines.append("  }")
    lines.append("  if {!$matched} {")
    lines.append("    lappend east $name")
    lines.append("  }")
    lines.append("}")
    lines.append("set_io_pin_constraint -region right:* -pin_names $east")
    return "\n".join(lines) + "\n"


def write_if_changed(path, text):
    """Keep the file's time where its text is the same, so the flow need not rerun."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_level(plan, level, build):
    out = build / level
    out.mkdir(parents=True, exist_ok=True)
    if level == "rdc_pair":
        width, height = plan["pair"]["width"], plan["pair"]["height"]
        write_if_changed(out / "floorplan.tcl", pair_tcl(plan))
        write_if_changed(out / "pins.tcl", pair_pins(plan))
        core = (PAIR_MARGIN_X, 0.0, width - PAIR_MARGIN_X, height)
    else:
        width, height = plan["top"]["die_width"], plan["top"]["die_height"]
        write_if_changed(out / "floorplan.tcl", top_tcl(plan))
        write_if_changed(out / "pins.tcl", top_pins(plan))
        core = (TOP_MARGIN_X, TOP_MARGIN_SOUTH, width - TOP_MARGIN_X, height - NORTH_STRIP)
    write_if_changed(out / "floorplan.mk",
                     f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
                     f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")


# TOP

def top_places(plan):
    pair_w, pair_h = plan["pair"]["width"], plan["pair"]["height"]
    desk_w, desk_h = plan["sram"][SRAM_DESKEW]
    x_pair = TOP_MARGIN_X + WEST_STRIP
    y_first = TOP_MARGIN_SOUTH + SOUTH_STRIP
    pairs = []
    for index in range(PAIRS):
        pairs.append((index, x_pair, y_first + index * (pair_h + PAIR_CHANNEL)))

    # The SRAMs stand upright, since lying across the column they would leave
    # no room for the partitions' buses to run north and south. Each row holds
    # two facing pairs, pins toward their channel and backs 2.4 um apart: the
    # south row buffers u_pair0 and u_pair1, the north row u_pair2 and u_pair3.
    # The rows keep to the column's ends, so that the register file, memory
    # bridge, BIST and stream logic lie between them, beside u_pair1 and
    # u_pair2, and only the outer partitions' buses pass a row.
    x_sram = snap_up(x_pair + pair_w + COLUMN_GAP, SITE_WIDTH)
    core_north = plan["top"]["die_height"] - NORTH_STRIP
    rows = [y_first - SOUTH_STRIP + COLUMN_SOUTH, core_north - COLUMN_NORTH - desk_w]
    srams = []
    for row in range(2):
        y_row = snap_down(rows[row], TRACK_Y)
        x = x_sram
        for pair in range(2):
            track = 4 * row + 2 * pair
            srams.append((track, x, y_row, "R90"))
            x = snap_up(x + desk_h + FACING_CHANNEL, SITE_WIDTH)
            srams.append((track + 1, x, y_row, "R270"))
            x = snap_up(x + desk_h + BACK_GAP, SITE_WIDTH)
    return pairs, srams, x_sram


def top_tcl(plan):
    pairs, srams, x_sram = top_places(plan)
    lines = ["# PARTITIONS", "# A column on the west side, the first partition at the south, all in R0."]
    lines += name_list("pairs", "rdc_pair")
    for index, x, y in pairs:
        lines.append(f"place_macro -macro_name [lindex $pairs {index}] -location {{{x:.3f} {y:.3f}}} -orientation R0 -exact")
    lines.append("")
    lines.append("# DESKEW SRAMS")
    lines.append("# Upright facing pairs with the pins toward a shared logic channel: R90 turns")
    lines.append("# the pins east and R270 west.")
    lines += name_list("deskew", SRAM_DESKEW)
    for track, x, y, orientation in srams:
        lines.append(f"place_macro -macro_name [lindex $deskew {track}] -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
        if orientation == "R90":
            halo = (HALO_OTHER, HALO_OTHER, HALO_PIN_EDGE, HALO_OTHER)
        else:
            halo = (HALO_PIN_EDGE, HALO_OTHER, HALO_OTHER, HALO_OTHER)
        lines.append(f"set_macro_halo -macro_name [lindex $deskew {track}] -halo {{{' '.join(f'{value:g}' for value in halo)}}}")
    lines.append("")
    lines.append("# KEEP-OUTS")
    lines.append("# Rows stop short of the SRAMs and partitions by the halos, and the narrow")
    lines.append("# gap between the partitions and the SRAMs keeps no rows.")
    lines.append(f"cut_rows -halo_width_x {HALO_OTHER:g} -halo_width_y {HALO_PIN_EDGE:g} -row_min_width {ROW_MIN_WIDTH:g}")
    lines.append("")
    lines.append("# STRIPS")
    lines.append("# The strips keep their rows for the port buffers, the clock root and the")
    lines.append("# trunks, but the placer may not spread the top's logic into them: soft")
    lines.append("# blockages hold it in the column, and leave the strips to the buffers and")
    lines.append("# tree cells that come later.")
    x_core, y_core = TOP_MARGIN_X, TOP_MARGIN_SOUTH
    x_pair = TOP_MARGIN_X + WEST_STRIP
    y_first = TOP_MARGIN_SOUTH + SOUTH_STRIP
    height = plan["top"]["die_height"] - NORTH_STRIP
    strips = [(x_core, y_first, x_pair, height), (x_pair + CLOCK_ROOT_ROOM, y_core, x_sram, y_first)]
    lines.append("set block [ord::get_db_block]")
    for x1, y1, x2, y2 in strips:
        box = " ".join(str(round(value * 1000)) for value in (x1, y1, x2, y2))
        lines.append(f"[odb::dbBlockage_create $block {box}] setSoft")
    lines.append("")
    lines.append("# CLOCK ROOT")
    lines.append("# The six test clock muxes stand in one row beside the clock pins, so that a")
    lines.append("# group's functional and shift clocks share all of its tree below the root.")
    root_x = snap_up(x_pair + ROOT_OFFSET, SITE_WIDTH)
    root_y = y_core + ROOT_ROW * ROW_HEIGHT
    lines.append(f"set root_x {round(root_x * 1000)}")
    lines.append(f"set root_y {round(root_y * 1000)}")
    lines.append("set muxes {}")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("  if {[string match u_clock_root*u_cell [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {")
    lines.append("    lappend muxes $inst")
    lines.append("  }")
    lines.append("}")
    lines.append(f"if {{[llength $muxes] != {PAIRS + 2}}} {{")
    lines.append(f"  utl::error FLW 940 \"found [llength $muxes] clock root muxes, not {PAIRS + 2}\"")
    lines.append("}")
    lines.append("foreach row [$block getRows] {")
    lines.append("  if {[lindex [$row getOrigin] 1] == $root_y} {")
    lines.append("    set root_orient [$row getOrient]")
    lines.append("  }")
    lines.append("}")
    lines.append("foreach mux [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $muxes] {")
    lines.append("  $mux setOrient $root_orient")
    lines.append("  $mux setLocation $root_x $root_y")
    lines.append("  $mux setPlacementStatus FIRM")
    lines.append(f"  set root_x [expr {{$root_x + [[$mux getMaster] getWidth] + {round(ROOT_GAP * 1000)}}}]")
    lines.append("}")
    return "\n".join(lines) + "\n"


def top_pins(plan):
    # A released top keeps its signal pins where the chip meets them
    if RELEASED_PINS.exists():
        return RELEASED_PINS.read_text()

    margin = TOP_MARGIN_X
    width, height = plan["top"]["die_width"], plan["top"]["die_height"]
    pairs, _, x_sram = top_places(plan)
    pair_h = plan["pair"]["height"]
    lines = ["# WEST EDGE", "# Each track's samples at the height of its partition."]
    for index, _, y in pairs:
        for half in range(2):
            track = 2 * index + half
            low = y + (half + 0.25) * pair_h / 2
            high = y + (half + 0.75) * pair_h / 2
            names = [f"adc_valid[{track}]"] + [f"adc_data[{6 * track + bit}]" for bit in range(6)]
            lines.append(f"set_io_pin_constraint -region left:{low:.1f}-{high:.1f} -group -order -pin_names {{{' '.join(names)}}}")
    lines.append("")
    lines.append("# SOUTH EDGE")
    lines.append("# Both functional clocks at the southwest corner, the scan clocks beside them,")
    lines.append("# then the other test inputs. Register port and scan outputs lie under the")
    lines.append("# top column.")
    lines.append(f"place_pin -pin_name clk_sample -layer Metal2 -location {{{margin + 5.28:.3f} 0}} -pin_size {{0.4 0.5}} -force_to_die_boundary")
    lines.append(f"place_pin -pin_name clk_reg -layer Metal2 -location {{{margin + 2.4:.3f} 0}} -pin_size {{0.4 0.5}} -force_to_die_boundary")
    west_end = margin + WEST_STRIP + 200
    lines.append(f"set_io_pin_constraint -region bottom:{margin + 8:.1f}-{margin + 40:.1f} -group -order -pin_names {{scan_clk[0] scan_clk[1] scan_clk[2] scan_clk[3] scan_clk[4]}}")
    lines.append(f"set_io_pin_constraint -region bottom:{margin + 40:.1f}-{west_end:.1f} -pin_names {{test_mode scan_en sample_rst_n scan_in*}}")
    lines.append(f"set_io_pin_constraint -region bottom:{x_sram:.1f}-{width - margin - 20:.1f} -pin_names {{reg_* scan_out*}}")
    lines.append("")
    lines.append("# EAST EDGE")
    stream = [f"m_axis_tdata[{bit}]" for bit in range(64)] + ["m_axis_tvalid", "m_axis_tready"]
    lines.append("# The stream leaves between the SRAM rows, beside the aligner and packer.")
    _, srams, _ = top_places(plan)
    low = max(y for _, _, y, _ in srams if y < height / 2) + plan["sram"][SRAM_DESKEW][0]
    high = min(y for _, _, y, _ in srams if y > height / 2)
    lines.append(f"set_io_pin_constraint -region right:{low + 20:.1f}-{high - 20:.1f} -group -order -pin_names {{{' '.join(stream)}}}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rdc_pair", "annecy_rdc"])
    parser.add_argument("--build", default="build/flow", type=Path)
    parser.add_argument("--top-cells", type=float, default=None,
                        help="standard-cell area of the top in um2 where it is not synthesized yet")
    arguments = parser.parse_args()

    pair = level_area(arguments.build / "rdc_pair" / "synth" / "cells.txt")
    top_report = arguments.build / "annecy_rdc" / "synth" / "cells.txt"
    if top_report.exists():
        top = level_area(top_report)
        top["source"] = "synthesis"
    else:
        area = arguments.top_cells
        top = {"cells": 0, "flops": 0, "synth_area_um2": area, "scan_growth_um2": 0.0,
               "cell_area_um2": area, "macros": {}, "source": "estimate"}

    plan = solve(pair, top)

    # A hardened partition keeps its size: the top is laid around it.
    pair_outline = arguments.build / "rdc_pair" / "floorplan.mk"
    if arguments.level == "annecy_rdc" and pair_outline.exists():
        die = re.search(r"DIE_AREA = 0 0 ([\d.]+) ([\d.]+)", pair_outline.read_text())
        plan["pair"]["width"], plan["pair"]["height"] = float(die.group(1)), float(die.group(2))
        free = (plan["pair"]["width"] - 2 * PAIR_MARGIN_X) * plan["pair"]["height"] - plan["pair"]["macro_area_um2"]
        plan["pair"]["utilization"] = round(pair["cell_area_um2"] / free, 4)
        place_top(plan)
    arguments.build.mkdir(parents=True, exist_ok=True)
    (arguments.build / "plan.json").write_text(json.dumps(plan, indent=2) + "\n")
    write_level(plan, arguments.level, arguments.build)
    print(json.dumps({key: plan[key] for key in ("utilization_aim", "top")}, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
