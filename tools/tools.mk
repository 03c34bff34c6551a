# ---------------------------------------------------------------------------
# tools.mk : tool names and options for the Makefile
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Threads
# ---------------------------------------------------------------------------

THREADS            ?= 4

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_TOOL         := gatesyn
SYNTH_SCRIPT       := tools/synth.tcl
SYNTH_RUN           = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_SUMMARY      := grep -h "FLOW-040"

# ---------------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------------

PNR_TOOL           := laypnr
PNR_RUN             = $(PNR_TOOL) -threads $(THREADS) -exit -no_init

# ---------------------------------------------------------------------------
# Simulation and equivalence
# ---------------------------------------------------------------------------

SIM_TOOL           := poppy
EQUIV_TOOL         := eqcheck
EQUIV_RUN          := tools/eqcheck.sh
EQUIV_SUMMARY      := grep -h "Verdict"

# $(call sim_four_state,LIST,TOP,SEED) runs the files named in LIST in four
# states, with every variable starting at X.
sim_four_state      = $(SIM_TOOL) sim --threads $(THREADS) --timescale 1ns/1ps --top $(2) --seed $(3) -f $(1)

# ---------------------------------------------------------------------------
# Versions, part of every stage's content stamp
# ---------------------------------------------------------------------------

SYNTH_VERSION      := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION        := $(shell $(PNR_TOOL) --version 2>/dev/null)
