#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# utilization.py : utilization of a level against its start figure
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

START = {"dpd_lane": 58.0, "dpd_actuator": 52.0}
# The core is sized in whole rows and sites, so the start may come out up
# to half a point above the plan.
ALLOWANCE = 0.5
ROW_HEIGHT = 0.27
BLOCK = "dpd_lane"

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
parser.add_argument("--def", dest="layout", required=True, help="DEF of a later stage")
parser.add_argument("--lef", action="append", required=True, help="LEF of cells, macros and blocks")
arguments = parser.parse_args()


class LayoutError(Exception):
    pass


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

def read_lefs(paths):
    """Class and size of every macro."""
    masters = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = masters.setdefault(words[1], {"class": "", "size": None})
            elif master is not None and words[:1] == ["CLASS"] and not master["class"]:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[:1] == ["SIZE"]:
                master["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    text = open(path).read()
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (name and scale and components):
        raise LayoutError(f"{path} has no DESIGN, UNITS or COMPONENTS")
    scale = float(scale.group(1))
    rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    placed = []
    for statement in components.group(2).split(";")[:-1]:
        match = re.fullmatch(r"\s*- (\S+) (\S+)(?: \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+))?.*",
                             statement.replace("\n", " "))
        if not match:
            raise LayoutError(f"{path}: unread component {statement.strip()[:80]}")
        where = (int(match.group(3)) / scale, int(match.group(4)) / scale) if match.group(3) else None
        placed.append((match.group(2), where, match.group(5)))
    if len(placed) != int(components.group(1)):
        raise LayoutError(f"{path}: {len(placed)} components read of {components.group(1)}")
    if not rows:
        raise LayoutError(f"{path} has no rows")
    return name.group(1), rows, placed


# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

def size_of(master):
    if master not in masters or masters[master]["size"] is None:
        raise LayoutError(f"no LEF gives the size of {master}")
    return masters[master]["size"]


def box_of(master, where, orient):
    width, height = size_of(master)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (where[0], where[1], where[0] + width, where[1] + height)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def utilization(path):
    """Design name, cell and SRAM area, region area and utilization. Cells
    are the standard cells less taps, fill and decap. The region is the
    core less the bounding box of each row of tiles, so in the tile it is
    the whole core."""
    design, rows, placed = read_def(path)
    boxes = [(x, y, right, y + ROW_HEIGHT) for x, y, right in rows]
    cells = macros = 0.0
    tiles = defaultdict(list)
    for master, where, orient in placed:
        kind = masters.get(master, {"class": ""})["class"]
        width, height = size_of(master)
        if kind.startswith("CORE") and not kind.endswith(("SPACER", "WELLTAP")):
            cells += width * height
        elif kind.startswith("BLOCK"):
            if where is None:
                raise LayoutError(f"{path}: a {master} is not placed")
            boxes.append(box_of(master, where, orient))
            if master == BLOCK:
                tiles[where[1]].append(boxes[-1])
            else:
                macros += width * height
        elif not kind.startswith("CORE"):
            raise LayoutError(f"{path}: {master} has class '{kind}'")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    tile_rows = [(min(box[0] for box in row), y, max(box[2] for box in row), max(box[3] for box in row))
                 for y, row in tiles.items()]
    region = area(core) - sum(area(row) for row in tile_rows)
    return design, cells, macros, region, 100.0 * (cells + macros) / region


try:
    masters = read_lefs(arguments.lef)
    design, cells, macros, region, start = utilization(arguments.floorplan)
    later_design, later_cells, later_macros, later_region, later = utilization(arguments.layout)
    if later_design != design or design not in START:
        raise LayoutError(f"the DEFs hold {design} and {later_design}, not one planned level")
except (LayoutError, OSError) as error:
    print(f"error: {error}")
    print("CHECK FAIL")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

planned = START[design]
region_name = "core" if design == BLOCK else "top region"
print(f"{design}: {region_name} {region:.1f} um2, planned start {planned:.1f}%")
print(f"  {'floorplan':10s} cells {cells:9.1f} um2  SRAMs {macros:8.1f} um2  {start:5.1f}%")
print(f"  {'later':10s} cells {later_cells:9.1f} um2  SRAMs {later_macros:8.1f} um2  {later:5.1f}%  "
      f"{later - planned:+.1f} points against the start")
print(f"FIGURE utilization_start_{design} {planned:.1f}")
print(f"FIGURE utilization_floorplan_{design} {start:.2f}")
print(f"FIGURE utilization_{design} {later:.2f}")
failed = start > planned + ALLOWANCE
if failed:
    print(f"fail: {design} starts at {start:.2f}%, over {planned + ALLOWANCE:.1f}%")
print("CHECK FAIL" if failed else "CHECK PASS")
sys.exit(1 if failed else 0)
