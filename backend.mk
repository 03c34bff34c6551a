# ---------------------------------------------------------------------------
# backend.mk : clock tree, routing, finish and views of both levels
# ---------------------------------------------------------------------------

# The KLayout module for the GDS merge comes with the system's Python.
PYTHON_EXE      ?= python3
export PYTHON_EXE

LANE_FIGURES    := flow/common/figures.tcl
LANE_VIEWS      := $(LANE)/views
LANE_CORNERS    := SS TT FF
LANE_MODES      := func shift

# $(call run_session,LEVEL,BUILD,SCRIPT,NAME,SETTINGS) runs the router on
# SCRIPT as run_stage does, with SETTINGS in its environment and its log
# under NAME. It serves scripts that run once for each corner or mode.
define run_session
	@mkdir -p $(2)/logs
	@echo "[$(1)] $(4)"
	@start=$$(date +%s); \
	$(5) FLOW_BUILD=$(2) $(PNR_RUN) $(3) > $(2)/logs/$(4).log 2>&1 \
	    || { tail -n 30 $(2)/logs/$(4).log; exit 1; }; \
	echo "[$(1)] $(4) done in $$(( $$(date +%s) - start )) s"
endef

# ---------------------------------------------------------------------------
# dpd_lane
# ---------------------------------------------------------------------------

ifeq ($(LANE_REUSED),)

.PHONY: cts-lane route-lane final-lane views-lane
cts-lane:   $(LANE)/cts.odb
route-lane: $(LANE)/route.odb
final-lane: $(LANE)/final.odb $(foreach mode,$(LANE_MODES),$(LANE)/reports/final_$(mode)_ends.txt)
views-lane: $(LANE_VIEWS)/dpd_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/dpd_lane_$(corner).lib)

# The router's results may depend on its thread count, so these stages run
# on eight threads whatever THREADS is set to, on the command line too.
LANE_PINNED     := $(foreach stage,cts route final,$(LANE)/$(stage).stamp $(LANE)/$(stage).odb) \
                   $(foreach mode,$(LANE_MODES),$(LANE)/reports/final_$(mode)_ends.txt) \
                   $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/dpd_lane_$(corner).lib)
$(LANE_PINNED): private override THREADS := 8

$(LANE)/cts.stamp: $(LANE)/place.odb FORCE
	$(call stamp,$< $(LANE_SETUP) $(LANE_FIGURES) flow/common/threshold.tcl flow/dpd_lane/cts.tcl,$(DONT_USE) $(PNR_VERSION) THREADS=$(THREADS))

$(LANE)/cts.odb: $(LANE)/cts.stamp
	$(call run_stage,dpd_lane,cts)

$(LANE)/route.stamp: $(LANE)/cts.odb FORCE
	$(call stamp,$< $(LANE_SETUP) $(LANE_FIGURES) flow/common/threshold.tcl flow/dpd_lane/route.tcl,$(DONT_USE) $(PNR_VERSION) THREADS=$(THREADS))

$(LANE)/route.odb: $(LANE)/route.stamp
	$(call run_stage,dpd_lane,route)

# finish.tcl writes final.odb first, then the DEF, netlist, GDS and SPEF.
$(LANE)/final.stamp: $(LANE)/route.odb FORCE
	$(call stamp,$< $(LANE)/route.spef $(LANE_SETUP) $(LANE_FIGURES) flow/common/threshold.tcl flow/dpd_lane/finish.tcl flow/common/gds.py tools/routed_checks.tcl,$(PNR_VERSION) THREADS=$(THREADS))

$(LANE)/final.odb: $(LANE)/final.stamp
	$(call run_stage,dpd_lane,finish)

$(LANE)/final.def $(LANE)/final.v $(LANE)/final.gds $(LANE)/final.spef: $(LANE)/final.odb

# Timing of the finished tile in each mode, setup at SS and hold at FF.
$(LANE)/reports/final_%_ends.txt: $(LANE)/final.odb constraints/dpd_lane/%.sdc flow/common/final_timing.tcl $(LANE_SETUP) $(LANE_FIGURES)
	$(call run_session,dpd_lane,$(LANE),flow/common/final_timing.tcl,final_$*,FLOW_LEVEL=dpd_lane FLOW_MODE=$*)

# One session for each corner. The SS session also writes the abstract and
# the netlists.
$(LANE_VIEWS)/dpd_lane_%.lib: $(LANE)/final.odb constraints/dpd_lane/func.sdc flow/dpd_lane/views.tcl $(LANE_SETUP)
	$(call run_session,dpd_lane,$(LANE),flow/dpd_lane/views.tcl,views_$*,FLOW_CORNER=$*)

$(LANE_VIEWS)/dpd_lane.lef: $(LANE_VIEWS)/dpd_lane_SS.lib

# The final netlist against the RTL, as equiv-lane does for the placed one.
.PHONY: equiv-final-lane
equiv-final-lane: $(LANE)/final.odb
	@echo "[dpd_lane] equivalence of final.v"
	@EQUIV_THREADS=8 $(EQUIV_RUN) dpd_lane $(LANE)/final.v $(RTL_DIR) $(LANE)/synth_stages \
	    $(LANE)/equivalence_final "$(TAPS_PARAMETER)" $(SS_LIBS) > $(LANE)/logs/equivalence_final.log 2>&1 \
	    || { tail -n 20 $(LANE)/logs/equivalence_final.log; exit 1; }
	@$(EQUIV_SUMMARY) $(LANE)/logs/equivalence_final.log

