#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_proof.py : proof that a dsp_regs mutant changes no output
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

# Three input and four output capture SRAMs in each copy
SRAMS = 7
PINS = ("rd_out", "addr_in", "we_in", "wd_in", "clk", "ce_in")
RTL = ("sync_2ff.sv", "sram_256x64.sv", "top_capture.sv", "dsp_regs.sv")

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, help="RTL folder, frozen or patched")
parser.add_argument("--work", required=True, help="folder that holds dsp_regs_mutant.sv")
parser.add_argument("--case", default="tests/cases/mutant_101")
parser.add_argument("--define", action="append", default=[])
parser.add_argument("--limit", type=float, required=True, help="seconds for the whole proof")
arguments = parser.parse_args()

name = os.path.basename(os.path.normpath(arguments.work))
case = os.path.abspath(arguments.case)
rtl = os.path.abspath(arguments.rtl)
work = os.path.abspath(arguments.work)
start = time.monotonic()


def stop(reason):
    print(f"fail: {reason}")
    print("CHECK FAIL")
    sys.exit(1)


def run(command, log):
    """Runs a tool in the work folder within what is left of the limit. On
    time-out its whole process group is killed, since SBY leaves the
    engine running otherwise."""
    left = arguments.limit - (time.monotonic() - start)
    if left <= 0:
        stop(f"time limit of {arguments.limit:.0f} s reached before {command[0]}")
    if shutil.which(command[0]) is None:
        stop(f"{command[0]} is not installed")
    with open(os.path.join(work, log), "w") as output:
        process = subprocess.Popen(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=left)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            stop(f"time limit of {arguments.limit:.0f} s reached in {command[0]}, see {log}")


# ---------------------------------------------------------------------------
# Pair of copies
# ---------------------------------------------------------------------------

mutant = os.path.join(work, "dsp_regs_mutant.sv")
if not os.path.isfile(mutant):
    stop(f"no mutated copy at {mutant}")

sources = [f"-D {define}" for define in arguments.define]
sources += [os.path.join(case, "sram_box.sv"), os.path.join(case, "enable_models.sv")]
sources += [os.path.join(rtl, file) for file in RTL]
sources += [mutant, os.path.join(case, "access_capture.sv")]
for source in sources:
    if not source.startswith("-D") and not os.path.isfile(source):
        stop(f"missing source {source}")
with open(os.path.join(work, "sources.f"), "w") as listing:
    listing.write("\n".join(sources) + "\n")

status = run(["yosys", "-m", "slang", "-q", "-s", os.path.join(case, "pair.ys")], "pair.log")
if status != 0 or not os.path.isfile(os.path.join(work, "pair_core.v")):
    stop(f"yosys ended with exit {status} on the pair, see pair.log")

# ---------------------------------------------------------------------------
# Miter
# ---------------------------------------------------------------------------

# The SRAMs are cut out. Each read returns a free word, and both copies get
# the same word when they read one address at one edge. That is sound only
# while both memories hold the same words, so every write of either copy
# must be made by both at the same edge, address and data.
core = open(os.path.join(work, "pair_core.v")).read()
header = re.search(r"^module pair_core\((.*?)\);", core, re.M | re.S)
if header is None:
    stop("no module pair_core in pair_core.v")
listed = set(header.group(1).replace(",", " ").split())
declared = {port: width for width, port in re.findall(r"^\s*input (\[\d+:\d+\] )?(\S+) ?;", core, re.M)
            if port in listed}
escaped = r"\\g_copy\[(\d)\]\.u_copy\.u_capture\.(u_\w+)\.u_macro__(\w+)"
found = set(re.findall(escaped, core))
srams = sorted({sram for _, sram, _ in found})
if len(srams) != SRAMS:
    stop(f"{len(srams)} SRAMs brought out of the pair, expected {SRAMS}")
for sram in srams:
    for copy in "01":
        for pin in PINS:
            if (copy, sram, pin) not in found:
                stop(f"pin {pin} of {sram} in copy {copy} not brought out")
