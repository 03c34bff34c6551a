# ---------------------------------------------------------------------------
# verify.mk : model tests, testbench, sign-off and CI targets
# ---------------------------------------------------------------------------

SIGNOFF      := signoff
SIGNOFF_JOBS ?= $(THREADS)

LEVEL_CONFIGS := signoff/dpd_lane.toml signoff/dpd_actuator.toml

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

.PHONY: model-test cases
model-test:
	python3 -m unittest discover -s model

cases:
	python3 model/generate_cases.py

# ---------------------------------------------------------------------------
# Testbench in Verilator
# ---------------------------------------------------------------------------

# The SRAM's simulation model ORs each write into the old word, so the
# testbench runs on a copy that writes plainly. The C++ is split and built
# with the options of the sign-off command's build, so that a construct
# that its build rejects fails here as well.
BENCH_SPLIT  := --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

SIM_DIR      := $(BUILD)/sim
SRAM_MODEL   := $(SIM_DIR)/fakeram_256x64.v
DESIGN_FILES  = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES   = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RUNS    = $(shell python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | tr ' ' ',')
CELL_MODELS  := $(sort $(wildcard sim/cells/*.sv))

$(SRAM_MODEL): $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	@mkdir -p $(@D)
	sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' $< > $@

$(SIM_DIR)/bench/dpd_tb: $(SRAM_MODEL) design.json $(CELL_MODELS) FORCE
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(BENCH_SPLIT) \
	    -j $(THREADS) --top-module dpd_tb -Mdir $(@D) -o dpd_tb \
	    $(DESIGN_FILES) $(CELL_MODELS) $(SRAM_MODEL) $(BENCH_FILES) > $(SIM_DIR)/bench.log 2>&1 \
	    || { tail -n 30 $(SIM_DIR)/bench.log; exit 1; }

# Every run of design.json, each with the clk_dsp period appended as
# signoff does it.
.PHONY: bench
bench: $(SIM_DIR)/bench/dpd_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    if $(SIM_DIR)/bench/dpd_tb $$args +period_ns=0.8888 > $(SIM_DIR)/run.log 2>&1 \
	        && grep -qx 'BENCH PASS' $(SIM_DIR)/run.log; then \
	        echo "pass  $$args"; \
	    else \
	        echo "FAIL  $$args"; tail -n 5 $(SIM_DIR)/run.log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# CI's share of the sign-off command: the locked limits, the design files,
# the testbench, its coverage and its mutants, at both levels.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-function signoff-early
signoff-function:
	@for config in $(LEVEL_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    $(SIGNOFF) run $$config -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) \
	        --out $(BUILD)/signoff/$$name.function || exit 1; \
	done

# The ECO's configuration on the patched copy: its lock, design files and
# testbench.
ECO_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: signoff-function-eco
signoff-function-eco: eco-source
	$(SIGNOFF) run signoff/dpd_actuator_eco.toml -j $(SIGNOFF_JOBS) --only $(ECO_FUNCTION_CHECKS) \
	    --out $(BUILD)/signoff/dpd_actuator_eco.function

# Constraints and taps before routing: the placed tile, and the top's
# synthesized netlist.
signoff-early: $(LANE)/place.def $(TOP)/synth.v
	$(SIGNOFF) run signoff/dpd_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE)/place.def
	$(SIGNOFF) run signoff/dpd_actuator.toml -j $(SIGNOFF_JOBS) --early $(TOP)/synth.v

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# The README's test command. The flow runs through the tile's placement and
# the top's synthesis, and the placed tile is checked for equivalence. The
# tile is then routed for its views and the top is placed on them, so that
# the floorplan check covers both levels and is seen failing on a bad outline.
.PHONY: check
check: model-test signoff-function signoff-function-eco place-lane equiv-lane signoff-early check-floorplan \
       check-floorplan-top check-floorplan-fail
	@echo "check: all passed"

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Every level is rebuilt to GDS, the top's ECO is made on the finished
# base, and the views are written. The sign-off command judges the tile,
# the base top, which needs the tile's verdict, and the ECO'd top. The
# project's own checks follow on the ECO'd top and on the base, and last
# the release bars of each configuration, each in a folder of its own. It
# runs outside CI.
.PHONY: signoff release
signoff: final-lane views-lane final-top eco-layout eco-synth check-bumps views
	$(SIGNOFF) run signoff/dpd_lane.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/dpd_actuator.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/dpd_actuator_eco.toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks
	$(MAKE) own-checks-base
	$(MAKE) release

release:
	$(SIGNOFF) run signoff/dpd_lane.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/dpd_lane_release
	$(SIGNOFF) run signoff/dpd_actuator.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/dpd_actuator_release
	$(SIGNOFF) run signoff/dpd_actuator_eco.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/dpd_actuator_eco_release

# ---------------------------------------------------------------------------
# Bump map
# ---------------------------------------------------------------------------

# The feed points of the top's drop analysis follow its M9 straps. They are
# generated into the committed configuration, and the sign-off target stops
# when the routed top's straps would give other points.
BUMP_MAP := python3 scripts/bump_map.py --def $(TOP)/final.def

.PHONY: bump-map check-bumps
bump-map: $(TOP)/final.odb
	$(BUMP_MAP) > signoff/dpd_actuator_bumps.toml

check-bumps: $(TOP)/final.odb
	@mkdir -p $(BUILD)/checks
	@$(BUMP_MAP) > $(BUILD)/checks/bumps.toml
	@cmp -s $(BUILD)/checks/bumps.toml signoff/dpd_actuator_bumps.toml \
	    || { echo "check-bumps: signoff/dpd_actuator_bumps.toml differs from the top's M9 straps; run make bump-map"; exit 1; }
	@echo "check-bumps: the bump map matches the top's M9 straps"
