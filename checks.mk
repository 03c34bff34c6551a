# ---------------------------------------------------------------------------
# checks.mk : the project's own sign-off checks and their failure tests
# ---------------------------------------------------------------------------

# The checks read what the build has left and build nothing, so a missing
# netlist, DEF or parasitics file fails its check. The top is read from its
# final files once they exist, and from its placed ones before that.

CHECKS        := $(BUILD)/checks$(GRADE_SUFFIX)
LANE_NETLIST  := $(LANE)/final.v
TOP_NETLIST    = $(firstword $(wildcard $(HANDOFF)/final.v) $(TOP)/place.v)

# $(call own_check,NAME,COMMAND) runs COMMAND with its output in
# build/checks/NAME.log. It passes on exit 0 with CHECK PASS as the last
# verdict, and prints the figures and faults.
define own_check
	@mkdir -p $(CHECKS)
	@echo "[check] $(1)"
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|fail:|error:|note:|FAULT)' $(CHECKS)/$(1).log; \
	verdict=$$(grep -E '^CHECK (PASS|FAIL)$$' $(CHECKS)/$(1).log | tail -n 1); \
	echo "[check] $(1): $${verdict:-no verdict}, exit $$status"; \
	test $$status -eq 0 && test "$$verdict" = "CHECK PASS"
endef

# $(call expect_fail,NAME,COMMAND) runs a check on a bad input, which must
# end with CHECK FAIL and a non-zero exit.
define expect_fail
	@mkdir -p $(CHECKS)/bad
	@echo "[bad input] $(1)"
	@$(2) > $(CHECKS)/bad/$(1).log 2>&1; status=$$?; \
	grep -E '^(fail:|error:|FAULT)' $(CHECKS)/bad/$(1).log | head -n 3; \
	verdict=$$(grep -E '^CHECK (PASS|FAIL)$$' $(CHECKS)/bad/$(1).log | tail -n 1); \
	echo "[bad input] $(1): $${verdict:-no verdict}, exit $$status"; \
	test $$status -ne 0 && test "$$verdict" = "CHECK FAIL"
endef

.PHONY: own-checks check-scripts-fail flat-timing-trial
.NOTPARALLEL: own-checks check-scripts-fail flat-timing-trial

own-checks: check-gated check-slvt check-utilization check-reset check-scan check-flat check-views closure-figures
	@echo "own-checks: all passed on $(HANDOFF)"

# The same checks on the base top before its ECO, with the frozen RTL. Its
# views are not handed off, so they are not checked.
.PHONY: own-checks-base
own-checks-base:
	$(MAKE) check-gated check-slvt check-utilization check-reset check-scan check-flat closure-figures \
	    HANDOFF=$(TOP) CHECKS=$(BUILD)/checks/base
	@echo "own-checks-base: all passed on $(TOP)"

# ---------------------------------------------------------------------------
# Clock gating and SLVT share
# ---------------------------------------------------------------------------

HIERARCHY      = $(TOP_NETLIST) $(LANE_NETLIST) --macro $(SRAM_MACRO)

.PHONY: check-gated check-slvt
check-gated:
	$(call own_check,gated_share,python3 scripts/gated_share.py $(HIERARCHY))

check-slvt:
	$(call own_check,slvt_share,python3 scripts/slvt_share.py $(HIERARCHY))

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

LANE_LAYOUT    = $(firstword $(wildcard $(LANE)/final.def) $(LANE)/place.def)
TOP_LAYOUT     = $(firstword $(wildcard $(HANDOFF)/final.def) $(TOP)/place.def)
# A grade whose outline is fixed holds its start to a band (grades.mk).
UTILIZATION_BAND = $(if $(START_BAND),--band $(START_BAND))
TOP_ROUTE_LOGS = $(TOP)/logs/route.log $(TOP)/logs/eco.log $(if $(filter $(ECO_TOP),$(HANDOFF)),$(ECO_TOP)/logs/capture_clear.log)