inputs = [port for port in declared if not port.startswith("\\")]

lines = ["// miter.sv : written by mutant_proof.py from pair_core.v", "", "module miter ("]
ports = [f"  input logic {declared[port] or ''}{port}" for port in inputs]
ports += [f"  input logic [63:0] value_reference_{sram}, value_mutant_{sram}" for sram in srams]
lines += [",\n".join(ports), ");", ""]
lines.append("  logic [73:0] outputs_reference, outputs_mutant;")
for sram in srams:
    for copy in "01":
        lines.append(f"  logic [63:0] rd_{copy}_{sram}, wd_{copy}_{sram}; logic [7:0] addr_{copy}_{sram};"
                     f" logic we_{copy}_{sram}, clk_{copy}_{sram}, ce_{copy}_{sram};")
lines += ["", "  pair_core u_pair ("]
connections = [f"    .{port} ({port})" for port in inputs]
for sram in srams:
    for copy in "01":
        for pin in PINS:
            local = pin.split("_")[0]
            connections.append(f"    .\\g_copy[{copy}].u_copy.u_capture.{sram}.u_macro__{pin} ({local}_{copy}_{sram})")
connections += ["    .outputs_reference (outputs_reference)", "    .outputs_mutant (outputs_mutant)"]
lines += [",\n".join(connections), "  );", ""]

lines.append("  // SRAM reads")
for sram in srams:
    lines.append(f"  initial rd_0_{sram} = 64'd0;")
    lines.append(f"  initial rd_1_{sram} = 64'd0;")
    lines.append(f"  always_ff @(posedge clk) if (ce_0_{sram}) rd_0_{sram} <= value_reference_{sram};")
    lines.append(f"  always_ff @(posedge clk) if (ce_1_{sram}) rd_1_{sram} <= (ce_0_{sram} && addr_0_{sram} == addr_1_{sram})"
                 f" ? value_reference_{sram} : value_mutant_{sram};")

lines += ["", "  // Writes of both copies coincide"]
for sram in srams:
    lines.append(f"  always_comb if ((ce_0_{sram} && we_0_{sram}) || (ce_1_{sram} && we_1_{sram}))")
    lines.append(f"    writes_{sram}: assert (ce_0_{sram} && we_0_{sram} && ce_1_{sram} && we_1_{sram}"
                 f" && addr_0_{sram} == addr_1_{sram} && wd_0_{sram} == wd_1_{sram});")

lines += ["", "  // Outputs equal in every cycle", "  always_comb outputs: assert (outputs_reference == outputs_mutant);"]
lines += ["", "  // Functional mode", "  always_comb assume (!scan_en);", "endmodule", ""]
with open(os.path.join(work, "miter.sv"), "w") as miter:
    miter.write("\n".join(lines))

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

shutil.copy(os.path.join(case, "mutant_101.sby"), work)
status = run(["sby", "-f", "-d", "prove", "mutant_101.sby"], "sby.log")
seconds = time.monotonic() - start
print(f"FIGURE mutant_101_{name}_seconds {seconds:.1f}")

status_file = os.path.join(work, "prove", "status")
result = open(status_file).read().split() if os.path.isfile(status_file) else []
verdict = result[0] if result else "no status"
log = open(os.path.join(work, "sby.log")).read()
if verdict == "PASS" and status == 0 and "Property proved." in log:
    print(f"note: {name}: every output of the pair equal in every cycle (abc pdr)")
    print("CHECK PASS")
    sys.exit(0)

failed = re.search(r"failed assertion miter\.(\S+) at \S+ step (\d+)", log)
if verdict == "FAIL" and failed:
    label, step = failed.groups()
    what = "outputs differ" if label == "outputs" else f"writes of {label.split('_', 1)[1]} differ"
    stop(f"{name}: {what} at step {step}, counterexample in {arguments.work}/prove/engine_0/trace.vcd")
stop(f"{name}: SBY ended {verdict}, exit {status}, see {arguments.work}/sby.log")
