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
# to half a point off the plan.
ALLOWANCE = 0.5
ROW_HEIGHT = 0.27
BLOCK = "dpd_lane"

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
parser.add_argument("--def", dest="layout", required=True, help="DEF of a later stage")
parser.add_argument("--lef", action="append", required=True, help="LEF of cells, macros and blocks")
parser.add_argument("--band", type=float, default=None,
                    help="points either side of the planned start outside which the start fails, "
                         "whatever the routing (a speed grade at a fixed outline)")
parser.add_argument("--route-log", action="append", default=[],
                    help="log of a routing stage of the level, read for its violations and overflow")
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
        placed.append((match.group(1).replace("\\", ""), match.group(2), where, match.group(5)))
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
    """Design name, then the flow's figures: the area of every instance
    (cells and taps, SRAMs and tiles) and the core's area; then the top
    region's own: cell and SRAM area and the region's area. Cells leave out
    taps, fill and decap there, and the region is the core less the
    bounding box of each row of tiles, so in the tile it is the whole
    core. Spare cells are left out of every figure and summed apart."""
    design, rows, placed = read_def(path)
    boxes = [(x, y, right, y + ROW_HEIGHT) for x, y, right in rows]
    instances = cells = macros = spares = 0.0
    spare_count = 0
    tiles = defaultdict(list)
    for name, master, where, orient in placed:
        kind = masters.get(master, {"class": ""})["class"]
        width, height = size_of(master)
        if kind.startswith("CORE") and kind.endswith("SPACER"):
            continue
        if name.startswith("spare_") and kind.startswith("CORE"):
            spares += width * height
            spare_count += 1
            continue
        instances += width * height
        if kind.startswith("CORE") and not kind.endswith("WELLTAP"):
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
    return {"design": design, "instances": instances, "core": area(core),
            "flow": 100.0 * instances / area(core), "cells": cells, "macros": macros,
            "region": region, "own": 100.0 * (cells + macros) / region,
            "spares": spares, "spare_count": spare_count}


def with_spares(figures, spares):
    """The flow's figure and the region's with a spare area added."""
    return (100.0 * (figures["instances"] + spares) / figures["core"],
            100.0 * (figures["cells"] + figures["macros"] + spares) / figures["region"])


def routed_clean(paths):
    """Whether the routing logs show no router violation and no gcell edge
    short of tracks, with the lines that tell."""
    if not paths:
        raise LayoutError("no routing log given")
    lines = []
    for path in paths:
        text = open(path).read()
        violations = re.findall(r"^(?:route|eco): (\d+) violations left by the router$", text, re.M)
        if not violations:
            raise LayoutError(f"{path} has no count of router violations")
        short = re.findall(r"^route_global: .*, (\d+) gcell edges short of tracks$", text, re.M)
        lines.append(f"{path}: {violations[-1]} router violations"
                     + (f", {short[-1]} gcell edges short of tracks" if short else ""))
        if int(violations[-1]) or (short and int(short[-1])):
            return False, lines
    return True, lines


try:
    masters = read_lefs(arguments.lef)
    start = utilization(arguments.floorplan)
    later = utilization(arguments.layout)
    design = start["design"]
    if later["design"] != design or design not in START:
        raise LayoutError(f"the DEFs hold {design} and {later['design']}, not one planned level")
    clean, route_lines = routed_clean(arguments.route_log)
except (LayoutError, OSError) as error:
    print(f"error: {error}")
    print("CHECK FAIL")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# The start is the flow's figure at the floorplan: every instance over the
# core. A sparser start means a larger outline than planned and fails. A
# denser one stands once the level has routed with no violation and no
# gcell edge short of tracks.
# Spare cells are placed after the floorplan, so the start is judged
# without them. Their area in the later DEF is added to the floorplan's
# figures for the start with spares, which is reported only.
planned = START[design]
spares = later["spares"]
figures_with_spares = {"floorplan": with_spares(start, spares), "later": with_spares(later, spares)}
print(f"{design}: core {start['core']:.1f} um2, planned start {planned:.1f}% of the core")
print(f"  spares     {later['spare_count']} cells of {spares:.1f} um2 in the later DEF, "
      f"{start['spare_count']} in the floorplan")
for stage, figures in (("floorplan", start), ("later", later)):
    print(f"  {stage:10s} instances {figures['instances']:9.1f} um2  {figures['flow']:5.1f}% of the core, "
          f"{figures_with_spares[stage][0]:5.1f}% with the spares")
if design != BLOCK:
    for stage, figures in (("floorplan", start), ("later", later)):
        print(f"  {stage:10s} top region {figures['region']:.1f} um2, cells {figures['cells']:.1f} um2, "
              f"SRAMs {figures['macros']:.1f} um2, {figures['own']:5.1f}% of the region, "
              f"{figures_with_spares[stage][1]:5.1f}% with the spares")
for line in route_lines:
    print(f"  {line}")
print(f"FIGURE utilization_start_{design} {planned:.1f}")
print(f"FIGURE utilization_floorplan_{design} {start['flow']:.2f}")
print(f"FIGURE utilization_floorplan_with_spares_{design} {figures_with_spares['floorplan'][0]:.2f}")
print(f"FIGURE utilization_{design} {later['flow']:.2f}")
print(f"FIGURE utilization_with_spares_{design} {figures_with_spares['later'][0]:.2f}")
print(f"FIGURE spare_cells_{design} {later['spare_count']}")
print(f"FIGURE spare_area_{design} {spares:.1f}")
if design != BLOCK:
    print(f"FIGURE utilization_region_floorplan_{design} {start['own']:.2f}")
    print(f"FIGURE utilization_region_{design} {later['own']:.2f}")
    print(f"FIGURE utilization_region_with_spares_{design} {figures_with_spares['later'][1]:.2f}")

failed = False
if arguments.band is not None and abs(start["flow"] - planned) > arguments.band:
    print(f"fail: {design} starts at {start['flow']:.2f}%, outside {planned - arguments.band:.1f}% to "
          f"{planned + arguments.band:.1f}%, the band of a netlist that may be taken at this outline")
    failed = True
elif arguments.band is not None:
    print(f"{design} starts at {start['flow']:.2f}%, inside {planned - arguments.band:.1f}% to "
          f"{planned + arguments.band:.1f}%")
if start["flow"] < planned - ALLOWANCE:
    print(f"fail: {design} starts at {start['flow']:.2f}%, below {planned - ALLOWANCE:.1f}%, "
          f"so its outline is larger than planned")
    failed = True
elif start["flow"] > planned + ALLOWANCE and not clean:
    print(f"fail: {design} starts at {start['flow']:.2f}%, over {planned + ALLOWANCE:.1f}%, "
          f"and has not routed clean")
    failed = True
elif start["flow"] > planned + ALLOWANCE:
    print(f"{design} starts {start['flow'] - planned:+.2f} points over the plan and routed clean")
print("CHECK FAIL" if failed else "CHECK PASS")
sys.exit(1 if failed else 0)