.PHONY: check-utilization check-utilization-lane check-utilization-top
check-utilization: check-utilization-lane check-utilization-top

check-utilization-lane:
	$(call own_check,utilization_lane,python3 scripts/utilization.py --floorplan $(LANE)/floorplan.def \
	    --def $(LANE_LAYOUT) $(CELL_LEFS) --route-log $(LANE)/logs/route.log $(UTILIZATION_BAND))

check-utilization-top:
	$(call own_check,utilization_top,python3 scripts/utilization.py --floorplan $(TOP)/floorplan.def \
	    --def $(TOP_LAYOUT) $(CELL_LEFS) --lef $(SRAM_LEF) --lef $(LANE)/views/dpd_lane.lef \
	    $(addprefix --route-log ,$(TOP_ROUTE_LOGS)) $(UTILIZATION_BAND))

# ---------------------------------------------------------------------------
# Drop-in
# ---------------------------------------------------------------------------

# A speed grade that drops in for the 1.125 GHz part (make GRADE=1200
# check-dropin) must match it where the chip sees it: the tile's and the
# top's die, rows, tracks and pins (pin nets aside), the top's tile and
# SRAM places and orientations, its supply grid wire by wire, and both
# abstracts' size and pins. The 1.125 GHz files are those of the same
# build, whose finished DEFs are held to release 1.2's checksums in the run
# records. The bump map is the committed one, which check-bumps holds to
# each top's M9 straps.
DROPIN       := python3 scripts/compare_dropin.py
DROPIN_LANE  := $(BUILD)/dpd_lane
DROPIN_TOP   := $(BUILD)/dpd_actuator_eco

.PHONY: check-dropin check-dropin-lane-floorplan check-dropin-fail
check-dropin: check-dropin-lane-floorplan
	@test -n "$(GRADE_SUFFIX)" || { echo "check-dropin: run it with GRADE=1200 or GRADE=lp"; exit 1; }
	$(call own_check,dropin_lane_def,$(DROPIN) def $(DROPIN_LANE)/final.def $(LANE)/final.def)
	$(call own_check,dropin_lane_lef,$(DROPIN) lef $(DROPIN_LANE)/views/dpd_lane.lef $(LANE)/views/dpd_lane.lef --macro dpd_lane)
	$(call own_check,dropin_top_def,$(DROPIN) def $(DROPIN_TOP)/final.def $(HANDOFF)/final.def \
	    --macro dpd_lane --macro fakeram_256x64)
	$(call own_check,dropin_top_grid,$(DROPIN) grid $(DROPIN_TOP)/final.def $(HANDOFF)/final.def)
	$(call own_check,dropin_top_lef,$(DROPIN) lef $(DROPIN_TOP)/views/dpd_actuator.lef $(HANDOFF)/views/dpd_actuator.lef \
	    --macro dpd_actuator)

check-dropin-lane-floorplan:
	@test -n "$(GRADE_SUFFIX)" || { echo "check-dropin-lane-floorplan: run it with GRADE=1200 or GRADE=lp"; exit 1; }
	$(call own_check,dropin_lane_floorplan,$(DROPIN) def $(DROPIN_LANE)/floorplan.def $(LANE)/floorplan.def)

# The 1.125 GHz tile's floorplan against a copy with one pin moved by a
# track, and against a copy whose die is a site wider.
check-dropin-fail:
	@mkdir -p $(BAD)
	@awk '/^    - adv_in / { moved = 1 } moved && /PLACED|FIXED/ { $$4 = $$4 + 48; moved = 0 } { print }' \
	    $(DROPIN_LANE)/floorplan.def > $(BAD)/moved_pin.def
	@! cmp -s $(DROPIN_LANE)/floorplan.def $(BAD)/moved_pin.def
	$(call expect_fail,dropin_pin,$(DROPIN) def $(DROPIN_LANE)/floorplan.def $(BAD)/moved_pin.def)
	@grep -q '^fail: PINS:' $(BAD)/dropin_pin.log || { echo "check-dropin-fail: the moved pin was not reported"; exit 1; }
	@awk '/^DIEAREA / { $$7 = $$7 + 54 } { print }' $(DROPIN_LANE)/floorplan.def > $(BAD)/wide_die.def
	@! cmp -s $(DROPIN_LANE)/floorplan.def $(BAD)/wide_die.def
	$(call expect_fail,dropin_die,$(DROPIN) def $(DROPIN_LANE)/floorplan.def $(BAD)/wide_die.def)

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------

