# ---------------------------------------------------------------------------
# derivative.mk : deep-capture derivative's sources and testbench
# ---------------------------------------------------------------------------

# The derivative's RTL and testbench are the patched copy of eco.mk with
# the derivative's own patches applied after the ECO's, in a folder of
# their own. The frozen files and the ECO's copy stay as they are.

DERIVATIVE         := $(BUILD)/derivative
DERIVATIVE_SOURCE  := $(DERIVATIVE)/source
DERIVATIVE_DESIGN  := $(DERIVATIVE_SOURCE)/design.json
DERIVATIVE_PATCHES := $(sort $(wildcard derivative/*.patch))
DERIVATIVE_SRAM    := fakeram_256x128

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

.PHONY: derivative-source
derivative-source: $(DERIVATIVE_DESIGN)

# The copy depends on the sources and patches alone. Its stamp leaves out
# the grade's settings, so that trial runs of the derivative's layout with
# other settings share one copy, and the copy is made in a folder of its
# own and moved into place whole.
$(DERIVATIVE)/source.stamp: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_INPUTS) $(DERIVATIVE_PATCHES) > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# The design file names the patched files, the 256x128 SRAM's wrapper in
# place of the 256x64 one, and the 256x128 macro.
$(DERIVATIVE_DESIGN): $(DERIVATIVE)/source.stamp
	@rm -rf $(DERIVATIVE_SOURCE).new
	@mkdir -p $(DERIVATIVE_SOURCE).new
	@cp -r rtl tb design.json $(DERIVATIVE_SOURCE).new/
	@for patch in $(ECO_PATCHES) $(DERIVATIVE_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(DERIVATIVE_SOURCE).new < $$patch || exit 1; \
	done
	@python3 -c "import json; \
	    design = json.load(open('$(DERIVATIVE_SOURCE).new/design.json')); \
	    moved = lambda name: '$(DERIVATIVE_SOURCE)/' + name if name.split('/')[0] in ('rtl', 'tb') else name; \
	    design['files'] = [moved(name.replace('sram_256x64', 'sram_256x128')) for name in design['files']]; \
	    design['bench']['files'] = [moved(name) for name in design['bench']['files']]; \
	    design['macros'] = [name.replace('fakeram_256x64', '$(DERIVATIVE_SRAM)') for name in design['macros']]; \
	    json.dump(design, open('$(DERIVATIVE_SOURCE).new/design.json', 'w'), indent=2)"
	@rm -rf $(DERIVATIVE_SOURCE) && mv $(DERIVATIVE_SOURCE).new $(DERIVATIVE_SOURCE)
	@echo "derivative: $(words $(ECO_PATCHES) $(DERIVATIVE_PATCHES)) patches applied in $(DERIVATIVE_SOURCE)"

# ---------------------------------------------------------------------------
# Testbench on the derivative's RTL
# ---------------------------------------------------------------------------

DERIVATIVE_MODEL        := $(SIM_DIR)/$(DERIVATIVE_SRAM).v
DERIVATIVE_FILES         = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DERIVATIVE_DESIGN)'))['files']))")
DERIVATIVE_BENCH_FILES   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DERIVATIVE_DESIGN)'))['bench']['files']))")
DERIVATIVE_BENCH_RUNS    = $(shell python3 -c "import json; print('\n'.join(json.load(open('$(DERIVATIVE_DESIGN)'))['bench']['plusargs']))" | tr ' ' ',')

$(DERIVATIVE)/bench/dpd_tb: $(DERIVATIVE_DESIGN) $(DERIVATIVE_MODEL) $(CELL_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(BENCH_SPLIT) \
	    -j $(THREADS) --top-module dpd_tb -Mdir $(@D) -o dpd_tb \
	    $(DERIVATIVE_FILES) $(CELL_MODELS) $(DERIVATIVE_MODEL) $(DERIVATIVE_BENCH_FILES) > $(DERIVATIVE)/bench.log 2>&1 \
	    || { tail -n 30 $(DERIVATIVE)/bench.log; exit 1; }

# Every run of the derivative's design file, at the 1.125 GHz period.
.PHONY: derivative-bench
derivative-bench: $(DERIVATIVE)/bench/dpd_tb
	@failed=0; \
	for run in $(DERIVATIVE_BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    if $(DERIVATIVE)/bench/dpd_tb $$args +period_ns=0.8888 > $(DERIVATIVE)/run.log 2>&1 \
	        && grep -qx 'BENCH PASS' $(DERIVATIVE)/run.log; then \
	        echo "pass  $$args"; \
	    else \
	        echo "FAIL  $$args"; tail -n 5 $(DERIVATIVE)/run.log; failed=1; \
	    fi; \
	done; \
	exit $$failed
