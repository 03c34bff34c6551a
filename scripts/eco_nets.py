#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_nets.py : nets of the routed top that the ECO needs
# ---------------------------------------------------------------------------

import argparse
import glob
import gzip
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the routed top's netlist")
parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
parser.add_argument("--out", required=True, help="Tcl file of net and pin names")
args = parser.parse_args()

sys.setrecursionlimit(100000)

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

COMMAND = "u_dsp_regs.u_command"
ADDRESS_LOW = 32
WRITE = 46
DATA_CLEAR = 6
ERROR = "u_dsp_regs.u_response.g_group[1].stored[32]"
DONE = "u_capture.done"
SEQUENCE = "u_dsp_regs.state"

# ---------------------------------------------------------------------------
# Cells and netlist
# ---------------------------------------------------------------------------


def cell_functions(folder):
    functions = {}
    for path in sorted(glob.glob(f"{folder}/asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[match.group(1)] = pins
    return functions


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


functions = cell_functions(args.liberty)
instances = read_netlist(args.netlist)
if not functions or not instances:
    sys.exit("error: no cell functions or no instances read")

FLOP = re.compile(r"^(SDF|DFF)")


def register(prefix):
    """The flip-flop whose name is prefix plus synthesis's suffix."""
    found = [name for name in instances if name == prefix or name.startswith(prefix + "$")]
    if len(found) != 1 or not FLOP.match(instances[found[0]][0]):
        sys.exit(f"error: {len(found)} registers named {prefix}")
    return found[0]


# ---------------------------------------------------------------------------
# Simulation from the register outputs
# ---------------------------------------------------------------------------

drivers = {}
for name, (cell, pins) in instances.items():
    outputs = set(functions.get(cell, {})) | ({"QN", "Q"} if FLOP.match(cell) else set())
    for pin, net in pins.items():
        if pin in outputs:
            drivers[net] = (name, pin)

random.seed(1)

# Addresses near the register map, and single bits set above it, so that
# every decode of the high bits sees both values.
addresses = []
for index in range(PATTERNS):
    kind = index % 4
    if kind == 0:
        addresses.append(random.getrandbits(3))
    elif kind == 1:
        addresses.append(random.getrandbits(3) | (1 << random.randrange(3, 14)))
    else:
        addresses.append(random.getrandbits(14))


def column(values, bit):
    word = 0
    for index, value in enumerate(values):
        if value >> bit & 1:
            word |= 1 << index
    return word


address = [column(addresses, bit) for bit in range(14)]
held = {register(f"{COMMAND}.g_group[1].stored[{ADDRESS_LOW + bit}]"): address[bit] for bit in range(14)}
registers = {}


def register_value(name):
    if name not in registers:
        registers[name] = held.get(name, random.getrandbits(PATTERNS))
    return registers[name]


values = {}


def evaluate(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    if text in ("0", "VSS"):
        return 0
    if text in ("1", "VDD"):
        return MASK
    return eval(text, {"VDD": MASK, "VSS": 0}, inputs) & MASK


def value(net):
    if net in values:
        return values[net]
    if net == "1'b0":
        return 0
    if net == "1'b1":
        return MASK
    if net not in drivers:
        values[net] = random.getrandbits(PATTERNS)
        return values[net]
    name, pin = drivers[net]
    cell, pins = instances[name]
    if FLOP.match(cell):
        stored = register_value(name)
        result = stored if pin == "Q" else ~stored & MASK
    else:
        function = functions[cell][pin]
        names = set(re.findall(r"[A-Za-z_]\w*", function)) - {"VDD", "VSS"}
        result = evaluate(function, {input_pin: value(pins[input_pin]) for input_pin in names})
    values[net] = result
    return result


for net in list(drivers):
    value(net)

# ---------------------------------------------------------------------------
# Wanted functions
# ---------------------------------------------------------------------------

write = register_value(register(f"{COMMAND}.g_group[1].stored[{WRITE}]"))
sequence = [register_value(register(f"{SEQUENCE}[{bit}]")) for bit in range(2)]
high_zero = MASK
for bit in range(3, 14):
    high_zero &= ~address[bit] & MASK

wanted = {
    "address_high_zero": high_zero,
    "address_state_low": address[0] & ~address[1] & ~address[2] & MASK,
    "sequence0": sequence[0],
    "sequence1": sequence[1],
    "command_write": write,
}


def candidates(function):
    found = [net for net, word in values.items() if word == function and net in drivers]
    # The gate's own output ahead of the buffers that repair added
    return sorted(found, key=lambda net: (instances[drivers[net][0]][0].startswith("BUF"), net))


nets = {}
for role, function in wanted.items():
    found = candidates(function)
    if not found:
        sys.exit(f"error: no net of the routed top carries {role}")
    nets[role] = found[0]
    print(f"{role}: {found[0]} ({len(found)} nets carry it)")

data = register(f"{COMMAND}.g_group[0].stored[{DATA_CLEAR}]")
if "QN" not in instances[data][1]:
    sys.exit(f"error: {data} has no QN output")
nets["data_clear_n"] = instances[data][1]["QN"]
print(f"data_clear_n: {nets['data_clear_n']}")

# The done flop's next state is an AOI21 whose first term holds the flop,
# ~((~done & ~end) | B). Its pin on ~done is where the clear enters.
# Hold repair may have put buffers between the gate and the flop.
done = register(DONE)
done_next = instances[done][1]["D"]
gate, gate_pin = drivers[done_next]
cell, pins = instances[gate]
while re.match(r"^(BUF|HB)", cell):
    gate, gate_pin = drivers[pins["A"]]
    cell, pins = instances[gate]
if not cell.startswith("AOI21"):
    sys.exit(f"error: the next state of {done} comes from {cell}, not an AOI21")
done_n = ~register_value(done) & MASK
held_pins = [pin for pin in ("A1", "A2") if value(pins[pin]) == done_n]
if len(held_pins) != 1:
    sys.exit(f"error: {gate} has {len(held_pins)} inputs on the inverted done flop")

error = register(ERROR)

with open(args.out, "w") as file:
    file.write(f"# Written by scripts/eco_nets.py from {args.netlist}\n")
    for role, net in nets.items():
        file.write(f"set eco_net({role}) {{{net}}}\n")
    file.write(f"set eco_done_gate {{{gate}}}\n")
    file.write(f"set eco_done_pin {held_pins[0]}\n")
    file.write(f"set eco_error_flop {{{error}}}\n")
print(f"done: {gate}/{held_pins[0]} holds the flop; error flop {error}")
