#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : floorplan, scan and spare rules on a placed DEF
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

START_UTILIZATION = {"dpd_lane": 0.58, "dpd_actuator": 0.52}
TOP_LAYER = {"dpd_lane": "M6", "dpd_actuator": "M7"}
SNAP_ALLOWANCE = 0.005

# Top aspect ratio
TOP_ASPECT = (2.35, 2.45)

# A channel beside an SRAM ends at the SRAM's column, which adds a wiring
# strip on its pin side to make it 21 um wide (27 um in the deep-capture
# top).
CHANNEL_LIMIT = 12.0
SRAM_COLUMN = 21.0
SRAM_MACRO = "fakeram_256x64"
SRAM_COUNT = 7

# Stacked SRAMs of the deep-capture top. A macro is moved by whole rows
# onto the M4 tracks, and rows (0.27 um) and M4 tracks (0.048 um) meet
# every 2.16 um, so an SRAM planned flush with a core edge may stand up to
# that far inside it. Across, a column may move by up to five sites.
EDGE_SNAP = 2.16
COLUMN_SNAP = 0.27
INPUT_SRAM = re.compile(r"in_ram\d+")
OUTPUT_SRAM = re.compile(r"out_ram\d+")

# Edge of every signal port, by name pattern, first match wins.
LANE_EDGES = [
    (r"clk_dsp", "north"),
    (r"(x_in|coef_in|y_out)\[\d+\]|adv_in|scan_en|scan_in|scan_out", "north"),
    (r"(nb_t4_out|nb_lead_in)\[\d+\]", "east"),
    # Lag bits 48 to 59 have no partner in the T4 export and come along the spine.
    (r"nb_lag_in\[(4[89]|5\d)\]", "north"),
    (r"(nb_lag_in|nb_lead_out|nb_p2_t3_out)\[\d+\]", "west"),
]
TOP_EDGES = [
    (r"in_data\[\d+\]|in_valid|tx_on", "west"),
    (r"out_data\[\d+\]|out_valid", "east"),
    (r"apb_\w+(\[\d+\])?|pclk|presetn", "south"),
    (r"clk_dsp|rst_dsp_n", "south"),
    (r"scan_\w+(\[\d+\])?", "south"),
]

# Spare group, in the order of the flow's spare script: role and master.
# Each group is named spare_NN with NN from 00, and its tie cell drives
# spare_NN_low, which every input of the other cells is on.
SPARE_GROUP = [
    ("tie", "TIELOx1"),
    ("nand2_0", "NAND2x1"),
    ("nand2_1", "NAND2x1"),
    ("nor2_0", "NOR2x1"),
    ("nor2_1", "NOR2x1"),
    ("inv_0", "INVx1"),
    ("inv_1", "INVx1"),
    ("aoi21", "AOI21x1"),
    ("oai21", "OAI21x1"),
    ("xor2", "XOR2x1"),
    ("buf", "BUFx2"),
]
SPARE_FLAVOUR = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"spare_(\d{2,})_(\w+)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Chain links pass through buffers and inverters that repair puts in.
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
SYNCHRONIZER_FIRST = re.compile(r"sync.*\.stage1\b")

failures = []


