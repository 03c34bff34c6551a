#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# wrap_block.py : one block inside a wrapper with its ports
# ---------------------------------------------------------------------------

import argparse

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the block's netlist")
parser.add_argument("--name", required=True, help="module name of the wrapper")
parser.add_argument("--instance", default="u_block")
parser.add_argument("--verilog", required=True, help="wrapper netlist to write")
parser.add_argument("--spef", required=True, help="wrapper parasitics to write")
arguments = parser.parse_args()

modules = netlist.read([arguments.netlist])
block = netlist.top_of(modules)
ports = modules[block].ports

# Netlist
def index(bit):
    return bit[bit.rindex("[") + 1:-1]


declarations = []
for port, (direction, port_bits) in ports.items():
    width = f"[{index(port_bits[0])}:{index(port_bits[-1])}] " if port_bits != [port] else ""
    declarations.append(f" {direction} {width}{port};")
connections = ",\n    ".join(f".{port}({port})" for port in ports)

with open(arguments.verilog, "w") as file:
    file.write(f"module {arguments.name} ({', '.join(ports)});\n")
    file.write("\n".join(declarations) + "\n\n")
    file.write(f" {block} {arguments.instance} ({connections});\nendmodule\n")

# Each port of the wrapper joins the block's pin by a wire of no length, so
# that every net of the hierarchy has parasitics and the wrapper times as
# the block alone.
with open(arguments.spef, "w") as file:
    file.write('*SPEF "ieee 1481-1999"\n'
               f'*DESIGN "{arguments.name}"\n'
               '*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n'
               '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n'
               '*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
               '*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n')
    for port, (direction, port_bits) in ports.items():
        side = "I" if direction == "input" else "O"
        for bit in port_bits:
            pin = f"{arguments.instance}:{bit}"
            file.write(f"\n*D_NET {bit} 0\n*CONN\n*P {bit} {side}\n*I {pin} {side}\n"
                       f"*CAP\n1 {bit} 0\n*RES\n1 {bit} {pin} 0.001\n*END\n")
