# ---------------------------------------------------------------------------
# eco.mk : patched sources and metal-only ECO of the top
# ---------------------------------------------------------------------------

# The frozen RTL and testbench stay as they are. The patches in eco/ are
# applied to a copy, whose design file names the patched RTL and bench.

ECO          := $(BUILD)/eco
ECO_SOURCE   := $(ECO)/source
ECO_DESIGN   := $(ECO_SOURCE)/design.json
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_INPUTS    = design.json $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.rst)) $(ECO_PATCHES)

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

$(ECO)/source.stamp: FORCE
	$(call stamp,$(ECO_INPUTS),)

$(ECO_DESIGN): $(ECO)/source.stamp
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 -c "import json, sys; \
	    design = json.load(open('$(ECO_SOURCE)/design.json')); \
	    moved = lambda name: '$(ECO_SOURCE)/' + name if name.split('/')[0] in ('rtl', 'tb') else name; \
	    design['files'] = [moved(name) for name in design['files']]; \
	    design['bench']['files'] = [moved(name) for name in design['bench']['files']]; \
	    json.dump(design, open('$@', 'w'), indent=2)"
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE)"

# ---------------------------------------------------------------------------
# Testbench on the patched RTL
# ---------------------------------------------------------------------------

ECO_FILES       = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['bench']['files']))")
ECO_BENCH_RUNS  = $(shell python3 -c "import json; print('\n'.join(json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))" | tr ' ' ',')

$(ECO)/bench/dpd_tb: $(ECO_DESIGN) $(SRAM_MODEL) $(CELL_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(BENCH_SPLIT) \
	    -j $(THREADS) --top-module dpd_tb -Mdir $(@D) -o dpd_tb \
	    $(ECO_FILES) $(CELL_MODELS) $(SRAM_MODEL) $(ECO_BENCH_FILES) > $(ECO)/bench.log 2>&1 \
	    || { tail -n 30 $(ECO)/bench.log; exit 1; }

.PHONY: eco-bench
eco-bench: $(ECO)/bench/dpd_tb
	@failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    if $(ECO)/bench/dpd_tb $$args +period_ns=$(CLK_DSP_PERIOD_NS) > $(ECO)/run.log 2>&1 \
	        && grep -qx 'BENCH PASS' $(ECO)/run.log; then \
	        echo "pass  $$args"; \
	    else \
	        echo "FAIL  $$args"; tail -n 5 $(ECO)/run.log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# ECO of the routed top
# ---------------------------------------------------------------------------

# The ECO starts from the base's finished top, after fill, and reconnects
# spare gates with wires and vias alone. Its nets are found by function in
# the base's netlist.
export FLOW_BASE := $(TOP)

.PHONY: eco-layout
eco-layout: $(ECO_TOP)/final.odb

$(ECO_TOP)/eco_nets.tcl: $(TOP)/final.odb scripts/eco_nets.py
	@mkdir -p $(@D)
	python3 scripts/eco_nets.py --netlist $(TOP)/final.v --liberty $(ASAP7_LIB_DIR) --out $@

$(ECO_TOP)/final.stamp: $(ECO_TOP)/eco_nets.tcl FORCE
	$(call stamp,$< $(TOP)/final.odb $(TOP_SETUP) $(TOP_FIGURES) $(LANE)/final.gds flow/dpd_actuator/capture_clear.tcl flow/common/gds.py tools/routed_checks.tcl,$(PNR_VERSION) THREADS=$(THREADS))

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.stamp
	$(call run_stage,dpd_actuator,capture_clear)

$(ECO_TOP)/final.stamp $(ECO_TOP)/final.odb: private override THREADS := 8

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.gds $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb

# The patched RTL synthesized as the top is, for the equivalence of the
# ECO's netlist.
.PHONY: eco-synth
eco-synth: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.stamp: $(ECO)/source.stamp $(TILE_SYNTH) FORCE
	$(call stamp,$(ECO)/source.stamp $(SYNTH_SCRIPT) $(TOP_SDC) $(SIGNOFF_SDC) $(TILE_SYNTH),TAPS=$(TAPS) $(SYNTH_DONT_USE) $(SS_LIBS) $(SRAM_LIB) $(SYNTH_VERSION))

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.stamp $(ECO_DESIGN)
	@mkdir -p $(ECO_TOP)/logs
	@echo "[dpd_actuator_eco] synthesis of the patched RTL"
	@SYNTH_TOP=dpd_actuator SYNTH_RTL=$(ECO_SOURCE)/rtl/dpd_actuator.sv SYNTH_RTL_DIR=$(ECO_SOURCE)/rtl \
	SYNTH_PARAMETERS="$(TAPS_PARAMETER)" SYNTH_BLACKBOXES=dpd_lane \
	SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(TILE_SYNTH) $(SRAM_LIB)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_TOP)/reports \
	SYNTH_STAGES=$(ECO_TOP)/synth_stages SYNTH_THREADS=$(THREADS) $(SYNTH_RUN) > $(ECO_TOP)/logs/synth.log 2>&1 \
	    || { tail -n 30 $(ECO_TOP)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_TOP)/logs/synth.log
