#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gated_share.py : share of flip-flops behind clock gates
# ---------------------------------------------------------------------------

import argparse
import sys

import netlist

LIMIT = 85.0

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
parser.add_argument("--macro", action="append", default=[], help="a master that holds no flip-flops")
arguments = parser.parse_args()


def tracer(module):
    """Follows a clock net back through buffers and inverters to what
    drives it: a clock gate, a port, or some other cell."""
    drivers, _ = netlist.connectivity(module, modules)
    pins_of = {name: pins for _, name, pins in module.instances}

    def source(net):
        net = netlist.resolve(module, net)
        for _ in range(1000):
            master, name, _ = drivers.get(net, ("none", net, None))
            if master == "port":
                return "port", name
            if netlist.CLOCK_GATE.match(master):
                return "gate", name
            if not netlist.PASS_THROUGH.match(master):
                return "other", f"{name} ({master})"
            net = netlist.resolve(module, pins_of[name]["A"][0])
        return "other", f"a loop at {net}"
    return source


def count(name):
    """Flip-flops, gated flip-flops, spare cells and spare flip-flops of a
    module with its blocks. A block whose clock pins all come from gates
    counts wholly as gated. Spare cells count apart, whatever they are."""
    if name in totals:
        return totals[name]
    module = modules[name]
    source = tracer(module)
    flops = gated = own_flops = own_gated = 0
    spares = spare_flops = own_spares = own_spare_flops = 0
    ungated = {"port": [], "other": []}
    for master, instance, pins in module.instances:
        if instance.startswith("spare_") and netlist.CELL.match(master):
            own_spares += 1
            own_spare_flops += bool(netlist.FLOP.match(master))
        elif netlist.FLOP.match(master):
            kind, driver = source(pins["CLK"][0])
            own_flops += 1
            own_gated += kind == "gate"
            if kind != "gate":
                ungated[kind].append(f"{instance} from {driver}")
        elif master in modules:
            block_flops, block_gated, block_spares, block_spare_flops = count(master)
            kinds = [source(nets[0])[0] for pin, nets in pins.items() if pin.startswith("clk")]
            flops += block_flops
            gated += block_flops if kinds and set(kinds) == {"gate"} else block_gated
            spares += block_spares
            spare_flops += block_spare_flops
        elif not netlist.CELL.match(master) and master not in arguments.macro:
            raise netlist.NetlistError(f"{instance} is a {master}, whose netlist is not given")
    for kind, what in (("port", "straight from a clock port"), ("other", "from logic")):
        if ungated[kind]:
            print(f"note: {len(ungated[kind])} flip-flops of {name} are clocked {what}, "
                  f"such as {ungated[kind][0]}")
    levels.append((name, own_flops, own_gated, own_spares, own_spare_flops))
    totals[name] = (flops + own_flops, gated + own_gated, spares + own_spares, spare_flops + own_spare_flops)
    return totals[name]


try:
    modules = netlist.read(arguments.netlists)
    levels = []
    totals = {}
    hierarchy = count(netlist.top_of(modules))
except (netlist.NetlistError, KeyError, IndexError) as error:
    print(f"error: {error}")
    print("CHECK FAIL")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# The share is judged without the spare cells. Their flip-flops, of which
# the spare groups hold none, would count as ungated in the share with them.
failures = []
figures = []
rows = levels + ([("hierarchy", *hierarchy)] if len(levels) > 1 else [])
for name, level_flops, level_gated, spares, spare_flops in rows:
    share = 100.0 * level_gated / level_flops if level_flops else 0.0
    with_spares = level_flops + spare_flops
    share_with_spares = 100.0 * level_gated / with_spares if with_spares else 0.0
    print(f"{name:14s} {level_gated:8d} of {level_flops:8d} flip-flops behind clock gates  {share:6.2f}%   "
          f"{spares:5d} spares ({spare_flops} flip-flops), {share_with_spares:6.2f}% with them")
    figures += [(f"gated_flops_{name}", level_gated), (f"flops_{name}", level_flops),
                (f"gated_share_{name}", f"{share:.2f}"), (f"spare_cells_{name}", spares),
                (f"gated_share_with_spares_{name}", f"{share_with_spares:.2f}")]
    if share < LIMIT:
        failures.append(f"{name}: {share:.2f}% of flip-flops behind clock gates, under {LIMIT:.0f}%")

for name, value in figures:
    print(f"FIGURE {name} {value}")
for failure in failures:
    print(f"fail: {failure}")
print("CHECK FAIL" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
