#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_activity.py : workload activity of a stage netlist as SAIF
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design file that names the RTL and the testbench")
parser.add_argument("--netlist", required=True, help="stage netlist of the level")
parser.add_argument("--cells", required=True, help="cell models written from Liberty")
parser.add_argument("--gate-model", required=True, help="model of the kit clock gate")
parser.add_argument("--model", action="append", default=[], help="macro models")
parser.add_argument("--test", default="+test=workload")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--window", choices=["steady", "run"], default="steady")
parser.add_argument("--scope", required=True, help="instance whose activity is read, in the testbench")
parser.add_argument("--saif", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--verilator", default="verilator", help="Verilator, or a tool that takes its options, as one string")
parser.add_argument("--driver", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_main.cpp"))
arguments = parser.parse_args()


def stop(message):
    print(f"fail: {message}")
    print("CHECK FAIL")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

MODULE = re.compile(r"^\s*module\s+([\w$]+)", re.M)


def read(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path) as file:
        return file.read()


def defined_modules(path):
    return set(MODULE.findall(read(path)))


os.makedirs(arguments.work, exist_ok=True)

level = MODULE.findall(read(arguments.netlist))
if len(level) != 1:
    stop(f"{arguments.netlist} holds {len(level)} modules, not one")
level = level[0]

# Liberty gives no model of a clock gate, so each other ICG master of the
# netlist gets a copy of the hand-written one, which the RTL uses as is.
masters = set(re.findall(r"^\s*(ICG\w+)\s", read(arguments.netlist), re.M))
gate_text = read(arguments.gate_model)
gate_name = MODULE.search(gate_text).group(1)
with open(f"{arguments.work}/clock_gates.sv", "w") as file:
    for master in sorted(masters - {gate_name}):
        file.write(re.sub(rf"\b{gate_name}\b", master, gate_text) + "\n")

# The cells' own nodes are kept out of the dump, which then holds their
# pins alone. They made three quarters of the tracing code.
cells = f"{arguments.work}/cells.v"
with open(cells, "w") as file:
    ports = set()
    hidden = False
    for line in read(arguments.cells).splitlines():
        header = re.match(r"^module\s+\w+\s*\(([^)]*)\)", line)
        declaration = re.match(r"^\s*(wire|reg)\s+(\[[^\]]+\]\s*)?([\w$]+)\s*;", line)
        if header:
            ports = {name.strip() for name in header.group(1).split(",")}
        elif declaration and declaration.group(3) not in ports and not hidden:
            file.write("  /*verilator tracing_off*/\n")
            hidden = True
        elif line.startswith("endmodule") and hidden:
            file.write("  /*verilator tracing_on*/\n")
            hidden = False
        file.write(line + "\n")

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The RTL file that defines the netlist's module is left out.
design = json.loads(read(arguments.design))
rtl = [path for path in design["files"] if level not in defined_modules(path)]
bench_top = design["bench"]["top"]
sources = rtl + [arguments.netlist, cells, arguments.gate_model, f"{arguments.work}/clock_gates.sv"] + arguments.model \
    + design["bench"]["files"]
for path in sources:
    read(path)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# Only the scope whose activity is read is traced. Tracing every tile and
# the testbench made 742 MB of C++, which took 29 minutes to compile.
scope = arguments.scope.replace("/", ".")
with open(f"{arguments.work}/trace.vlt", "w") as file:
    file.write("`verilator_config\n")
    file.write('tracing_off -scope "*"\n')
    file.write(f'tracing_on -scope "{scope}"\n')
    file.write(f'tracing_on -scope "{scope}.*"\n')

# A build whose sources and options are unchanged is run again as it is,
# so that a second window costs no build. The C++ is compiled without
# optimization: the testbench's main process becomes one coroutine of
# 236,000 lines, which took over ten minutes at -O1 and 40 s at -O0, and
# the run takes seconds either way.
obj = f"{arguments.work}/obj"
command = [*arguments.verilator.split(), "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
           "--output-groups", str(arguments.threads), "--output-split-cfuncs", "1000",
           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "-j", str(arguments.threads),
           "--top-module", bench_top, "--prefix", "Vpower_bench", "-Mdir", obj, "-o", "power_bench",
           f"{arguments.work}/trace.vlt", *sources, os.path.abspath(arguments.driver)]
digest = hashlib.md5(" ".join(command).encode())
for path in command[command.index(f"{arguments.work}/trace.vlt"):]:
    with open(path, "rb") as file:
        digest.update(file.read())
stamp = f"{obj}/sources.md5"
if os.path.isfile(f"{obj}/power_bench") and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
    print(f"note: the build in {obj} is up to date")
else:
    shutil.rmtree(obj, ignore_errors=True)
    started = time.time()
    build = subprocess.run(command, capture_output=True, text=True)
    with open(f"{arguments.work}/build.log", "w") as file:
        file.write(build.stdout + build.stderr)
    if build.returncode:
        print("\n".join((build.stdout + build.stderr).splitlines()[-20:]))
        stop("the simulation did not build")
    with open(stamp, "w") as file:
        file.write(digest.hexdigest())
    print(f"note: built in {time.time() - started:.0f} s from {len(sources)} files")


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run(name, extra):
    command = [f"{obj}/power_bench", *arguments.test.split(), f"+period_ns={arguments.period_ns}", *extra]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(f"{arguments.work}/{name}.log", "w") as file:
        file.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
        stop(f"the {name} run of {arguments.test} did not pass on {arguments.netlist}")
    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = float(fields[2])
    print(f"note: {name} run passed in {time.time() - started:.0f} s")
    return figures, lines


# The steady window is printed at the end of the run, so a first run
# without a dump finds it.
if arguments.window == "steady":
    figures, _ = run("window", [])
    for name in ("steady_start_ns", "steady_end_ns"):
        if name not in figures:
            stop(f"the run printed no FIGURE {name}")
    start_ns, end_ns = figures["steady_start_ns"], figures["steady_end_ns"]
    if end_ns <= start_ns:
        stop(f"the steady window {start_ns} to {end_ns} ns is empty")
    window = [f"+power_from_ps={start_ns * 1000:.0f}", f"+power_to_ps={end_ns * 1000:.0f}"]
else:
    figures, start_ns, end_ns = {}, 0.0, None
    window = ["+power_from_ps=0"]

if os.path.exists(arguments.saif):
    os.remove(arguments.saif)
dumped, lines = run("activity", [f"+power_saif={os.path.abspath(arguments.saif)}", *window])

# Both runs must give the same window, and the dump must cover it.
for name, value in figures.items():
    if name.startswith("steady_") and dumped.get(name) != value:
        stop(f"FIGURE {name} moved from {value} to {dumped.get(name)} between the runs")
report = [line for line in lines if line.startswith("POWER WINDOW")]
if len(report) != 1 or " dumped " not in report[0]:
    stop("the run dumped no activity")
first_ps, last_ps = (float(value) for value in report[0].split()[3:5])
if arguments.window == "steady" and "closed at its end" not in report[0]:
    stop(f"the run ended before the window closed: {report[0]}")
if not os.path.isfile(arguments.saif) or os.path.getsize(arguments.saif) == 0:
    stop(f"no SAIF written to {arguments.saif}")
with open(arguments.saif, "rb") as file:
    file.seek(max(0, os.path.getsize(arguments.saif) - 256))
    tail = file.read().decode(errors="replace")
if not tail.rstrip().endswith(")"):
    stop(f"{arguments.saif} is cut short")
end_ns = last_ps / 1000 if end_ns is None else end_ns

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

print(f"FIGURE window_start_ns {start_ns:.1f}")
print(f"FIGURE window_end_ns {end_ns:.1f}")
print(f"FIGURE window_dumped_ns {(last_ps - first_ps) / 1000:.3f}")
print(f"FIGURE saif_mb {os.path.getsize(arguments.saif) / 1e6:.1f}")
# The simulator names the root of its dump TOP.
with open(f"{arguments.saif}.scope", "w") as file:
    file.write(f"TOP/{arguments.scope}\n")
print(f"note: activity of {arguments.scope} ({level}) from {arguments.netlist}, {arguments.window} window")
print("CHECK PASS")
