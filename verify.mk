# ---------------------------------------------------------------------------
# verify.mk : model tests, testbench, sign-off and CI targets
# ---------------------------------------------------------------------------

SIGNOFF      := signoff
SIGNOFF_JOBS ?= $(THREADS)

# The deep-capture derivative (GRADE=4k) has a top of its own over the
# low-power tile, whose configuration is that of GRADE=lp.
LEVEL_CONFIGS := $(if $(LANE_REUSED),signoff/dpd_actuator$(GRADE_SUFFIX).toml,\
                 $(if $(GRADE_SUFFIX),signoff/dpd_lane$(GRADE_SUFFIX).toml signoff/dpd_actuator$(GRADE_SUFFIX).toml,\
                   signoff/dpd_lane.toml signoff/dpd_actuator.toml))

# ---------------------------------------------------------------------------
# Design files of a speed grade
# ---------------------------------------------------------------------------

# The 1.2 GHz grade's design files are those of the tile and of the patched
# top, with the grade's clk_dsp period, which sign-off applies to every
# bench run. The 1.125 GHz part's are committed.
.PHONY: grade-designs
ifneq ($(GRADE_SUFFIX),)
grade-designs: $(LANE)/design.json $(TOP)/design.json

$(LANE)/design.json: designs/dpd_lane.json scripts/grade_design.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py --design $< --period-ps $(CLK_DSP_PERIOD_PS) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/design.json: $(TOP_DESIGN_SOURCE) scripts/grade_design.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py --design $< --period-ps $(CLK_DSP_PERIOD_PS) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
else
grade-designs:
endif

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
SRAM_MODEL   := $(SIM_DIR)/$(SRAM_MACRO).v
DESIGN_FILES  = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES   = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RUNS    = $(shell python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | tr ' ' ',')
CELL_MODELS  := $(sort $(wildcard sim/cells/*.sv))

$(SIM_DIR)/fakeram_%.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_%.v
	@mkdir -p $(@D)
	sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' $< > $@

$(SIM_DIR)/bench/dpd_tb: $(SRAM_MODEL) design.json $(CELL_MODELS) FORCE
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(BENCH_SPLIT) \
	    -j $(THREADS) --top-module dpd_tb -Mdir $(@D) -o dpd_tb \
	    $(DESIGN_FILES) $(CELL_MODELS) $(SRAM_MODEL) $(BENCH_FILES) > $(SIM_DIR)/bench.log 2>&1 \
	    || { tail -n 30 $(SIM_DIR)/bench.log; exit 1; }

# Every run of design.json, each with the grade's clk_dsp period appended
# as signoff does it (make GRADE=1200 eco-bench runs the patched bench, the
# 1.2 GHz top's, at 833.3 ps).
.PHONY: bench
bench: $(SIM_DIR)/bench/dpd_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    if $(SIM_DIR)/bench/dpd_tb $$args +period_ns=$(CLK_DSP_PERIOD_NS) > $(SIM_DIR)/run.log 2>&1 \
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

# The share of CI of the 1.2 GHz grade and of the low-power revision (make
# GRADE=1200 or GRADE=lp signoff-grade-ci): the lock and design checks of
# both configurations, the tile placed on the 1.125 GHz tile's outline and
# pins, which the floorplan check and the drop-in comparison hold, and the
# placed tile's constraints and taps.
.PHONY: signoff-grade-ci
signoff-grade-ci: grade-designs $(LANE)/place.def
	@test -n "$(GRADE_SUFFIX)" || { echo "signoff-grade-ci: run it with GRADE=1200 or GRADE=lp"; exit 1; }
	$(MAKE) check-floorplan check-dropin-lane-floorplan
	@for config in $(LEVEL_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    $(SIGNOFF) run $$config -j $(SIGNOFF_JOBS) --only lock,design \
	        --out $(BUILD)/signoff/$$name.function || exit 1; \
	done
	$(SIGNOFF) run signoff/dpd_lane$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) --early $(LANE)/place.def \
	    --out $(BUILD)/signoff/dpd_lane$(GRADE_SUFFIX).early

# The share of CI of the deep-capture derivative (make GRADE=4k
# signoff-derivative-ci): the lock and design checks of dpd_actuator_4k and
# its testbench on the derivative's RTL, run by the sign-off command, and
# the floorplan check of its placed top, which builds the low-power tile
# to its views, with that check seen failing on a bad outline and on a
# moved SRAM. The testbench on netlists, coverage and mutants need the
# routed top and the whole sign-off run; they run in make signoff
# (signoff-derivative), since CI's share of the other configurations
# already fills most of its 20 minutes.
DERIVATIVE_CI_CHECKS ?= lock,design,bench

.PHONY: signoff-derivative-ci
signoff-derivative-ci: grade-designs
	@test -n "$(LANE_REUSED)" || { echo "signoff-derivative-ci: run it with GRADE=4k"; exit 1; }
	$(SIGNOFF) run signoff/dpd_actuator$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) --only $(DERIVATIVE_CI_CHECKS) \
	    --out $(BUILD)/signoff/dpd_actuator$(GRADE_SUFFIX).function
	$(MAKE) check-floorplan-top check-floorplan-fail-4k

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# The README's test command. The flow runs through the tile's placement and
# the top's synthesis, and the placed tile is checked for equivalence. The
# tile is then routed for its views and the top is placed on them, so that
# the floorplan check covers both levels and is seen failing on a bad outline.
.PHONY: check
check: model-test signoff-function signoff-function-eco place-lane equiv-lane signoff-early check-floorplan \
       check-floorplan-top check-floorplan-fail check-dropin-fail
	$(MAKE) GRADE=1200 signoff-grade-ci
	$(MAKE) GRADE=lp signoff-grade-ci
	$(MAKE) GRADE=4k signoff-derivative-ci
	@echo "check: all passed"

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Every level of both speed grades and of the low-power revision is rebuilt
# to GDS. For the 1.125 GHz part the top's ECO is made on the finished base,
# and the views are written; the sign-off command judges the tile, the base
# top, which needs the tile's verdict, and the ECO'd top, and the project's
# own checks follow on the ECO'd top and on the base. The 1.2 GHz grade and
# the low-power revision follow (signoff-grade). Last come the release bars
# of each configuration whose run ended SIGNOFF PASS, each in a folder of
# its own. It runs outside CI.
.PHONY: signoff signoff-grade release
signoff: final-lane views-lane final-top eco-layout eco-synth check-bumps views
	$(SIGNOFF) run signoff/dpd_lane.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/dpd_actuator.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/dpd_actuator_eco.toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks
	$(MAKE) own-checks-base
	$(MAKE) GRADE=1200 signoff-grade
	$(MAKE) GRADE=lp signoff-grade
	$(MAKE) GRADE=4k signoff-derivative
	$(MAKE) release
	$(MAKE) GRADE=1200 release
	$(MAKE) GRADE=lp release
	$(MAKE) GRADE=4k release

# The 1.2 GHz grade or the low-power revision (make GRADE=1200 or GRADE=lp
# signoff-grade): its tile and top, their views, the drop-in comparison
# with the 1.125 GHz part, the sign-off of both configurations and the own
# checks on its top.
signoff-grade: grade-designs final-lane views-lane final-top check-bumps views check-dropin
	@test -n "$(GRADE_SUFFIX)" || { echo "signoff-grade: run it with GRADE=1200 or GRADE=lp"; exit 1; }
	$(SIGNOFF) run signoff/dpd_lane$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/dpd_actuator$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks

# The deep-capture derivative (make GRADE=4k signoff-derivative), after the
# low-power revision, whose tile it places as released and whose tile's run
# its configuration names: its patched sources, top, bump map and views, the
# floorplan check of its outline and that check seen failing on a bad one,
# the sign-off of its top and the own checks on it.
.PHONY: signoff-derivative
signoff-derivative: grade-designs final-top check-bumps views
	@test -n "$(LANE_REUSED)" || { echo "signoff-derivative: run it with GRADE=4k"; exit 1; }
	$(MAKE) check-floorplan-top check-floorplan-fail-4k
	$(SIGNOFF) run signoff/dpd_actuator$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks

# The release bars of the grade's configurations, each after a whole run
# that ended SIGNOFF PASS. One that ended SIGNOFF OPEN (items on the
# pending list) gets no release run, which is printed; one that failed or
# has no report fails the target.
RELEASE_CONFIGS := $(if $(LANE_REUSED),dpd_actuator$(GRADE_SUFFIX),\
                   $(if $(GRADE_SUFFIX),dpd_lane$(GRADE_SUFFIX) dpd_actuator$(GRADE_SUFFIX),dpd_lane dpd_actuator dpd_actuator_eco))

release:
	@open=0; \
	for name in $(RELEASE_CONFIGS); do \
	    verdict=$$(python3 -c "import json; print(json.load(open('$(BUILD)/signoff/'+'$$name'+'/report.json'))['verdict'])" 2>/dev/null); \
	    if [ "$$verdict" = OPEN ]; then \
	        echo "release: $$name ended SIGNOFF OPEN, with items on the pending list, so its release bars are not run"; \
	        continue; \
	    elif [ "$$verdict" != PASS ]; then \
	        echo "release: $$name ended '$${verdict:-with no report}', so its release bars are not run"; \
	        open=1; continue; \
	    fi; \
	    $(SIGNOFF) run signoff/$$name.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/$${name}_release || exit 1; \
	done; \
	exit $$open

# ---------------------------------------------------------------------------
# Bump map
# ---------------------------------------------------------------------------

# The feed points of the top's drop analysis follow its M9 straps. They are
# generated into the committed configuration, and the sign-off target stops
# when the routed top's straps would give other points.
BUMP_MAP := python3 scripts/bump_map.py --def $(TOP)/final.def
# The deep-capture derivative has an outline, grid and bumps of its own.
BUMPS    := signoff/dpd_actuator$(if $(filter 4k,$(GRADE)),_4k)_bumps.toml

.PHONY: bump-map check-bumps
bump-map: $(TOP)/final.odb
	$(BUMP_MAP) > $(BUMPS)

check-bumps: $(TOP)/final.odb
	@mkdir -p $(BUILD)/checks
	@$(BUMP_MAP) > $(BUILD)/checks/bumps.toml
	@cmp -s $(BUILD)/checks/bumps.toml $(BUMPS) \
	    || { echo "check-bumps: $(BUMPS) differs from the top's M9 straps; run make bump-map"; exit 1; }
	@echo "check-bumps: the bump map matches the top's M9 straps"