# The RTL with the bench, from a list file, so that a test can put a
# faulty copy of one RTL file in place of the original.
RESET_BENCH := tb/reset_check_tb.sv
RESET_SEEDS := 1 2 3

# $(call reset_list,LIST,RTL_FILES) writes the file list of the bench.
define reset_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) $(CELL_MODELS) $(SRAM_MODEL) $(RESET_BENCH) > $(1)
endef

# The ECO'd top and the 1.2 GHz top are checked with the patched RTL.
OWN_DESIGN   ?= $(if $(GRADE_SUFFIX),$(TOP)/design.json,$(if $(filter $(ECO_TOP),$(HANDOFF)),$(ECO_DESIGN),design.json))
OWN_FILES     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(OWN_DESIGN)'))['files']))")

$(CHECKS)/reset/files.f: $(OWN_DESIGN) $(CELL_MODELS) $(SRAM_MODEL) FORCE
	$(call reset_list,$@,$(OWN_FILES))

.PHONY: check-reset
check-reset: $(foreach seed,$(RESET_SEEDS),check-reset-$(seed))

check-reset-%: $(CHECKS)/reset/files.f
	$(call own_check,reset_$*,$(call sim_four_state,$<,reset_check_tb,$*))

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# Cell models come from the kit's Liberty, which gives none for the clock
# gates. The script copies the hand-written gate model for each ICG.
SCAN_CELLS  := $(CHECKS)/scan/cells.v
SCAN_RUN    := python3 scripts/scan_shift.py --cells $(SCAN_CELLS) --gate-model sim/cells/ICGx1_ASAP7_75t_L.sv \
               --threads $(THREADS) --period-ns 10

# The low-power revision's netlists hold RVT cells too.
MODEL_LIBS  := $(SS_LIBS) $(if $(VT_RVT),$(subst _LVT_,_RVT_,$(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_220123.lib,$(SS_LIBS))))

$(SCAN_CELLS): $(MODEL_LIBS)
	@mkdir -p $(@D)
	@echo "[models] $@"
	@yosys -q -p "$(foreach lib,$(MODEL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	    > $(@D)/cells.log 2>&1 || { tail -n 20 $(@D)/cells.log; rm -f $@; exit 1; }

.PHONY: check-scan check-scan-lane check-scan-top
check-scan: check-scan-lane check-scan-top

check-scan-lane: $(SCAN_CELLS)
	$(call own_check,scan_lane,$(SCAN_RUN) $(LANE_NETLIST) --clock clk_dsp --hold scan_en=1 \
	    --work $(CHECKS)/scan/dpd_lane)

check-scan-top: $(SCAN_CELLS) $(SRAM_MODEL)
	$(call own_check,scan_top,$(SCAN_RUN) $(TOP_NETLIST) $(LANE_NETLIST) --model $(SRAM_MODEL) \
	    --clock clk_dsp --clock pclk --hold scan_en=1 --hold scan_mode=1 --hold rst_dsp_n=1 --hold presetn=1 \
	    --work $(CHECKS)/scan/dpd_actuator)

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# Each corner and mode is timed in a session of its own. The settings go to
# the script in its environment.
FLAT_RUN    = $(PNR_RUN) scripts/flat_timing.tcl
LANE_SPEF  := $(LANE)/final.spef
LANE_BLOCK := FLAT_BLOCK=dpd_lane FLAT_BLOCK_NETLIST=$(LANE_NETLIST) FLAT_BLOCK_SPEF=$(LANE_SPEF)
TOP_FLAT   := FLAT_DESIGN=dpd_actuator FLAT_NETLIST=$(HANDOFF)/final.v FLAT_SPEF=$(HANDOFF)/final.spef $(LANE_BLOCK)
LANE_FLAT  := FLAT_DESIGN=dpd_lane FLAT_NETLIST=$(LANE_NETLIST) FLAT_SPEF=$(LANE_SPEF) \
              FLAT_SDC=constraints/dpd_lane/func.sdc FLAT_MODE=func

