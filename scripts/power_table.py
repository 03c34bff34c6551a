#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_table.py : power by group, and agreement with sign-off
# ---------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
from collections import OrderedDict

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

table = commands.add_parser("table", help="group table of one run")
table.add_argument("run", help="folder of the power session")
table.add_argument("--tile-mw", type=float, default=None, help="power of each tile, from its own run")
table.add_argument("--sram-mw", type=float, default=3.0, help="power added to each SRAM")
table.add_argument("--max-unannotated-pct", type=float, default=1.0)

compare = commands.add_parser("compare", help="a run against the sign-off instance list")
compare.add_argument("run", help="folder of the power session")
compare.add_argument("--reference", required=True, help="sign-off per-instance list")
compare.add_argument("--reference-mw", type=float, required=True, help="sign-off power_mw")
compare.add_argument("--tile-mw", type=float, default=None)
compare.add_argument("--reference-tile-mw", type=float, default=None)
compare.add_argument("--sram-mw", type=float, default=3.0)
compare.add_argument("--tolerance-pct", type=float, required=True, help="on the total")
compare.add_argument("--group-tolerance-pct", type=float, required=True, help="on each group")
compare.add_argument("--floor-uw", type=float, required=True, help="a group may differ by this much in any case")
compare.add_argument("--max-unannotated-pct", type=float, required=True)
arguments = parser.parse_args()


def stop(message):
    print(f"fail: {message}")
    print("CHECK FAIL")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_instances(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        stop(f"{path} lists no instances")
    for row in rows:
        try:
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[key] = float(row[key])
        except (KeyError, TypeError, ValueError):
            stop(f"{path}: unreadable line for {row.get('instance')}")
    return rows


def read_figures(run):
    path = f"{run}/power.log"
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    figures = {}
    verdict = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                figures[fields[1]] = float(fields[2])
            elif line.strip() in ("CHECK PASS", "CHECK FAIL"):
                verdict = line.strip()
    if verdict != "CHECK PASS":
        stop(f"the power session in {run} ended with {verdict or 'no verdict'}")
    for name in ("pins", "unannotated_pct"):
        if name not in figures:
            stop(f"{path} gives no FIGURE {name}")
    return figures


def check_annotation(figures, limit):
    share = figures["unannotated_pct"]
    print(f"FIGURE unannotated_pct {share:.3f}")
    if share > limit:
        stop(f"{share:.2f}% of {figures['pins']:.0f} pins have no activity of their own, over {limit}%")


# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# The flow's names: clkbuf from the tree builder and clock_trunk, clock_tap,
# clock_gates and clock_plain from the top's trunk; clock_delay from the
# top's balance; rebuffer, load_slew, max_length and split from repair,
# remap for logic that repair rebuilt; hold from hold repair; NAME_bufferN
# on ports; spare_ for the spare groups.
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clock_trunk|clock_tap|clock_gates|clock_plain)")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|split|wire)\d")


def group_of(row, place):
    name, cell, role = row["instance"], row["cell"], row["role"]
    if role == "register":
        return "scan flops"
    if role == "gate":
        return "clock gates"
    if role == "macro":
        return "tiles" if cell == "dpd_lane" else "SRAMs" if cell.startswith("fakeram") else f"macro {cell}"
    if role == "physical":
        return "taps and fillers"
    if CLOCK_TREE.match(name):
        return "clock tree buffers"
    if name.startswith("clock_delay"):
        return "clock balance delay cells"
    if REPAIR.match(name):
        return "repair buffers"
    if re.match(r"^remap\d", name):
        return "repair logic"
    if re.match(r"^\w+_buffer\d+$", name):
        return "port buffers"
    if name.startswith("hold"):
        return f"hold buffers, {place}"
    if name.startswith("spare_"):
        return "spare cells"
    return f"logic, {place}"


def threshold_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else "macro"


ORDER = ["scan flops", "clock tree buffers", "clock gates", "clock balance delay cells", "repair buffers",
         "repair logic", "port buffers", "hold buffers", "spare cells", "logic", "taps and fillers", "tiles",
         "SRAMs", "macro"]


def sort_key(group):
    for index, head in enumerate(ORDER):
        if group.startswith(head):
            return (index, group)
    return (len(ORDER), group)


# A tile stands for its own figure alone. The timer also charges it with
# the switching of the nets that it drives, which its own run carries as
# its output loads, so that share is printed and left out.
def summarize(rows, places, tile_mw, sram_mw):
    groups = {}
    thresholds = {}
    driven = 0.0
    for row in rows:
        group = group_of(row, places.get(row["instance"], "not in the layout"))
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        if group == "tiles":
            driven += row["total_w"] * 1e3
            entry[4] += tile_mw
            continue
        entry[1] += row["internal_w"] * 1e3
        entry[2] += row["switching_w"] * 1e3
        entry[3] += row["leakage_w"] * 1e3
        entry[4] += row["total_w"] * 1e3
        if group == "SRAMs":
            entry[4] += sram_mw
        if row["role"] != "physical":
            vt = thresholds.setdefault(threshold_of(row["cell"]), [0, 0.0, 0.0])
            vt[0] += 1
            vt[1] += row["leakage_w"] * 1e3
            vt[2] += row["total_w"] * 1e3
    if driven:
        print(f"note: {driven:.4f} mW on the nets that the tiles drive is left out, as their own figures carry it")
    return OrderedDict(sorted(groups.items(), key=lambda item: sort_key(item[0]))), thresholds


