# ---------------------------------------------------------------------------
# views.mk : hand-off views of both levels and their checks
# ---------------------------------------------------------------------------

# Each level's views go to its views folder. GDS and SPEF are copies of the
# finished level's. The kit has one set of extraction rules, so the SPEF of
# every corner is the one extraction. Timing views are written one corner a
# session, and each SDC from an SS and an FF session.

VIEW_CORNERS    := SS TT FF
VIEW_MODES      := func shift
TOP_VIEWS       := $(HANDOFF)/views

LANE_VIEW_FILES := $(addprefix $(LANE_VIEWS)/dpd_lane,.gds .lef .v _sim.v \
                     $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                     $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
TOP_VIEW_FILES  := $(addprefix $(TOP_VIEWS)/dpd_actuator,.gds .lef .v _sim.v \
                     $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                     $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

.PHONY: views views-lane-all views-top
views:          views-lane-all views-top

# A reused tile's views come from a make call of its own grade.
ifneq ($(LANE_REUSED),)
views-lane-all:
	@mkdir -p $(LANE) && flock $(LANE)/reuse.lock $(MAKE) --no-print-directory GRADE=$(LANE_REUSED) views-lane-all
endif

# A view that a session writes beside another is listed without a recipe
# of its own, so each target ends by looking for every file.
ifeq ($(LANE_REUSED),)
views-lane-all: $(LANE_VIEW_FILES)
	@for view in $^; do test -s $$view || { echo "views: $$view is missing"; exit 1; }; done
	@echo "views: $(words $^) views of dpd_lane in $(LANE_VIEWS)"
endif

views-top: $(TOP_VIEW_FILES)
	@for view in $^; do test -s $$view || { echo "views: $$view is missing"; exit 1; }; done
	@echo "views: $(words $^) views of dpd_actuator in $(TOP_VIEWS)"

# ---------------------------------------------------------------------------
# dpd_lane
# ---------------------------------------------------------------------------

ifeq ($(LANE_REUSED),)

# The SS session of views-lane writes the netlists too.
$(LANE_VIEWS)/dpd_lane.v $(LANE_VIEWS)/dpd_lane_sim.v: $(LANE_VIEWS)/dpd_lane_SS.lib

$(LANE_VIEWS)/dpd_lane_%.sdc: $(LANE)/final.odb constraints/dpd_lane/%.sdc flow/dpd_lane/views.tcl $(LANE_SETUP)
	$(call run_session,dpd_lane,$(LANE),flow/dpd_lane/views.tcl,views_$*_SS,FLOW_MODE=$* FLOW_CORNER=SS)
	$(call run_session,dpd_lane,$(LANE),flow/dpd_lane/views.tcl,views_$*_FF,FLOW_MODE=$* FLOW_CORNER=FF)

$(LANE_VIEWS)/dpd_lane.gds: $(LANE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(LANE_VIEWS)/dpd_lane_%.spef: $(LANE)/final.spef
	@mkdir -p $(@D)
	cp $< $@

endif

# ---------------------------------------------------------------------------
# dpd_actuator
# ---------------------------------------------------------------------------

TOP_VIEW_SETUP := $(HANDOFF)/final.odb flow/dpd_actuator/views.tcl $(TOP_SETUP)

# The SS session also writes the abstract, with its supply pins at the bump
# map, and the netlists.
$(TOP_VIEWS)/dpd_actuator_%.lib: $(TOP_VIEW_SETUP) constraints/dpd_actuator/func.sdc $(LANE_VIEWS)/dpd_lane_%.lib
	$(call run_session,dpd_actuator,$(HANDOFF),flow/dpd_actuator/views.tcl,views_$*,FLOW_CORNER=$*)

$(addprefix $(TOP_VIEWS)/dpd_actuator,_SS.lib .lef .v _sim.v) &: $(TOP_VIEW_SETUP) constraints/dpd_actuator/func.sdc \
        $(LANE_VIEWS)/dpd_lane_SS.lib scripts/bump_map.py
	$(call run_session,dpd_actuator,$(HANDOFF),flow/dpd_actuator/views.tcl,views_SS,FLOW_CORNER=SS)

$(TOP_VIEWS)/dpd_actuator_%.sdc: $(TOP_VIEW_SETUP) constraints/dpd_actuator/%.sdc
	$(call run_session,dpd_actuator,$(HANDOFF),flow/dpd_actuator/views.tcl,views_$*_SS,FLOW_MODE=$* FLOW_CORNER=SS)
	$(call run_session,dpd_actuator,$(HANDOFF),flow/dpd_actuator/views.tcl,views_$*_FF,FLOW_MODE=$* FLOW_CORNER=FF)

$(TOP_VIEWS)/dpd_actuator.gds: $(HANDOFF)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/dpd_actuator_%.spef: $(HANDOFF)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Like the other own checks, these read the views that the build has left
# and build nothing. The top's abstract is held to the committed bump map,
# which check-bumps holds to the top's M9 straps.
VIEWS_BUMP_MAP ?= $(BUMPS)
VIEWS_CHECK  = python3 scripts/check_views.py --pnr "$(PNR_RUN)"
VIEWS_TIMING = --design dpd_actuator --netlist $(HANDOFF)/final.v --spef $(HANDOFF)/final.spef --block dpd_lane \
               --block-netlist $(LANE)/final.v --block-spef $(LANE)/final.spef \
               --lef $(TOP_VIEWS)/dpd_actuator.lef --sdc $(TOP_VIEWS)/dpd_actuator_func.sdc
LANE_LIBS   := $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/dpd_lane_$(corner).lib)
TOP_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/dpd_actuator_$(corner).lib)

.PHONY: check-views check-views-lef check-views-liberty check-views-model check-views-sdc check-views-fail
.NOTPARALLEL: check-views check-views-fail

check-views: check-views-lef check-views-liberty check-views-model check-views-sdc

check-views-lef:
	$(call own_check,views_lef_lane,VIEWS_LEF=$(LANE_VIEWS)/dpd_lane.lef VIEWS_DESIGN=dpd_lane \
	    $(PNR_RUN) scripts/check_views_lef.tcl)
	$(call own_check,views_lef_top,VIEWS_LEF=$(TOP_VIEWS)/dpd_actuator.lef VIEWS_DESIGN=dpd_actuator \
	    VIEWS_BUMPS=$(VIEWS_BUMP_MAP) $(PNR_RUN) scripts/check_views_lef.tcl)

check-views-liberty:
	$(call own_check,views_liberty_lane,VIEWS_LEF=$(LANE_VIEWS)/dpd_lane.lef VIEWS_DESIGN=dpd_lane \
	    VIEWS_LIBS="$(LANE_LIBS)" $(PNR_RUN) scripts/check_views_liberty.tcl)
	$(call own_check,views_liberty_top,VIEWS_LEF=$(TOP_VIEWS)/dpd_actuator.lef VIEWS_DESIGN=dpd_actuator \
	    VIEWS_LIBS="$(TOP_LIBS)" $(PNR_RUN) scripts/check_views_liberty.tcl)

check-views-model: check-views-model-SS check-views-model-FF

check-views-model-%:
	$(call own_check,views_model_$*,$(VIEWS_CHECK) --work $(CHECKS)/views/model_$* model --corner $* \
	    --model $(TOP_VIEWS)/dpd_actuator_$*.lib $(VIEWS_TIMING))

check-views-sdc: $(foreach mode,$(VIEW_MODES),check-views-sdc-lane-$(mode) check-views-sdc-top-$(mode))

check-views-sdc-lane-%:
	$(call own_check,views_sdc_lane_$*,$(VIEWS_CHECK) --work $(CHECKS)/views/sdc_lane_$* sdc --level dpd_lane \
	    --build $(LANE) --mode $* --reference constraints/dpd_lane/$*.sdc --written $(LANE_VIEWS)/dpd_lane_$*.sdc)

check-views-sdc-top-%:
	$(call own_check,views_sdc_top_$*,$(VIEWS_CHECK) --work $(CHECKS)/views/sdc_top_$* sdc --level dpd_actuator \
	    --build $(HANDOFF) --tile $(LANE_VIEWS) --mode $* --reference constraints/dpd_actuator/$*.sdc \
	    --written $(TOP_VIEWS)/dpd_actuator_$*.sdc)

# ---------------------------------------------------------------------------
# Failure tests
# ---------------------------------------------------------------------------

# The abstract with in_valid and out_valid swapped, a timing view cut off
# halfway, the fast comparison fed the slow model, and the tile's SDC with
# its budgets counted from the bare clock edge.
check-scripts-fail: check-views-fail

check-views-fail:
	@mkdir -p $(BAD)
	@sed -E 's/^(  (PIN|END) )in_valid$$/\1swapped_valid/; s/^(  (PIN|END) )out_valid$$/\1in_valid/; s/^(  (PIN|END) )swapped_valid$$/\1out_valid/' \
	    $(TOP_VIEWS)/dpd_actuator.lef > $(BAD)/dpd_actuator.lef
	@! cmp -s $(TOP_VIEWS)/dpd_actuator.lef $(BAD)/dpd_actuator.lef
	$(call expect_fail,views_lef,VIEWS_LEF=$(BAD)/dpd_actuator.lef VIEWS_DESIGN=dpd_actuator \
	    VIEWS_BUMPS=$(VIEWS_BUMP_MAP) $(PNR_RUN) scripts/check_views_lef.tcl)
	@head -n $$(( $$(wc -l < $(TOP_VIEWS)/dpd_actuator_SS.lib) / 2 )) $(TOP_VIEWS)/dpd_actuator_SS.lib > $(BAD)/dpd_actuator_SS.lib
	@! cmp -s $(TOP_VIEWS)/dpd_actuator_SS.lib $(BAD)/dpd_actuator_SS.lib
	$(call expect_fail,views_liberty,VIEWS_LEF=$(TOP_VIEWS)/dpd_actuator.lef VIEWS_DESIGN=dpd_actuator \
	    VIEWS_LIBS=$(BAD)/dpd_actuator_SS.lib $(PNR_RUN) scripts/check_views_liberty.tcl)
	$(call expect_fail,views_model,$(VIEWS_CHECK) --work $(BAD)/views_model model --corner FF \
	    --model $(TOP_VIEWS)/dpd_actuator_SS.lib $(VIEWS_TIMING))
	@sed -E 's|^source /opt/signoff/sdc.tcl$$|proc at_mean_arrival {clock} { list -clock $$clock }|' \
	    constraints/dpd_lane/func.sdc > $(BAD)/edge_func.sdc
	@! cmp -s constraints/dpd_lane/func.sdc $(BAD)/edge_func.sdc
	$(call expect_fail,views_sdc,$(VIEWS_CHECK) --work $(BAD)/views_sdc sdc --level dpd_lane --build $(LANE) \
	    --mode func --reference constraints/dpd_lane/func.sdc --written $(BAD)/edge_func.sdc)