.PHONY: check-flat
check-flat: $(foreach mode,func shift,$(foreach corner,SS FF,check-flat-$(mode)-$(corner)))

check-flat-%: mode = $(word 1,$(subst -, ,$*))
check-flat-%: corner = $(word 2,$(subst -, ,$*))
check-flat-%:
	$(call own_check,flat_$(mode)_$(corner),FLAT_MODE=$(mode) FLAT_CORNER=$(corner) \
	    FLAT_SDC=constraints/dpd_actuator/$(mode).sdc $(TOP_FLAT) $(FLAT_RUN))

# The worst setup paths through the hierarchy at SS in each mode, by kind
# (inside the tiles, from the top's registers into them, out of them, and
# among the top's), for the run records. FLAT_PATHS_OUT names the folder.
# Run at another period (CLK_DSP_PERIOD_PS=833.3 on the 1.125 GHz layout),
# it measures that layout against the other grade. It judges nothing.
FLAT_PATHS_OUT ?= $(HANDOFF)/reports

.PHONY: flat-paths
flat-paths: $(foreach mode,func shift,flat-paths-$(mode))

flat-paths-%:
	@mkdir -p $(FLAT_PATHS_OUT)
	@echo "[flat paths] $* at SS, clk_dsp $(CLK_DSP_PERIOD_PS) ps, to $(FLAT_PATHS_OUT)/flat_paths_$*_SS.txt"
	@FLAT_MODE=$* FLAT_CORNER=SS FLAT_SDC=constraints/dpd_actuator/$*.sdc $(TOP_FLAT) FLAT_PATHS=40 \
	    FLAT_PATHS_REPORT=$(FLAT_PATHS_OUT)/flat_paths_$*_SS.txt $(FLAT_RUN) > $(FLAT_PATHS_OUT)/flat_paths_$*_SS.log 2>&1; \
	grep "^FIGURE\|^fail\|^CHECK" $(FLAT_PATHS_OUT)/flat_paths_$*_SS.log; \
	grep -q "^CHECK \(PASS\|FAIL\)$$" $(FLAT_PATHS_OUT)/flat_paths_$*_SS.log && grep -q "^## top_only" $(FLAT_PATHS_OUT)/flat_paths_$*_SS.txt \
	    || { echo "flat paths: the $* run ended without its figures or paths"; tail -n 20 $(FLAT_PATHS_OUT)/flat_paths_$*_SS.log; exit 1; }

# Flat timing at placement: the tile after its clock stage, placed with its
# tree but not routed, with the parasitics that placement estimates, inside
# a routed top (FLAT_PLACED_TOP, by default the 1.125 GHz part's finished
# top), at SS in func, with the worst paths by kind. A change of the tile is
# judged here before routing (make GRADE=1200 flat-placed). It judges
# nothing itself.
FLAT_PLACED_TOP ?= $(BUILD)/dpd_actuator_eco

.PHONY: flat-placed
flat-placed: $(LANE)/cts.odb flow/dpd_lane/estimate.tcl
	$(call run_session,dpd_lane,$(LANE),flow/dpd_lane/estimate.tcl,estimate,)
	@$(MAKE) --no-print-directory flat-paths-func LANE_NETLIST=$(LANE)/cts.v LANE_SPEF=$(LANE)/cts_estimate.spef \
	    HANDOFF=$(FLAT_PLACED_TOP) FLAT_PATHS_OUT=$(LANE)/reports/flat_placed