def report(name, faults, passed):
    """Prints the first faults, or what passed when there are none."""
    if faults:
        shown = "; ".join(faults[:12])
        more = f", and {len(faults) - 12} more" if len(faults) > 12 else ""
        print(f"FAIL {name}: {shown}{more}")
        failures.append(name)
    else:
        print(f"PASS {name}: {passed}")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lefs(paths):
    """Size, class and pin directions and shapes of every macro."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and pin is not None and len(words) > 1:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return masters


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "duplicates": []}
    design["name"] = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    design["scale"] = scale
    die = [float(value) / scale for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                             text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "placed": None, "orient": None, "halo": None, "status": None}
        if "+" in words:
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["placed"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                    component["orient"] = words[index + 5]
                    component["status"] = word
                elif word == "UNPLACED":
                    component["status"] = word
                elif word == "HALO":
                    component["halo"] = [int(value) / scale for value in words[index + 1:index + 5]]
        name = unescape(words[1])
        if name in design["components"]:
            design["duplicates"].append(name)
        design["components"][name] = component

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "direction": None, "layers": [], "placed": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["placed"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design["pins"][unescape(words[1])] = pin

    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = statement.split(" + ")[0]
        terms = [(unescape(match.group(1)), match.group(2))
                 for match in re.finditer(r"\( (\S+) (\S+) \)", connections)]
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        design["nets"][unescape(words[1])] = {"terms": terms, "layers": layers}

    for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section("BLOCKAGES")):
        design["blockages"].append([int(value) / scale for value in match.groups()])
    return design


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

# Sums of LEF sizes and DEF positions are rounded to 0.1 nm, below the DEF
# grid, so that edges which meet compare equal.
def on_grid(value):
    return round(value, 4)


def box_of(component, masters):
    """Placed bounding box of a component; a quarter turn swaps its sides."""
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return [x, y, on_grid(x + width), on_grid(y + height)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def core_of(design, masters):
    """Core area as the rows and macros span it, since rows are cut round macros."""
    boxes = [[row[0], row[1], row[2], on_grid(row[1] + 0.27)] for row in design["rows"]]
    boxes += [box_of(component, masters) for component in design["components"].values()
              if component["placed"] and masters[component["master"]]["class"] == "BLOCK"]
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def edge_of(point, die, tolerance=0.2):
    x, y = point
    if abs(y - die[3]) <= tolerance:
        return "north"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(x - die[2]) <= tolerance:
        return "east"
    if abs(x - die[0]) <= tolerance:
        return "west"
    return "inside"


def is_cell(component, masters):
    master = masters[component["master"]]
    return master["class"] == "CORE" and not component["master"].startswith("TAPCELL")


def row_tiles(design, masters):
    """Boxes and names of the tiles in each row, south row first, west to east."""
    rows = defaultdict(list)
    for name, component in design["components"].items():
        if component["master"] == "dpd_lane":
            box = box_of(component, masters)
            rows[box[1]].append((box, name))
    return [sorted(tiles) for _, tiles in sorted(rows.items())]


def tile_rows(design, masters):
    """Bounding box of each row of tiles, south row first."""
    rows = [[box for box, _ in tiles] for tiles in row_tiles(design, masters)]
    return [[min(box[0] for box in boxes), boxes[0][1], max(box[2] for box in boxes), max(box[3] for box in boxes)]
            for boxes in rows]


def row_span(design):
    """Core as its rows alone span it, so that a misplaced macro cannot widen it."""
    rows = design["rows"]
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), on_grid(max(row[1] for row in rows) + 0.27)]


def sram_column(box, face, width):
    """Box of an SRAM widened by the wiring strip on its pin side."""
    strip = width - (box[2] - box[0])
    if face == "east":
        return [box[0], box[1], on_grid(box[2] + strip), box[3]]
    return [on_grid(box[0] - strip), box[1], box[2], box[3]]


def end_columns(design, masters, plan):
    """SRAM columns at the west and east ends of the tile rows, nearest the
    tiles first, each as its x span and its SRAMs south to north. SRAMs that
    stand at neither end are listed apart."""
    rows = tile_rows(design, masters)
    west_edge = min(row[0] for row in rows)
    east_edge = max(row[2] for row in rows)
    ends = {"west": [], "east": []}
    astray = []
    for name, component in sorted(design["components"].items()):
        if component["master"] != plan.sram_macro or not component["placed"]:
            continue
        box = box_of(component, masters)
        column = sram_column(box, pins_face(component, masters), plan.sram_column)
        if box[2] <= west_edge:
            ends["west"].append((column, box, name))
        elif box[0] >= east_edge:
            ends["east"].append((column, box, name))
        else:
            astray.append(name)

    grouped = {}
    for side, srams in ends.items():
        columns = []
        for column, box, name in srams:
            for group in columns:
                if abs(group["span"][0] - column[0]) <= COLUMN_SNAP:
                    group["span"] = [min(group["span"][0], column[0]), max(group["span"][1], column[2])]
                    group["srams"].append((box, name))
                    break
            else:
                columns.append({"span": [column[0], column[2]], "srams": [(box, name)]})
        for group in columns:
            group["srams"].sort(key=lambda sram: sram[0][1])
        columns.sort(key=lambda group: -group["span"][1] if side == "west" else group["span"][0])
        grouped[side] = columns
    return grouped, astray


def east_band(columns):
    """Band between the south and north SRAMs of the stacked east columns."""
    stacks = [group["srams"] for group in columns if len(group["srams"]) == 2]
    if not stacks:
        return None
    return [max(srams[0][0][3] for srams in stacks), min(srams[1][0][1] for srams in stacks)]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_utilization(design, floorplan, masters):
    name = design["name"]
    start = START_UTILIZATION[name]

    def figures(layout):
        """Cells and macros over the region, whether the cells are placed yet or not."""
        def size(component):
            width, height = masters[component["master"]]["size"]
            return width * height
        core = core_of(layout, masters)
        cells = sum(size(component) for component in layout["components"].values()
                    if is_cell(component, masters))
        macros = sum(size(component) for component in layout["components"].values()
                     if masters[component["master"]]["class"] == "BLOCK" and component["master"] != "dpd_lane")
        region = area(core) - sum(area(row) for row in tile_rows(layout, masters))
        return (cells + macros) / region

    if floorplan is None:
        report("utilization", ["no floorplan DEF given, so the start cannot be judged"], "")
        return
    at_floorplan = figures(floorplan)
    placed = figures(design)
    what = "top region (cells and SRAMs over the spine and ends)" if name == "dpd_actuator" else "core"
    figures_text = (f"{what} {100 * at_floorplan:.1f}% at the floorplan against the start of "
                    f"{100 * start:.0f}%, {100 * placed:.1f}% placed")
    report("utilization", [figures_text] if at_floorplan > start + SNAP_ALLOWANCE else [], figures_text)


def check_outline(design, plan):
    if design["name"] != "dpd_actuator":
        return
    die = design["die"]
    width = on_grid(die[2] - die[0])
    height = on_grid(die[3] - die[1])
    ratio = width / height
    low, high = TOP_ASPECT
    figures_text = f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1"
    faults = [f"{figures_text}, outside {low} to {high}"] if not low <= ratio <= high else []
    passed = f"{figures_text}, within {low} to {high}"
    if plan.die_area_max is not None:
        die_area = width * height
        if die_area > plan.die_area_max:
            faults.append(f"die {die_area:.0f} um2, over {plan.die_area_max:.0f} um2")
        passed += f", {die_area:.0f} um2 against at most {plan.die_area_max:.0f} um2"
    report("outline", faults, passed)


def check_channels(design, masters, plan):
    if design["name"] != "dpd_actuator":
        return
    faults = []
    srams = []
    for name, component in design["components"].items():
        if component["master"] == plan.sram_macro and component["placed"]:
            box = box_of(component, masters)
            srams.append((box, name, sram_column(box, pins_face(component, masters), plan.sram_column)))
    columns = end_columns(design, masters, plan)[0] if plan.west_single else None

    between_tiles = []
    to_columns = []
    for tiles in row_tiles(design, masters):
        for (west, west_name), (east, east_name) in zip(tiles, tiles[1:]):
            between_tiles.append((on_grid(east[0] - west[2]), west_name, east_name))

        # Inner column at each end, whether or not it holds an SRAM beside this row
        if columns is not None:
            for side, (tile, tile_name) in (("west", tiles[0]), ("east", tiles[-1])):
                if not columns[side]:
                    faults.append(f"no SRAM column at the {side} end of the row of {tile_name}")
                    continue
                inner = columns[side][0]
                beside = [sram for sram in inner["srams"] if sram[0][1] < tile[3] and tile[1] < sram[0][3]]
                box, sram_name = (beside or inner["srams"])[0]
                if side == "west":
                    column_gap, edge_gap = tile[0] - inner["span"][1], tile[0] - box[2]
                else:
                    column_gap, edge_gap = inner["span"][0] - tile[2], box[0] - tile[2]
                if column_gap < -COLUMN_SNAP:
                    faults.append(f"the column of {sram_name} reaches {-column_gap:.3f} um into {tile_name}")
                to_columns.append((on_grid(column_gap), tile_name, sram_name, on_grid(edge_gap)))
            continue

        # Nearest SRAM at each end
        row_south = min(box[1] for box, _ in tiles)
        row_north = max(box[3] for box, _ in tiles)
        beside = [sram for sram in srams if sram[0][1] < row_north and row_south < sram[0][3]]
        for side, (tile, tile_name) in (("west", tiles[0]), ("east", tiles[-1])):
            found = []
            for box, sram_name, column in beside:
                if side == "west" and box[2] <= tile[0]:
                    found.append((tile[0] - box[2], tile[0] - column[2], sram_name))
                elif side == "east" and box[0] >= tile[2]:
                    found.append((box[0] - tile[2], column[0] - tile[2], sram_name))
            if not found:
                faults.append(f"no SRAM beside {tile_name} at the {side} end of its row")
                continue
            edge_gap, column_gap, sram_name = min(found)
            to_columns.append((on_grid(column_gap), tile_name, sram_name, on_grid(edge_gap)))

    for gap, west_name, east_name in between_tiles:
        if gap < 0:
            faults.append(f"{west_name} overlaps {east_name} by {-gap:.3f} um")
        elif gap > CHANNEL_LIMIT:
            faults.append(f"{gap:.3f} um between {west_name} and {east_name}")
    for gap, tile_name, sram_name, edge_gap in to_columns:
        if gap > CHANNEL_LIMIT:
            faults.append(f"{gap:.3f} um between {tile_name} and the column of {sram_name} "
                          f"({edge_gap:.3f} um to the SRAM)")
    if not between_tiles:
        faults.append("no two tiles side by side")

    widest = max(between_tiles, default=(0.0, "", ""))
    widest_column = max(to_columns, default=(0.0, "", "", 0.0))
    figures_text = (f"widest {widest[0]:.3f} um between tiles ({widest[1]} and {widest[2]}), "
                    f"{widest_column[0]:.3f} um from a tile to an SRAM column ({widest_column[1]} and "
                    f"{widest_column[2]}, {widest_column[3]:.3f} um to the SRAM), at most {CHANNEL_LIMIT} um")
    report("channels", faults, figures_text)


def check_keepouts(design, masters, plan):
    if design["name"] != "dpd_actuator":
        return
    faults = []
    cells = [box_of(component, masters) for component in design["components"].values()
             if component["placed"] and is_cell(component, masters)]
    for name, component in design["components"].items():
        if component["master"] != plan.sram_macro:
            continue
        halo = component["halo"]
        if not halo or min(halo) <= 0:
            faults.append(f"{name} has no halo on every side")
            continue
        box = box_of(component, masters)
        kept = [on_grid(box[0] - halo[0]), on_grid(box[1] - halo[1]),
                on_grid(box[2] + halo[2]), on_grid(box[3] + halo[3])]
        inside = sum(overlaps(cell, kept) for cell in cells)
        if inside:
            faults.append(f"{inside} cells inside the halo of {name}")
    for row in tile_rows(design, masters):
        if not any(blockage[0] <= row[0] and blockage[2] >= row[2] and blockage[1] <= row[1]
                   and blockage[3] >= row[3] for blockage in design["blockages"]):
            faults.append(f"no placement blockage over the tile row at y {row[1]:.2f}")
        inside = sum(overlaps(cell, row) for cell in cells)
        if inside:
            faults.append(f"{inside} cells in the tile row at y {row[1]:.2f}")
    srams = sum(component["master"] == plan.sram_macro for component in design["components"].values())
    if srams != SRAM_COUNT:
        faults.append(f"{srams} SRAMs of {plan.sram_macro}, {SRAM_COUNT} planned")
    report("keep-outs", faults, f"{srams} SRAMs with halos, tile rows blocked")


def check_pin_sides(design, masters, plan):
    name = design["name"]
    die = design["die"]
    faults = []
    placed = {}
    passed = "ports on their edges"
    for port, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["placed"] is None:
            faults.append(f"{port} is not placed")
            continue
        placed[port] = pin["placed"]
        rules = LANE_EDGES if name == "dpd_lane" else TOP_EDGES
        planned = next((edge for pattern, edge in rules if re.fullmatch(pattern, port)), None)
        actual = edge_of(pin["placed"], die)
        if planned is None:
            faults.append(f"{port} has no planned edge")
        elif actual != planned:
            faults.append(f"{port} on the {actual} edge, planned {planned}")

    if name == "dpd_lane":
        clock = placed.get("clk_dsp")
        middle = (die[0] + die[2]) / 2
        if clock and abs(clock[0] - middle) > 1.0:
            faults.append(f"clk_dsp {clock[0] - middle:+.2f} um from the middle of the north edge")
        for east, west in (("nb_t4_out", "nb_lag_in"), ("nb_lead_in", "nb_lead_out")):
            for port, point in placed.items():
                match = re.fullmatch(rf"{east}\[(\d+)\]", port)
                if not match:
                    continue
                partner = placed.get(f"{west}[{match.group(1)}]")
                if partner and abs(partner[1] - point[1]) > 0.01:
                    faults.append(f"{port} does not face {west}[{match.group(1)}]")
    else:
        rows = tile_rows(design, masters)
        spine = (rows[0][3], rows[1][1])
        west_end = rows[0][0]
        apb_east = 0.0
        windows = {"in": ("the spine", spine), "out": ("the spine", spine)}

        # Output pins and the clock beside the SRAM stacks
        if plan.west_single:
            columns = end_columns(design, masters, plan)[0]
            band = east_band(columns["east"])
            if band is None or band[1] <= band[0]:
                faults.append("no band between stacked SRAMs at the east end to hold the output pins")
            else:
                windows["out"] = ("the band between the east stacks", band)
                passed += f", outputs in the band from {band[0]:.2f} to {band[1]:.2f} um"
            single = next((group for group in columns["west"] if len(group["srams"]) == 1), None)
            clock = placed.get("clk_dsp")
            if single is None:
                faults.append("no west SRAM column holds a single SRAM, so clk_dsp has no free column")
            elif clock:
                low, high = single["span"]
                sram_name = single["srams"][0][1]
                if not low <= clock[0] <= high:
                    faults.append(f"clk_dsp at x {clock[0]:.2f}, outside the column of {sram_name} "
                                  f"({low:.2f} to {high:.2f})")
                passed += f", clk_dsp below {sram_name}"

        for port, point in placed.items():
            layers = design["pins"][port]["layers"]
            if re.fullmatch(r"(in|out)_data\[\d+\]|in_valid|out_valid|tx_on", port):
                where, window = windows["out" if port.startswith("out") else "in"]
                if not window[0] <= point[1] <= window[1]:
                    faults.append(f"{port} at y {point[1]:.2f}, outside {where}")
                if set(layers) - {"M4", "M6"}:
                    faults.append(f"{port} on {layers}, not M4 or M6")
            if re.fullmatch(r"apb_\w+(\[\d+\])?|pclk|presetn|clk_dsp|rst_dsp_n", port):
                if point[0] > west_end:
                    faults.append(f"{port} at x {point[0]:.2f}, east of the west end ({west_end:.2f})")
                if port.startswith("apb_") or port in ("pclk", "presetn"):
                    apb_east = max(apb_east, point[0])
        clock = placed.get("clk_dsp")
        reset = placed.get("rst_dsp_n")
        if clock and reset and abs(clock[0] - reset[0]) > 5.0:
            faults.append("rst_dsp_n is not beside clk_dsp")
        for port, point in placed.items():
            if port.startswith("scan_") and point[0] <= apb_east:
                faults.append(f"{port} at x {point[0]:.2f}, not east of APB")
    report("pin sides", faults, f"{len(placed)} {passed}")


def pins_face(component, masters):
    """Edge that a macro's signal pins face after its orientation."""
    master = masters[component["master"]]
    width = master["size"][0]
    xs = [(rect[0] + rect[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL"
          for rect in pin["rects"]]
    left = sum(xs) / len(xs) < width / 2
    mirrored = component["orient"] in ("FN", "S")
    return "west" if left != mirrored else "east"


def check_macros(design, masters, plan):
    if design["name"] != "dpd_actuator":
        tiles = [name for name, component in design["components"].items()
                 if masters[component["master"]]["class"] == "BLOCK"]
        report("macro orientation", [f"{len(tiles)} macros in the tile"] if tiles else [], "no macros")
        return
    die = design["die"]
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    faults = []
    rows = {"north": [], "south": []}
    for name, component in design["components"].items():
        if component["master"] == "dpd_lane":
            box = box_of(component, masters)
            row = "north" if box[1] > middle_y else "south"
            rows[row].append((box[0], name))
            wanted = "FS" if row == "north" else "FN"
            if component["orient"] != wanted:
                faults.append(f"{name} in the {row} row stands {component['orient']}, planned {wanted}")
        elif component["master"] == plan.sram_macro:
            box = box_of(component, masters)
            towards = "east" if (box[0] + box[2]) / 2 < middle_x else "west"
            if pins_face(component, masters) != towards:
                faults.append(f"{name} has its pins facing {pins_face(component, masters)}, away from the logic")
    order = {"north": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
             "south": ["u_lane7", "u_lane6", "u_lane5", "u_lane4"]}
    for row, placed in rows.items():
        lanes = [name for _, name in sorted(placed)]
        if lanes != order[row]:
            faults.append(f"{row} row holds {lanes} from west to east, planned {order[row]}")
    report("macro orientation", faults,
           "lanes 0 to 3 FS in the north row, 7 to 4 FN in the south row, SRAM pins facing the logic")


def check_sram_places(design, masters, plan):
    if design["name"] != "dpd_actuator" or not plan.west_single:
        return
    faults = []
    core = row_span(design)
    columns, astray = end_columns(design, masters, plan)
    faults += [f"{name} stands between the ends of the tile rows" for name in astray]

    # Input SRAMs west, output SRAMs east
    end_of = {name: side for side, groups in columns.items() for group in groups for _, name in group["srams"]}
    srams = sorted(name for name, component in design["components"].items()
                   if component["master"] == plan.sram_macro)
    for kind, pattern, side, count in (("input", INPUT_SRAM, "west", 3), ("output", OUTPUT_SRAM, "east", 4)):
        found = [name for name in srams if pattern.search(name)]
        if len(found) != count:
            faults.append(f"{len(found)} {kind} SRAMs, {count} planned")
        for name in found:
            if name in astray:
                continue
            if name not in end_of:
                faults.append(f"{name} is not placed")
            elif end_of[name] != side:
                faults.append(f"{name} stands at the {end_of[name]} end, planned {side}")

    # Two abutting columns at each end, stacked flush with the core's edges
    bands = []
    for side, groups in columns.items():
        if len(groups) != 2:
            faults.append(f"{len(groups)} SRAM columns at the {side} end, planned 2")
            continue
        inner, outer = groups
        gap = inner["span"][0] - outer["span"][1] if side == "west" else outer["span"][0] - inner["span"][1]
        if gap < -COLUMN_SNAP:
            faults.append(f"the inner and outer SRAM columns at the {side} end overlap by {-gap:.3f} um")
        elif gap > COLUMN_SNAP:
            faults.append(f"{gap:.3f} um between the inner and outer SRAM columns at the {side} end, "
                          f"planned to abut")
        for which, group in (("inner", inner), ("outer", outer)):
            edges = ["north"] if side == "west" and which == plan.west_single else ["south", "north"]
            stack = group["srams"]
            if len(stack) != len(edges):
                held = ", ".join(name for _, name in stack)
                faults.append(f"the {which} column at the {side} end holds {len(stack)} "
                              f"({held}), planned {len(edges)}")
                continue
            for (box, name), edge in zip(stack, edges):
                offset = on_grid(box[1] - core[1] if edge == "south" else core[3] - box[3])
                if not 0 <= offset <= EDGE_SNAP:
                    faults.append(f"{name} at {offset:.3f} um from the {edge} edge of the core, "
                                  f"planned 0 to {EDGE_SNAP} um")
            if len(stack) == 2:
                band = on_grid(stack[1][0][1] - stack[0][0][3])
                if band <= 0:
                    faults.append(f"{stack[0][1]} and {stack[1][1]} overlap by {-band:.3f} um")
                bands.append(band)

    band_text = f", bands of {min(bands):.2f} to {max(bands):.2f} um" if bands else ""
    report("SRAM places", faults,
           f"inputs in two columns at the west end with the single SRAM at the north edge of the "
           f"{plan.west_single} column, outputs two high in two columns at the east end, columns "
           f"{plan.sram_column:g} um wide and abutting, flush with the core's edges within {EDGE_SNAP} um"
           f"{band_text}")


def check_scan(design, masters):
    components = design["components"]
    drivers = {}
    sinks = defaultdict(list)
    net_of = {}
    for net, record in design["nets"].items():
        for component, pin in record["terms"]:
            net_of[(component, pin)] = net
            if component == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    drivers[net] = (component, pin)
                else:
                    sinks[net].append((component, pin))
                continue
            direction = masters[components[component]["master"]]["pins"][pin]["direction"]
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                sinks[net].append((component, pin))

    def output_of(component):
        master = masters[components[component]["master"]]
        for pin, record in master["pins"].items():
            if record["direction"] == "OUTPUT" and (component, pin) in net_of:
                return net_of[(component, pin)]
        return None

    def next_links(net):
        """Scan inputs, tile scan inputs and scan output ports that a net
        reaches through buffers, each with the nets of its path."""
        found = []
        paths = []
        pending = [net]
        before = {net: None}
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            links = []
            for component, pin in sinks[current]:
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        links.append(("port", pin))
                    continue
                master = components[component]["master"]
                if pin == "SI" and SCAN_FLOP.match(master):
                    links.append(("flop", component))
                elif master == "dpd_lane" and pin == "scan_in":
                    links.append(("tile", component))
                elif PASS_THROUGH.match(master) and output_of(component):
                    following = output_of(component)
                    before.setdefault(following, current)
                    pending.append(following)
            for link in links:
                path = []
                step = current
                while step is not None:
                    path.append(step)
                    step = before[step]
                found.append(link)
                paths.append(path)
        return found, paths

    flops = {name for name, component in components.items() if FLOP.match(component["master"])}
    faults = [f"{name} ({components[name]['master']}) is no scan flop"
              for name in sorted(flops) if not SCAN_FLOP.match(components[name]["master"])]

    def reaches_port(net, port):
        while net is not None:
            driver = drivers.get(net)
            if driver is None:
                return False
            component, pin = driver
            if component == "PIN":
                return pin == port
            if not PASS_THROUGH.match(components[component]["master"]):
                return False
            inputs = [term for term, record in masters[components[component]["master"]]["pins"].items()
                      if record["direction"] == "INPUT" and record["use"] == "SIGNAL"]
            net = net_of.get((component, inputs[0])) if inputs else None
        return False

    for name in sorted(flops):
        if SCAN_FLOP.match(components[name]["master"]) and not reaches_port(net_of.get((name, "SE")), "scan_en"):
            faults.append(f"{name} SE is not driven from scan_en")

    on_chain = set()
    chain_nets = set()
    chains = []
    for port in sorted(pin for pin in design["pins"] if re.fullmatch(r"scan_in(\[\d+\])?", pin)):
        net = design["pins"][port]["net"]
        length = 0
        last = None
        first = True
        while True:
            links, paths = next_links(net)
            lane = re.fullmatch(r"scan_in\[([0-7])\]", port)
            if first and lane and design["name"] == "dpd_actuator":
                if links != [("tile", f"u_lane{lane.group(1)}")]:
                    faults.append(f"chain from {port} does not enter u_lane{lane.group(1)} first")
            first = False
            if len(links) != 1:
                faults.append(f"chain from {port} forks or stops after {length} flops "
                              f"({len(links)} links from net {net})")
                break
            kind, target = links[0]
            chain_nets.update(paths[0])
            if kind == "port":
                chains.append((port, target, length))
                if last and SYNCHRONIZER_FIRST.search(last):
                    faults.append(f"chain from {port} ends on the synchronizer stage {last}")
                break
            if kind == "tile":
                net = net_of.get((target, "scan_out"))
                last = target
                continue
            if target in on_chain:
                faults.append(f"{target} is on two chains")
                break
            on_chain.add(target)
            length += 1
            last = target
            net = net_of.get((target, "QN")) or net_of.get((target, "Q"))
    missing = {name for name in flops if SCAN_FLOP.match(components[name]["master"])} - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    summary = ", ".join(f"{start} to {end} {length}" for start, end, length in chains)
    report("scan chains", faults, f"{len(on_chain)} flops on {len(chains)} chains: {summary}")
    return chain_nets


def check_spares(design, masters, expected, window, chain_nets):
    components = design["components"]
    net_of = {}
    for net, record in design["nets"].items():
        for term in record["terms"]:
            net_of[term] = net
    planned = {role: master + SPARE_FLAVOUR for role, master in SPARE_GROUP}
    faults = [f"{name} stands twice in the DEF" for name in design["duplicates"] if name.startswith("spare_")]

    # Groups by number
    groups = defaultdict(dict)
    for name in sorted(components):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in planned:
            faults.append(f"{name} belongs to no group")
            continue
        groups[int(match.group(1))][match.group(2)] = name
    numbers = sorted(groups)
    if len(numbers) != expected:
        faults.append(f"{len(numbers)} groups, {expected} expected")
    elif numbers != list(range(expected)):
        faults.append(f"groups numbered {', '.join(f'{number:02d}' for number in numbers)}, "
                      f"not 00 to {expected - 1:02d}")

    def pins_of(name, direction):
        master = masters.get(components[name]["master"])
        if master is None:
            return []
        return [pin for pin, record in master["pins"].items()
                if record["direction"] == direction and record["use"] not in ("POWER", "GROUND")]

    complete = []
    for number in numbers:
        prefix = f"spare_{number:02d}"
        members = groups[number]
        whole = True
        for role, master in planned.items():
            name = members.get(role)
            if name is None:
                faults.append(f"{prefix} has no {role}")
                whole = False
            elif components[name]["master"] != master:
                faults.append(f"{name} is a {components[name]['master']}, planned {master}")
                whole = False
        if whole:
            complete.append(number)

        # Tie net and open outputs
        low = f"{prefix}_low"
        wanted = set()
        if "tie" in members:
            wanted.add((members["tie"], "L"))
            if net_of.get((members["tie"], "L")) != low:
                faults.append(f"{members['tie']} L does not drive {low}")
        for role, name in members.items():
            if role == "tie":
                continue
            for pin in pins_of(name, "INPUT"):
                wanted.add((name, pin))
                net = net_of.get((name, pin))
                if net != low:
                    faults.append(f"{name} {pin} is {'on ' + net if net else 'open'}, not on {low}")
            for pin in pins_of(name, "OUTPUT"):
                net = net_of.get((name, pin))
                others = len(design["nets"][net]["terms"]) - 1 if net else 0
                if others:
                    faults.append(f"{name} {pin} drives {net}, which has {others} other pins")
        if low not in design["nets"]:
            faults.append(f"{prefix} has no net {low}")
        else:
            extra = [f"{component} {pin}" for component, pin in design["nets"][low]["terms"]
                     if (component, pin) not in wanted]
            if extra:
                faults.append(f"{low} also reaches {', '.join(extra)}")

    # Placement, flip-flops and scan
    spares = [name for number in numbers for name in groups[number].values()]
    for name in spares:
        component = components[name]
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status'] or 'not placed'}, not FIXED")
        if FLOP.match(component["master"]):
            faults.append(f"{name} is a flip-flop ({component['master']})")
        master = masters.get(component["master"])
        for pin in master["pins"] if master else []:
            net = net_of.get((name, pin))
            if net in chain_nets:
                faults.append(f"{name} {pin} is on the scan chain net {net}")

    # Register-access window
    window_text = ""
    if window:
        inside = [name for name, component in components.items()
                  if component["status"] == "FIXED" and fnmatch.fnmatchcase(name, window)]
        if not inside:
            faults.append(f"no FIXED instance matches {window}")
        else:
            boxes = [box_of(components[name], masters) for name in inside]
            box = [min(b[0] for b in boxes), min(b[1] for b in boxes),
                   max(b[2] for b in boxes), max(b[3] for b in boxes)]
            held = []
            for number in complete:
                if any(components[name]["placed"] is None for name in groups[number].values()):
                    continue
                cells = [box_of(components[name], masters) for name in groups[number].values()]
                if (min(b[0] for b in cells) >= box[0] and min(b[1] for b in cells) >= box[1]
                        and max(b[2] for b in cells) <= box[2] and max(b[3] for b in cells) <= box[3]):
                    held.append(f"{number:02d}")
            where = (f"the window of {len(inside)} instances {window} ({box[0]:.3f} {box[1]:.3f} "
                     f"{box[2]:.3f} {box[3]:.3f} um)")
            if not held:
                faults.append(f"no group lies wholly inside {where}")
            window_text = f", group {' and '.join(held)} inside {where}"

    # Figures
    def size(component):
        width, height = masters[component["master"]]["size"]
        return width * height
    spare_area = sum(size(components[name]) for name in spares if components[name]["master"] in masters)
    cell_area = sum(size(component) for name, component in components.items()
                    if is_cell(component, masters) and not PHYSICAL.match(component["master"])
                    and not name.startswith("spare_"))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    figures_text = (f"{len(numbers)} groups of {len(SPARE_GROUP)}, {len(spares)} cells, {spare_area:.1f} um2, "
                    f"{share:.2f}% of the standard-cell area without them ({cell_area:.1f} um2)")
    report("spares", faults, f"{figures_text}, each complete, tied low, with open outputs, FIXED "
                             f"and off the scan chains{window_text}")


def check_layers(design, settings):
    name = design["name"]
    top = int(TOP_LAYER[name][1:])
    faults = []
    text = open(settings).read()
    for variable in ("signal_layers", "clock_layers"):
        match = re.search(rf"^set {variable}\s+M(\d+)-M(\d+)", text, re.M)
        if not match:
            faults.append(f"{settings} sets no {variable}")
        elif int(match.group(2)) > top:
            faults.append(f"{settings} gives {variable} up to M{match.group(2)}")
    for port, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if int(layer[1:]) > top:
                faults.append(f"port {port} on {layer}")
    for net, record in design["nets"].items():
        for layer in record["layers"]:
            if int(layer[1:]) > top:
                faults.append(f"net {net} routed on {layer}")
    report("routing layers", faults, f"signals on M{top} at most")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of one level")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage")
    parser.add_argument("--settings", required=True, help="the level's setup.tcl")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--spare-groups", type=int, required=True, help="number of spare groups")
    parser.add_argument("--spare-window", help="instance pattern whose FIXED cells frame one spare group")
    parser.add_argument("--sram-macro", default=SRAM_MACRO, help="master of the capture SRAMs")
    parser.add_argument("--sram-column", type=float, default=SRAM_COLUMN,
                        help="width in um of an SRAM column, the SRAM and the wiring strip on its pin side")
    parser.add_argument("--die-area-max", type=float, help="largest die area in um2")
    parser.add_argument("--west-single", choices=("outer", "inner"),
                        help="SRAMs in two columns at each end, stacked flush with the core's south and "
                             "north edges, and the single west SRAM at the north edge of this column")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    design = read_def(arguments.placed)
    floorplan = read_def(arguments.floorplan) if arguments.floorplan else None
    die = design["die"]
    print(f"{design['name']}: {arguments.placed}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    check_utilization(design, floorplan, masters)
    check_outline(design, arguments)
    check_channels(design, masters, arguments)
    check_keepouts(design, masters, arguments)
    check_pin_sides(design, masters, arguments)
    check_macros(design, masters, arguments)
    check_sram_places(design, masters, arguments)
    chain_nets = check_scan(design, masters)
    check_spares(design, masters, arguments.spare_groups, arguments.spare_window, chain_nets)
    check_layers(design, arguments.settings)

    if failures:
        print(f"{design['name']}: {len(failures)} checks failed: {', '.join(failures)}")
        print("CHECK FAIL")
        return 1
    print(f"{design['name']}: all checks passed")
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, AttributeError, ValueError, IndexError) as error:
        print(f"error: {type(error).__name__} {error}")
        print("CHECK FAIL")
        sys.exit(1)
