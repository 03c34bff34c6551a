#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_share.py : share of SLVT cells by instance count
# ---------------------------------------------------------------------------

import argparse
import sys

import netlist

LIMIT = 32.0

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
parser.add_argument("--macro", action="append", default=[], help="a master that is not a standard cell")
arguments = parser.parse_args()


def count(name):
    """Standard cells and SLVT cells of a module, with its blocks. Every
    kit cell counts but taps, fill and decap: logic, flip-flops, clock
    gates, clock and repair buffers and tie cells. Macros do not count."""
    if name in totals:
        return totals[name]
    cells = slvt = own_cells = own_slvt = 0
    for master, instance, _ in modules[name].instances:
        kit_cell = netlist.CELL.match(master)
        if kit_cell and not netlist.PHYSICAL.match(master):
            own_cells += 1
            own_slvt += kit_cell.group(1) == "SL"
        elif master in modules:
            block_cells, block_slvt = count(master)
            cells += block_cells
            slvt += block_slvt
        elif not kit_cell and master not in arguments.macro:
            raise netlist.NetlistError(f"{instance} is a {master}, whose netlist is not given")
    levels.append((name, own_cells, own_slvt))
    totals[name] = (cells + own_cells, slvt + own_slvt)
    return totals[name]


try:
    modules = netlist.read(arguments.netlists)
    levels = []
    totals = {}
    cells, slvt = count(netlist.top_of(modules))
except netlist.NetlistError as error:
    print(f"error: {error}")
    print("CHECK FAIL")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

failures = []
figures = []
rows = levels + ([("hierarchy", cells, slvt)] if len(levels) > 1 else [])
for name, level_cells, level_slvt in rows:
    share = 100.0 * level_slvt / level_cells if level_cells else 100.0
    print(f"{name:14s} {level_slvt:8d} of {level_cells:8d} standard cells SLVT  {share:6.2f}%")
    figures += [(f"slvt_cells_{name}", level_slvt), (f"cells_{name}", level_cells),
                (f"slvt_share_{name}", f"{share:.2f}")]
    if share > LIMIT:
        failures.append(f"{name}: {share:.2f}% of standard cells SLVT, over {LIMIT:.0f}%")

for name, value in figures:
    print(f"FIGURE {name} {value}")
for failure in failures:
    print(f"fail: {failure}")
print("CHECK FAIL" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