# The tile inside a wrapper whose wires have no length, read under
# read_spef -path, must pass and give the figures of the tile timed alone.
TRIAL   := $(CHECKS)/trial
WRAPPED := FLAT_DESIGN=dpd_lane_wrapper FLAT_NETLIST=$(TRIAL)/wrapper.v FLAT_SPEF=$(TRIAL)/wrapper.spef $(LANE_BLOCK)

flat-timing-trial: flat-trial-SS flat-trial-FF
	@echo "trial: the wrapped tile gives the figures of the tile alone"

$(TRIAL)/wrapper.v: $(LANE_NETLIST) scripts/wrap_block.py
	@mkdir -p $(@D)
	python3 scripts/wrap_block.py $< --name dpd_lane_wrapper --instance u_lane0 --verilog $@ \
	    --spef $(TRIAL)/wrapper.spef

flat-trial-%: $(TRIAL)/wrapper.v
	$(call own_check,trial_alone_$*,$(LANE_FLAT) FLAT_CORNER=$* $(FLAT_RUN))
	$(call own_check,trial_wrapped_$*,$(LANE_FLAT) FLAT_CORNER=$* $(WRAPPED) $(FLAT_RUN))
	@for run in alone wrapped; do \
	    sed -nE 's/^FIGURE flat_dpd_lane(_wrapper)?_/FIGURE /p' $(CHECKS)/trial_$${run}_$*.log > $(TRIAL)/$$run.txt; \
	done; \
	diff $(TRIAL)/alone.txt $(TRIAL)/wrapped.txt || { echo "trial: the wrapped tile differs at $*"; exit 1; }

# ---------------------------------------------------------------------------
# Enable and broadcast closure
# ---------------------------------------------------------------------------

