#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : shift a pattern through every scan chain
# ---------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
parser.add_argument("--cells", required=True, help="cell models written from Liberty")
parser.add_argument("--gate-model", required=True, help="model of one clock gate, copied for every ICG")
parser.add_argument("--model", action="append", default=[], help="model of a macro")
parser.add_argument("--clock", action="append", required=True, help="clock port, toggled at the period")
parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
parser.add_argument("--period-ns", type=float, default=10.0)
parser.add_argument("--work", required=True, help="scratch folder for the simulation")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
failures = []

TESTBENCH = """`timescale 1ns/1ps

module scan_shift_tb;

{declarations}

  logic [{top_bit}:0] pattern [{cycles}];

  {top} dut ({connections});

  initial begin
    $readmemb("{work}/pattern.mem", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge {clock});
      $display("OUT %b", {scan_out});
      {scan_in} = pattern[cycle];
    end
    $finish;
  end

endmodule
"""


class ChainBroken(Exception):
    pass


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def stop(message):
    print(f"error: {message}")
    print("CHECK FAIL")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Chains in the netlist
# ---------------------------------------------------------------------------

def next_elements(module, readers, pins_of, net):
    """Scan inputs, block scan pins and scan outputs that a net reaches
    through buffers and inverters, each with its polarity on the way."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for master, name, pin in readers.get(net, []):
            if master == "port" and name.startswith(SCAN_OUT):
                found.append(("port", name, inverted))
            elif netlist.PASS_THROUGH.match(master):
                output = netlist.resolve(module, pins_of[name]["Y"][0])
                stack.append((output, inverted ^ master.startswith("INV")))
            elif netlist.FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif master in modules and pin.startswith(SCAN_IN):
                found.append(("block", (name, master, pin), inverted))
    return found


def follow(module, readers, pins_of, start, passed):
    """Length and polarity of the chain from one scan input of a module.
    Its flops are added to passed."""
    net = netlist.resolve(module, start)
    ending = start.replace(SCAN_IN, SCAN_OUT)
    length = inverted = 0
    while True:
        found = next_elements(module, readers, pins_of, net)
        if len(found) != 1:
            where = ", ".join(str(element[1]) for element in found[:4]) or "nothing"
            raise ChainBroken(f"the chain from {start} reaches {where} after {length} flops")
        kind, element, step = found[0]
        inverted ^= step
        if kind == "port":
            if element != ending:
                raise ChainBroken(f"the chain from {start} ends at {element}, not {ending}")
            return length, inverted
        if kind == "flop":
            if element in passed:
                raise ChainBroken(f"the chain from {start} meets {element} a second time")
            passed.add(element)
            length += 1
            output = "QN" if "QN" in pins_of[element] else "Q"
            inverted ^= output == "QN"
            net = netlist.resolve(module, pins_of[element][output][0])
        else:
            instance, master, pin = element
            block_length, block_inverted = trace(master).get(pin, (None, 0))
            if block_length is None:
                raise ChainBroken(f"{instance} has no whole chain from its {pin}")
            length += block_length
            inverted ^= block_inverted
            ending_pin = pin.replace(SCAN_IN, SCAN_OUT)
            port = ending_pin.split("[")[0]
            bit = modules[master].ports[port][1].index(ending_pin)
            net = netlist.resolve(module, pins_of[instance][port][bit])


def trace(name):
    """Length and polarity of each chain of a module, by scan input bit;
    a broken chain has no length."""
    if name in traced:
        return traced[name]
    module = modules[name]
    _, readers = netlist.connectivity(module, modules)
    pins_of = {instance: pins for _, instance, pins in module.instances}
    chains = {}
    passed = set()
    for start in sorted(module.ports.get(SCAN_IN, ("input", []))[1], key=bit_index):
        try:
            chains[start] = follow(module, readers, pins_of, start, passed)
        except ChainBroken as error:
            failures.append(f"{name}: {error}")
            chains[start] = (None, 0)
    flops = [instance for master, instance, _ in module.instances if netlist.FLOP.match(master)]
    off_chain = [instance for instance in flops if instance not in passed]
    if off_chain:
        failures.append(f"{name}: {len(off_chain)} of {len(flops)} flops are on no chain, "
                        f"such as {off_chain[0]}")
    traced[name] = chains
    return chains


def count_flops(name):
    return sum(1 if netlist.FLOP.match(master) else count_flops(master) if master in modules else 0
               for master, _, _ in modules[name].instances)


try:
    modules = netlist.read(arguments.netlists)
    top = netlist.top_of(modules)
    traced = {}
    chains = trace(top)
    all_flops = count_flops(top)
except (netlist.NetlistError, KeyError, IndexError, ValueError) as error:
    stop(error)
if not chains:
    stop(f"{top} has no {SCAN_IN} port")

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

# Every chain shifts a random pattern as long as the longest chain, and the
# run lasts long enough for that pattern to come out of it whole.
os.makedirs(arguments.work, exist_ok=True)
known = [length for length, _ in chains.values() if length]
window = max(known) if known else all_flops
cycles = 2 * window + 64
generator = random.Random(arguments.seed)
starts = sorted(chains, key=bit_index)
patterns = {start: "".join(generator.choice("01") for _ in range(cycles)) for start in starts}

# Pattern file
with open(f"{arguments.work}/pattern.mem", "w") as file:
    for cycle in range(cycles):
        file.write("".join(patterns[start][cycle] for start in reversed(starts)) + "\n")

# Ports
holds = dict(hold.split("=") for hold in arguments.hold)
declarations = []
for port, (direction, port_bits) in modules[top].ports.items():
    width = f"[{len(port_bits) - 1}:0] " if len(port_bits) > 1 else ""
    if direction == "output":
        declarations.append(f"  wire  {width}{port};")
    elif port in arguments.clock:
        declarations.append(f"  logic {port} = 1'b0;")
        declarations.append(f"  always #({arguments.period_ns / 2}) {port} = ~{port};")
    elif port == SCAN_IN:
        declarations.append(f"  logic {width}{port} = '0;")
    else:
        declarations.append(f"  wire  {width}{port} = {holds.pop(port, 0)};")
if holds:
    stop(f"{top} has no ports {', '.join(holds)} to hold")

with open(f"{arguments.work}/scan_shift_tb.sv", "w") as file:
    file.write(TESTBENCH.format(
        declarations="\n".join(declarations), top_bit=len(starts) - 1, cycles=cycles, top=top,
        connections=", ".join(f".{port}({port})" for port in modules[top].ports), work=arguments.work,
        clock=arguments.clock[0], scan_in=SCAN_IN, scan_out=SCAN_OUT))

# Liberty gives no model of a clock gate, so each ICG master of the
# netlists gets a copy of the one written by hand.
gate_text = open(arguments.gate_model).read()
gate_name = re.search(r"^module (\w+)", gate_text, re.M).group(1)
gate_masters = sorted({master for module in modules.values() for master, _, _ in module.instances
                       if netlist.CLOCK_GATE.match(master)})
with open(f"{arguments.work}/clock_gates.sv", "w") as file:
    for master in gate_masters:
        file.write(re.sub(rf"\b{gate_name}\b", master, gate_text) + "\n")

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Build
build = subprocess.run(
    ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
     "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.threads),
     "--top-module", "scan_shift_tb", "-Mdir", f"{arguments.work}/obj", "-o", "scan_shift_tb",
     *arguments.netlists, arguments.cells, f"{arguments.work}/clock_gates.sv", *arguments.model,
     f"{arguments.work}/scan_shift_tb.sv"],
    capture_output=True, text=True)
if build.returncode:
    print("\n".join((build.stdout + build.stderr).splitlines()[-20:]))
    stop("the simulation did not build")
# Shift
run = subprocess.run([f"{arguments.work}/obj/scan_shift_tb", f"+verilator+seed+{arguments.seed}",
                      "+verilator+rand+reset+2"], capture_output=True, text=True)
observed = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("OUT ")]
if run.returncode or len(observed) != cycles:
    print("\n".join((run.stdout + run.stderr).splitlines()[-10:]))
    stop(f"the simulation gave {len(observed)} of {cycles} cycles")

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# The bit driven in cycle n enters the first flop at the next rising edge
# and shows on scan_out in cycle n + length, inverted where the chain
# inverts.
width = len(starts)
figures = []
on_chains = 0
print(f"{'chain':>5s}  {'traced':>7s}  {'inverts':>7s}  {'measured':>8s}  {'bits':>5s}  {'errors':>6s}")
for position, start in enumerate(starts):
    chain = bit_index(start)
    length, inverted = chains[start]
    sent = patterns[start][:window]
    flipped = sent.translate(str.maketrans("01", "10"))
    column = "".join(word[width - 1 - position] for word in observed)
    measured = next((shift for shift in range(1, cycles - window + 1)
                     if column[shift:shift + window] in (sent, flipped)), None)
    errors = window
    if length:
        expected = flipped if inverted else sent
        errors = sum(a != b for a, b in zip(column[length:length + window], expected))
        on_chains += length
    if length is None or measured != length or errors:
        failures.append(f"chain {chain}: traced {length}, measured {measured}, {errors} bits wrong")
    print(f"{chain:5d}  {str(length):>7s}  {inverted:7d}  {str(measured):>8s}  {window:5d}  {errors:6d}")
    figures += [(f"scan_chain{chain}_length", length or 0), (f"scan_chain{chain}_measured", measured or 0),
                (f"scan_chain{chain}_bit_errors", errors)]
figures += [("scan_chains", len(starts)), ("scan_flops", all_flops), ("scan_flops_on_chains", on_chains)]
if on_chains != all_flops:
    failures.append(f"{on_chains} of {all_flops} flops are on whole chains")

# Verdict
for name, value in figures:
    print(f"FIGURE {name} {value}")
for failure in failures:
    print(f"fail: {failure}")
print("CHECK FAIL" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