endif

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

ifeq ($(LANE_REUSED),)
pictures: $(PICTURES)/dpd_lane_route.png

$(PICTURES)/dpd_lane_route.png: $(LANE)/route.odb
	$(call picture,$(KIT_LEFS),$(LANE)/route.def,,320)
endif

# ---------------------------------------------------------------------------
# dpd_actuator
# ---------------------------------------------------------------------------

.PHONY: cts-top route-top eco-top final-top
cts-top:   $(TOP)/cts.odb
route-top: $(TOP)/route.odb
eco-top:   $(TOP)/eco.odb
final-top: $(TOP)/final.odb

TOP_FIGURES     := $(LANE_FIGURES) flow/dpd_actuator/trunk.tcl
TOP_PINNED      := $(foreach stage,cts route eco final,$(TOP)/$(stage).stamp $(TOP)/$(stage).odb)
$(TOP_PINNED): private override THREADS := 8

# The clock stage balances the top's registers into the window of the
# tile's own registers, which it reads from the tile's final timing.
# A reused tile gives its latency at FF too (Makefile).
TILE_LATENCY    := $(LANE)/reports/final_func_clock.txt $(if $(LANE_REUSED),$(LANE)/reports/final_func_FF_clock.txt)

$(TOP)/cts.stamp: $(TOP)/place.odb $(LANE)/reports/final_func_ends.txt $(TILE_LATENCY) FORCE
	$(call stamp,$< $(TOP_SETUP) $(TOP_FIGURES) $(TILE_LATENCY) flow/common/threshold.tcl flow/dpd_actuator/cts.tcl,$(DONT_USE) $(PNR_VERSION) THREADS=$(THREADS))

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run_stage,dpd_actuator,cts)

$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	$(call stamp,$< $(TOP_SETUP) $(TOP_FIGURES) flow/dpd_actuator/route.tcl tools/repair_scope.tcl,$(DONT_USE) $(PNR_VERSION) THREADS=$(THREADS))

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run_stage,dpd_actuator,route)

# The ECO stage edits the routed database and routes the changes.
$(TOP)/eco.stamp: $(TOP)/route.odb FORCE
	$(call stamp,$< $(TOP_SETUP) $(TOP_FIGURES) flow/common/threshold.tcl flow/dpd_actuator/eco.tcl,$(DONT_USE) $(PNR_VERSION) THREADS=$(THREADS))

$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call run_stage,dpd_actuator,eco)

# finish.tcl writes final.odb first, then the DEF, netlist, GDS and SPEF.
$(TOP)/final.stamp: $(TOP)/eco.odb $(LANE)/final.gds FORCE
	$(call stamp,$< $(TOP_SETUP) $(TOP_FIGURES) $(LANE)/final.gds flow/dpd_actuator/finish.tcl flow/common/gds.py tools/routed_checks.tcl,$(PNR_VERSION) THREADS=$(THREADS))

$(TOP)/final.odb: $(TOP)/final.stamp
	$(call run_stage,dpd_actuator,finish)

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds $(TOP)/final.spef: $(TOP)/final.odb

# The spine's cut by kind and the use of its gcells, on the global route
# that the detailed route starts from. The first session routes a copy with
# no signal nets for the tracks that blockages and the layer adjustment
# take, the second reads them.
.PHONY: spine-top
spine-top: $(TOP)/reports/route_global_spine.txt

$(TOP)/reports/route_global_reserved.txt: $(TOP)/route.odb flow/dpd_actuator/spine_report.tcl flow/dpd_actuator/spine_cut.tcl
	$(call run_session,dpd_actuator,$(TOP),flow/dpd_actuator/spine_report.tcl,spine_reserved,FLOW_STAGE=route_global FLOW_STEP=reserved)

$(TOP)/reports/route_global_spine.txt: $(TOP)/reports/route_global_reserved.txt
	$(call run_session,dpd_actuator,$(TOP),flow/dpd_actuator/spine_report.tcl,spine_report,FLOW_STAGE=route_global FLOW_STEP=report)
	@grep "spine" $(TOP)/logs/spine_report.log | grep -v "^\[" | head -n 20

pictures: $(PICTURES)/dpd_actuator_route.png

$(PICTURES)/dpd_actuator_route.png: $(TOP)/eco.odb
	$(call picture,$(TOP_LEFS),$(TOP)/eco.def,,1400)

# ---------------------------------------------------------------------------
# Floorplan variants
# ---------------------------------------------------------------------------

# The spine and SRAM column cuts, wire length and overflow of a top's first
# global route on its clock stage's cells, by which floorplan variants are
# compared beside the clock stage's own figures (make GRADE=4k
# TOP=build/VARIANT TOP_WEST_SINGLE=... variant-figures).
.PHONY: variant-figures
variant-figures: $(TOP)/reports/variant_figures.txt

$(TOP)/reports/variant_figures.txt: $(TOP)/cts.odb flow/dpd_actuator/variant_figures.tcl
	$(call run_session,dpd_actuator,$(TOP),flow/dpd_actuator/variant_figures.tcl,variant,)
	@grep "^variant" $(TOP)/logs/variant.log > $@
	@cat $@