# Flat timing of the adv and coefficient broadcast paths on the final
# layouts of both levels, with the exceptions of every constraint file.
# The bad inputs are the top netlist with the adv_in of u_lane5 left open,
# and with the D input of the adv_column[3] copy tied low.
CLOSURE_RUN    = $(PNR_RUN) scripts/closure_figures.tcl
CLOSURE_SDCS  := $(wildcard constraints/dpd_actuator/*.sdc constraints/dpd_lane/*.sdc)
CLOSURE        = $(TOP_FLAT) FLAT_SDC=constraints/dpd_actuator/func.sdc CLOSURE_DEF=$(HANDOFF)/final.def \
                 CLOSURE_BLOCK_DEF=$(LANE)/final.def CLOSURE_SDCS="$(CLOSURE_SDCS)"

.PHONY: closure-figures closure-figures-fail
closure-figures:
	@mkdir -p $(HANDOFF)/reports
	$(call own_check,closure_figures,$(CLOSURE) CLOSURE_REPORT=$(HANDOFF)/reports/closure_figures.txt $(CLOSURE_RUN))

closure-figures-fail:
	@mkdir -p $(BAD)
	@sed -E '/^ *dpd_lane u_lane5 /s/\.adv_in\([^)]*\)/.adv_in()/' $(HANDOFF)/final.v > $(BAD)/open_adv_in.v
	@! cmp -s $(HANDOFF)/final.v $(BAD)/open_adv_in.v
	$(call expect_fail,closure_figures,$(CLOSURE) FLAT_NETLIST=$(BAD)/open_adv_in.v \
	    CLOSURE_REPORT=$(BAD)/closure_figures.txt $(CLOSURE_RUN))
	@sed -E "/u_advance\.adv_column\[3\]/,/;/s/\.D\([^)]*\)/.D(1'b0)/" $(HANDOFF)/final.v > $(BAD)/tied_copy.v
	@! cmp -s $(HANDOFF)/final.v $(BAD)/tied_copy.v
	$(call expect_fail,closure_figures_input,$(CLOSURE) FLAT_NETLIST=$(BAD)/tied_copy.v \
	    CLOSURE_REPORT=$(BAD)/closure_figures_input.txt $(CLOSURE_RUN))
	@grep -q '^fail: .*no timed path from in_valid' $(BAD)/closure_figures_input.log \
	    || { echo "closure figures: the tied copy was not reported"; exit 1; }
	$(call expect_fail,closure_figures_budgets,$(CLOSURE) FLOW_PORT_HOLD_BUDGETS=$(BAD)/no_such_budgets.sdc \
	    CLOSURE_REPORT=$(BAD)/closure_figures_budgets.txt $(CLOSURE_RUN))
	@grep -q '^fail: .*no_such_budgets.sdc, sourced by a constraint file, is missing' $(BAD)/closure_figures_budgets.log \
	    || { echo "closure figures: the missing budget file was not reported"; exit 1; }

# ---------------------------------------------------------------------------
# Port hold budgets of the low-power tile
# ---------------------------------------------------------------------------

# The minimum input delays of the low-power tile, from the released
# 1.125 GHz layouts (scripts/port_hold_budgets.sh), and the tile alone with
# nb_lead_in's budget raised to 80 ps, which must read better than flat and
# fail.
HOLD_WORK := $(BUILD)/checks/hold_budgets
HOLD_RUN   = PNR_RUN="$(PNR_RUN)" HOLD_WORK=$(HOLD_WORK) sh scripts/port_hold_budgets.sh

.PHONY: hold-budgets hold-budgets-fail
hold-budgets:
	$(HOLD_RUN)

hold-budgets-fail: hold-budgets
	@mkdir -p $(BAD)
	@sed -E 's/-min [0-9]+ +(\[get_ports \{nb_lead_in)/-min 80   \1/' constraints/dpd_lane/port_hold_lp.sdc > $(BAD)/port_hold_raised.sdc
	@! cmp -s constraints/dpd_lane/port_hold_lp.sdc $(BAD)/port_hold_raised.sdc
	$(call expect_fail,hold_budgets_check,env HOLD_STEP=check HOLD_MODE=func HOLD_WORK=$(HOLD_WORK) \
	    HOLD_BUDGET_SDC=$(BAD)/port_hold_raised.sdc FLAT_BLOCK_NETLIST=$(BUILD)/dpd_lane/final.v \
	    FLAT_BLOCK_SPEF=$(BUILD)/dpd_lane/final.spef $(PNR_RUN) scripts/port_hold_budgets.tcl)

# ---------------------------------------------------------------------------
# Failure tests
# ---------------------------------------------------------------------------

# Each check is fed an input made bad on purpose and must fail on it. Each
# bad copy is compared with its original, so that an edit that no longer
# matches stops the test.
BAD := $(CHECKS)/bad

# The top's placed DEF with its die made taller, and the tile's with one
# spare input taken off its tie net. Each must fail on its own rule alone,
# to avoid the test passing on another fault.
.PHONY: check-floorplan-fail
check-floorplan-fail:
	@mkdir -p $(BAD)
	@awk '/^DIEAREA / { $$8 = int($$7 / 2.1) } { print }' $(TOP)/place.def > $(BAD)/tall_outline.def
	@! cmp -s $(TOP)/place.def $(BAD)/tall_outline.def
	$(call expect_fail,floorplan_outline,$(CHECK_FLOORPLAN) --def $(BAD)/tall_outline.def $(TOP_PLAN) \
	    --spare-groups $(TOP_SPARE_GROUPS) --spare-window 'u_dsp_regs.*')
	@grep '^FAIL ' $(BAD)/floorplan_outline.log
	@test "$$(grep -c '^FAIL ' $(BAD)/floorplan_outline.log)" = 1 && grep -q '^FAIL outline:' $(BAD)/floorplan_outline.log \
	    || { echo "check-floorplan-fail: a check other than the outline failed"; exit 1; }
	@sed -E 's/ \( spare_05_nand2_1 B \)//' $(LANE)/place.def > $(BAD)/open_spare.def
	@! cmp -s $(LANE)/place.def $(BAD)/open_spare.def
	$(call expect_fail,floorplan_spares,$(CHECK_FLOORPLAN) --def $(BAD)/open_spare.def --floorplan $(LANE)/floorplan.def \
	    --settings flow/dpd_lane/setup.tcl $(CELL_LEFS) --spare-groups 12)
	@grep '^FAIL ' $(BAD)/floorplan_spares.log
	@test "$$(grep -c '^FAIL ' $(BAD)/floorplan_spares.log)" = 1 \
	    && grep -qx 'FAIL spares: spare_05_nand2_1 B is open, not on spare_05_low' $(BAD)/floorplan_spares.log \
	    || { echo "check-floorplan-fail: the open spare input was not the only fault"; exit 1; }

# The deep-capture top with its die made taller, and with one west SRAM
# moved 1.08 um off its column (make GRADE=4k check-floorplan-fail-4k).
# Each must fail on its own rule alone.
.PHONY: check-floorplan-fail-4k
check-floorplan-fail-4k:
	@mkdir -p $(BAD)
	@awk '/^DIEAREA / { $$8 = int($$7 / 2.1) } { print }' $(TOP)/place.def > $(BAD)/tall_outline_4k.def
	@! cmp -s $(TOP)/place.def $(BAD)/tall_outline_4k.def
	$(call expect_fail,floorplan_outline_4k,$(CHECK_FLOORPLAN) --def $(BAD)/tall_outline_4k.def $(TOP_PLAN) \
	    --spare-groups $(TOP_SPARE_GROUPS) --spare-window 'u_dsp_regs.*')
	@grep '^FAIL ' $(BAD)/floorplan_outline_4k.log
	@test "$$(grep -c '^FAIL ' $(BAD)/floorplan_outline_4k.log)" = 1 && grep -q '^FAIL outline:' $(BAD)/floorplan_outline_4k.log \
	    || { echo "check-floorplan-fail-4k: a check other than the outline failed"; exit 1; }
	@awk '$$1 == "-" && $$2 ~ /u_in_ram2\.u_macro$$/ && $$5 == "FIXED" { $$7 -= 1080 } { print }' $(TOP)/place.def > $(BAD)/moved_sram_4k.def
	@! cmp -s $(TOP)/place.def $(BAD)/moved_sram_4k.def
	$(call expect_fail,floorplan_places_4k,$(CHECK_FLOORPLAN) --def $(BAD)/moved_sram_4k.def $(TOP_PLAN) \
	    --spare-groups $(TOP_SPARE_GROUPS) --spare-window 'u_dsp_regs.*')
	@grep '^FAIL ' $(BAD)/floorplan_places_4k.log
	@test "$$(grep -c '^FAIL ' $(BAD)/floorplan_places_4k.log)" = 1 && grep -q '^FAIL SRAM places:' $(BAD)/floorplan_places_4k.log \
	    || { echo "check-floorplan-fail-4k: a check other than the SRAM places failed"; exit 1; }

check-scripts-fail: $(SCAN_CELLS) $(SRAM_MODEL) closure-figures-fail check-floorplan-fail
	@mkdir -p $(BAD)
	@sed -E 's/\.CLK\(clknet_leaf_[0-9]+__[0-9]+_\)/.CLK(clk_dsp)/' $(LANE_NETLIST) > $(BAD)/ungated.v
	@! cmp -s $(LANE_NETLIST) $(BAD)/ungated.v
	$(call expect_fail,gated_share,python3 scripts/gated_share.py $(BAD)/ungated.v)
	@sed -E 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(LANE_NETLIST) > $(BAD)/all_slvt.v
	@! cmp -s $(LANE_NETLIST) $(BAD)/all_slvt.v
	$(call expect_fail,slvt_share,python3 scripts/slvt_share.py $(BAD)/all_slvt.v)
	@sed -E 's/^(ROW .* DO )[0-9]+/\12000/' $(LANE)/floorplan.def > $(BAD)/wide_floorplan.def
	@! cmp -s $(LANE)/floorplan.def $(BAD)/wide_floorplan.def
	$(call expect_fail,utilization,python3 scripts/utilization.py --floorplan $(BAD)/wide_floorplan.def \
	    --def $(LANE_LAYOUT) $(CELL_LEFS) --route-log $(LANE)/logs/route.log)
	@sed -E 's/^(ROW .* DO )[0-9]+/\1700/' $(LANE)/floorplan.def > $(BAD)/narrow_floorplan.def
	@! cmp -s $(LANE)/floorplan.def $(BAD)/narrow_floorplan.def
	@sed -E 's/^route: 0 violations left by the router$$/route: 3 violations left by the router/' \
	    $(LANE)/logs/route.log > $(BAD)/violations_route.log
	@! cmp -s $(LANE)/logs/route.log $(BAD)/violations_route.log
	$(call expect_fail,utilization,python3 scripts/utilization.py --floorplan $(BAD)/narrow_floorplan.def \
	    --def $(LANE_LAYOUT) $(CELL_LEFS) --route-log $(BAD)/violations_route.log)
	$(call expect_fail,utilization_band,python3 scripts/utilization.py --floorplan $(BAD)/narrow_floorplan.def \
	    --def $(LANE_LAYOUT) $(CELL_LEFS) --route-log $(LANE)/logs/route.log --band 1.0)
	@grep -q '^fail: .*outside 57.0% to 59.0%' $(BAD)/utilization_band.log \
	    || { echo "check-scripts-fail: the start outside the band was not reported"; exit 1; }
	@sed -E "s/if \(rst_dsp\)$$/if (1'b0)/" rtl/top_advance.sv > $(BAD)/top_advance.sv
	@! cmp -s rtl/top_advance.sv $(BAD)/top_advance.sv
	$(call reset_list,$(BAD)/reset.f,$(patsubst rtl/top_advance.sv,$(BAD)/top_advance.sv,$(DESIGN_FILES)))
	$(call expect_fail,reset_check,$(call sim_four_state,$(BAD)/reset.f,reset_check_tb,1))
	@sed -E "0,/\.SI\(/s/\.SI\([^)]*\)/.SI(1'b0)/" $(LANE_NETLIST) > $(BAD)/cut_chain.v
	@! cmp -s $(LANE_NETLIST) $(BAD)/cut_chain.v
	$(call expect_fail,scan_shift,$(SCAN_RUN) $(BAD)/cut_chain.v --clock clk_dsp --hold scan_en=1 --work $(BAD)/scan)
	@sed -E 's/^(\*[0-9]+ )u_t1/\1renamed_t1/' $(LANE_SPEF) > $(BAD)/renamed.spef
	@! cmp -s $(LANE_SPEF) $(BAD)/renamed.spef
	$(call expect_fail,flat_timing,$(LANE_FLAT) FLAT_CORNER=SS FLAT_SPEF=$(BAD)/renamed.spef $(FLAT_RUN))
	@awk -v net=clknet_leaf_0_clk_dsp '$$2 == net { id = $$1 } /^\*D_NET/ { inside = ($$2 == id) } \
	    /^\*RES/ { resistors = 1 } /^\*END/ { resistors = 0 } \
	    inside && resistors && NF == 4 { $$4 = $$4 * 100 } { print }' $(LANE_SPEF) > $(BAD)/slow_leaf.spef
	@! cmp -s $(LANE_SPEF) $(BAD)/slow_leaf.spef
	$(call expect_fail,flat_skew,$(LANE_FLAT) FLAT_CORNER=SS FLAT_SPEF=$(BAD)/slow_leaf.spef $(FLAT_RUN))
	@echo "check-scripts-fail: every check failed on its bad input"
