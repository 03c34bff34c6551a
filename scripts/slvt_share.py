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
    """Standard cells, SLVT cells, spares and SLVT spares of a module, with
    its blocks. Every kit cell counts but taps, fill and decap: logic,
    flip-flops, clock gates, clock and repair buffers and tie cells. Spare
    cells count apart, and macros do not count."""
    if name in totals:
        return totals[name]
    sums = [0, 0, 0, 0]
    own = [0, 0, 0, 0]
    for master, instance, _ in modules[name].instances:
        kit_cell = netlist.CELL.match(master)
        if kit_cell and not netlist.PHYSICAL.match(master):
            spare = 2 if instance.startswith("spare_") else 0
            own[spare] += 1
            own[spare + 1] += kit_cell.group(1) == "SL"
        elif master in modules:
            sums = [total + block for total, block in zip(sums, count(master))]
        elif not kit_cell and master not in arguments.macro:
            raise netlist.NetlistError(f"{instance} is a {master}, whose netlist is not given")
    levels.append((name, *own))
    totals[name] = tuple(total + value for total, value in zip(sums, own))
    return totals[name]


try:
    modules = netlist.read(arguments.netlists)
    levels = []
    totals = {}
    hierarchy = count(netlist.top_of(modules))
except netlist.NetlistError as error:
    print(f"error: {error}")
    print("CHECK FAIL")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# The share is judged without the spare cells, which are all LVT until an
# ECO uses them, and is given with them as well.
failures = []
figures = []
rows = levels + ([("hierarchy", *hierarchy)] if len(levels) > 1 else [])
for name, level_cells, level_slvt, spares, spare_slvt in rows:
    share = 100.0 * level_slvt / level_cells if level_cells else 100.0
    with_spares = level_cells + spares
    share_with_spares = 100.0 * (level_slvt + spare_slvt) / with_spares if with_spares else 100.0
    print(f"{name:14s} {level_slvt:8d} of {level_cells:8d} standard cells SLVT  {share:6.2f}%   "
          f"{spares:5d} spares ({spare_slvt} SLVT), {share_with_spares:6.2f}% with them")
    figures += [(f"slvt_cells_{name}", level_slvt), (f"cells_{name}", level_cells),
                (f"slvt_share_{name}", f"{share:.2f}"), (f"spare_cells_{name}", spares),
                (f"slvt_share_with_spares_{name}", f"{share_with_spares:.2f}")]
    if share > LIMIT:
        failures.append(f"{name}: {share:.2f}% of standard cells SLVT, over {LIMIT:.0f}%")

for name, value in figures:
    print(f"FIGURE {name} {value}")
for failure in failures:
    print(f"fail: {failure}")
print("CHECK FAIL" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