def print_groups(groups, thresholds, title):
    total = [sum(entry[index] for entry in groups.values()) for index in range(5)]
    width = max(len(group) for group in groups) + 2
    print(title)
    print(f"{'group':<{width}}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total mW':>11}{'share':>8}")
    for group, entry in groups.items():
        print(f"{group:<{width}}{entry[0]:>8}{entry[1]:>11.4f}{entry[2]:>11.4f}{entry[3]:>11.4f}{entry[4]:>11.4f}"
              f"{100 * entry[4] / total[4]:>7.1f}%")
    print(f"{'total':<{width}}{total[0]:>8}{total[1]:>11.4f}{total[2]:>11.4f}{total[3]:>11.4f}{total[4]:>11.4f}")
    print()
    print(f"{'threshold':<{width}}{'cells':>8}{'leakage':>11}{'total mW':>11}")
    for vt in ("R", "L", "SL", "macro"):
        if vt in thresholds or vt != "macro":
            count, leakage, power = thresholds.get(vt, [0, 0.0, 0.0])
            print(f"{vt:<{width}}{count:>8}{leakage:>11.4f}{power:>11.4f}")
    print()
    return total


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def fixed_figures(rows, tile_mw, sram_mw):
    tiles = sum(1 for row in rows if row["cell"] == "dpd_lane")
    srams = sum(1 for row in rows if row["cell"].startswith("fakeram"))
    if tiles and tile_mw is None:
        stop("the level holds tiles, but no tile power was given")
    return tiles * (tile_mw or 0.0), srams * sram_mw


if arguments.command == "table":
    figures = read_figures(arguments.run)
    check_annotation(figures, arguments.max_unannotated_pct)
    rows = read_instances(f"{arguments.run}/instances.tsv")
    places = {row["instance"]: row["place"] for row in rows}
    tiles_mw, srams_mw = fixed_figures(rows, arguments.tile_mw, arguments.sram_mw)
    groups, thresholds = summarize(rows, places, arguments.tile_mw or 0.0, arguments.sram_mw)
    total = print_groups(groups, thresholds, "Power by group")
    print(f"FIGURE cells_mw {total[4] - tiles_mw - srams_mw:.4f}")
    if tiles_mw:
        print(f"FIGURE tiles_mw {tiles_mw:.4f}")
    if srams_mw:
        print(f"FIGURE srams_added_mw {srams_mw:.4f}")
    print(f"FIGURE power_mw {total[4]:.4f}")
    print("CHECK PASS")
    sys.exit(0)

# ---------------------------------------------------------------------------
# Agreement
# ---------------------------------------------------------------------------

figures = read_figures(arguments.run)
check_annotation(figures, arguments.max_unannotated_pct)
ours = read_instances(f"{arguments.run}/instances.tsv")
reference = read_instances(arguments.reference)
places = {row["instance"]: row["place"] for row in ours}
roles = {row["instance"]: row["role"] for row in ours}

# The sign-off list takes the roles and places of the same instances here.
missing = [row["instance"] for row in reference if row["instance"] not in roles]
if missing:
    stop(f"{len(missing)} sign-off instances are not in the layout, such as {missing[0]}")
for row in reference:
    row["role"] = roles[row["instance"]]

our_tiles_mw, _ = fixed_figures(ours, arguments.tile_mw, arguments.sram_mw)
reference_tiles_mw, _ = fixed_figures(reference, arguments.reference_tile_mw, arguments.sram_mw)
our_groups, our_thresholds = summarize(ours, places, arguments.tile_mw or 0.0, arguments.sram_mw)
reference_groups, _ = summarize(reference, places, arguments.reference_tile_mw or 0.0, arguments.sram_mw)
our_total = print_groups(our_groups, our_thresholds, "Power by group")[4]
reference_total = sum(entry[4] for entry in reference_groups.values())

# The sign-off list must add up to its own figure.
if abs(reference_total - arguments.reference_mw) > 0.001 * arguments.reference_mw:
    stop(f"the sign-off list adds up to {reference_total:.4f} mW, not its figure {arguments.reference_mw} mW")

faults = []
width = max(len(group) for group in our_groups) + 2
print("Against sign-off")
print(f"{'group':<{width}}{'here mW':>11}{'sign-off':>11}{'difference':>12}{'limit':>9}")
for group in sorted(set(our_groups) | set(reference_groups), key=sort_key):
    here = our_groups.get(group, [0, 0, 0, 0, 0.0])[4]
    there = reference_groups.get(group, [0, 0, 0, 0, 0.0])[4]
    limit = max(arguments.group_tolerance_pct / 100 * abs(there), arguments.floor_uw / 1000)
    difference = here - there
    mark = "" if abs(difference) <= limit else "  over"
    print(f"{group:<{width}}{here:>11.4f}{there:>11.4f}{difference:>+12.4f}{limit:>9.4f}{mark}")
    if mark:
        faults.append(f"{group} differs by {difference:+.4f} mW, over {limit:.4f} mW")
difference_pct = 100 * (our_total - arguments.reference_mw) / arguments.reference_mw
print(f"{'total':<{width}}{our_total:>11.4f}{arguments.reference_mw:>11.4f}{our_total - arguments.reference_mw:>+12.4f}")
print()
print(f"FIGURE power_mw {our_total:.4f}")
print(f"FIGURE signoff_power_mw {arguments.reference_mw:.4f}")
print(f"FIGURE difference_pct {difference_pct:+.3f}")
if abs(difference_pct) > arguments.tolerance_pct:
    faults.append(f"the total differs from sign-off by {difference_pct:+.2f}%, over {arguments.tolerance_pct}%")
for fault in faults:
    print(f"fail: {fault}")
print("CHECK FAIL" if faults else "CHECK PASS")
sys.exit(1 if faults else 0)
