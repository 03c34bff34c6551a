#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_copy.py : mutated copy of dsp_regs for the proofs
# ---------------------------------------------------------------------------

import argparse
import sys

# Each edit must match exactly once in the source, so that a change of the
# RTL stops the proof instead of mutating another line.
MODULE = ("module dsp_regs #(", "module dsp_regs_mutant #(")

MUTANTS = {
    "101": ("assign memory_read  = execute & is_memory & ~refused;",
            "assign memory_read  = 1'b1 & is_memory & ~refused;"),
    "is_memory_high": ("assign memory_read  = execute & is_memory & ~refused;",
                       "assign memory_read  = execute & 1'b1 & ~refused;"),
}

parser = argparse.ArgumentParser()
parser.add_argument("source", help="dsp_regs.sv of the frozen RTL or of the patched copy")
parser.add_argument("copy", help="the mutated copy to write")
parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
arguments = parser.parse_args()

with open(arguments.source) as source:
    text = source.read()

for original, mutated in (MODULE, MUTANTS[arguments.mutant]):
    found = text.count(original)
    if found != 1:
        print(f"error: '{original}' found {found} times in {arguments.source}, expected once")
        sys.exit(1)
    text = text.replace(original, mutated)

with open(arguments.copy, "w") as copy:
    copy.write(text)

print(f"mutant {arguments.mutant}: {arguments.copy} written from {arguments.source}")
