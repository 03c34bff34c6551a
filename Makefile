# ---------------------------------------------------------------------------
# Makefile : Cretonne-DPD build, synthesis through global route
# ---------------------------------------------------------------------------

# Each stage writes build/LEVEL/STAGE.*. A stage is redone when the content
# of its inputs changes (an md5 stamp beside it), not when their dates do,
# so a run restarts from the first stage whose inputs differ.

include tools/tools.mk
include grades.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME   ?= /opt/orfs/flow
BUILD       := build
# TAPS overrides the RTL's default, for trial builds only.
TAPS        ?=
RTL_DIR     ?= rtl

export FLOW_HOME

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# DFFHQx4 has no scan twin and DFFASRHQN an asynchronous control, which no
# scan flop has. The weak xp cells are barred as in the platform.
DONT_USE       := $(strip DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* $(VT_DONT_USE))

# Scan flops come in by the swap after the floorplan, never from synthesis.
SYNTH_DONT_USE := $(DONT_USE) SDF*_ASAP7_75t_*

export DONT_USE

ASAP7_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS        := $(foreach vt,LVT SLVT, \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# $(call stamp,FILES,SETTINGS) writes the md5 of the files and the settings
# to the target, and leaves an unchanged stamp untouched.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; echo '$(GRADE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# $(call run_stage,LEVEL,STAGE) runs the router on flow/LEVEL/STAGE.tcl in
# the folder of the target.
define run_stage
	@mkdir -p $(@D)/logs
	@echo "[$(1)] $(2)"
	@rm -f $@
	@start=$$(date +%s); \
	FLOW_BUILD=$(@D) $(PNR_RUN) flow/$(1)/$(2).tcl > $(@D)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(@D)/logs/$(2).log; exit 1; }; \
	echo "[$(1)] $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Every RTL file counts for each level, since a level reads the modules it
# needs from the RTL folder. An edit elsewhere then reruns synthesis only,
# as an unchanged netlist leaves the later stages alone.
FLOW_COMMON    := $(addprefix flow/common/,platform.tcl checks.tcl scan.tcl reports.tcl spine.tcl)
PLACE_COMMON   := flow/common/spares.tcl flow/common/figures.tcl flow/common/threshold.tcl
RTL_FILES       = $(sort $(wildcard $(RTL_DIR)/*.sv))
TOP_RTL_FILES   = $(sort $(wildcard $(TOP_RTL_DIR)/*.sv))
TAPS_PARAMETER := $(if $(TAPS),TAPS=$(TAPS))
SIGNOFF_SDC    := /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# dpd_lane
# ---------------------------------------------------------------------------

LANE       ?= $(BUILD)/dpd_lane$(GRADE_SUFFIX)
LANE_SDC   := constraints/dpd_lane/flow.sdc
LANE_SETUP := $(FLOW_COMMON) flow/dpd_lane/setup.tcl $(LANE_SDC) $(LANE_PORT_HOLD) $(SIGNOFF_SDC)

ifeq ($(LANE_REUSED),)

.PHONY: synth-lane floorplan-lane pdn-lane place-lane groute-lane
synth-lane:     $(LANE)/synth.v
floorplan-lane: $(LANE)/floorplan.odb
pdn-lane:       $(LANE)/pdn.odb
place-lane:     $(LANE)/place.odb
groute-lane:    $(LANE)/groute.odb

$(LANE)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(LANE_SDC) $(LANE_PORT_HOLD) $(SIGNOFF_SDC),TAPS=$(TAPS) $(SYNTH_DONT_USE) $(SS_LIBS) $(SYNTH_VERSION))

$(LANE)/synth.v: $(LANE)/synth.stamp
	@mkdir -p $(LANE)/logs
	@echo "[dpd_lane] synthesis $(TAPS_PARAMETER)"
	@start=$$(date +%s); \
	SYNTH_TOP=dpd_lane SYNTH_RTL=$(RTL_DIR)/dpd_lane.sv SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_PARAMETERS="$(TAPS_PARAMETER)" \
	SYNTH_SDC=$(LANE_SDC) SYNTH_LIBS="$(SS_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(LANE)/reports SYNTH_STAGES=$(LANE)/synth_stages \
	SYNTH_THREADS=$(THREADS) $(SYNTH_RUN) > $(LANE)/logs/synth.log 2>&1 \
	    || { tail -n 30 $(LANE)/logs/synth.log; exit 1; }; \
	echo "[dpd_lane] synthesis done in $$(( $$(date +%s) - start )) s"
	@$(SYNTH_SUMMARY) $(LANE)/logs/synth.log

$(LANE)/floorplan.stamp: $(LANE)/synth.v $(LANE_REFERENCE) FORCE
	$(call stamp,$< $(LANE_SETUP) $(LANE_REFERENCE) flow/common/reference.tcl flow/dpd_lane/floorplan.tcl,$(DONT_USE) $(PNR_VERSION))

$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	$(call run_stage,dpd_lane,floorplan)

$(LANE)/pdn.stamp: $(LANE)/floorplan.odb FORCE
	$(call stamp,$< $(LANE_SETUP) flow/dpd_lane/pdn.tcl,$(PNR_VERSION))

$(LANE)/pdn.odb: $(LANE)/pdn.stamp
	$(call run_stage,dpd_lane,pdn)

$(LANE)/place.stamp: $(LANE)/pdn.odb FORCE
	$(call stamp,$< $(LANE_SETUP) $(PLACE_COMMON) flow/dpd_lane/place.tcl,$(DONT_USE) $(PNR_VERSION))

$(LANE)/place.odb: $(LANE)/place.stamp
	$(call run_stage,dpd_lane,place)

$(LANE)/place.def $(LANE)/place.v: $(LANE)/place.odb

$(LANE)/groute.stamp: $(LANE)/place.odb FORCE
	$(call stamp,$< $(LANE_SETUP) flow/dpd_lane/groute.tcl,$(PNR_VERSION))

$(LANE)/groute.odb: $(LANE)/groute.stamp
	$(call run_stage,dpd_lane,groute)

# The placed netlist against the RTL, with the synthesis stages as hints.
.PHONY: equiv-lane
equiv-lane: $(LANE)/place.odb
	@echo "[dpd_lane] equivalence of place.v"
	@EQUIV_THREADS=$(THREADS) $(EQUIV_RUN) dpd_lane $(LANE)/place.v $(RTL_DIR) $(LANE)/synth_stages \
	    $(LANE)/equivalence "$(TAPS_PARAMETER)" $(SS_LIBS) > $(LANE)/logs/equivalence.log 2>&1 \
	    || { tail -n 20 $(LANE)/logs/equivalence.log; exit 1; }
	@$(EQUIV_SUMMARY) $(LANE)/logs/equivalence.log

endif

# ---------------------------------------------------------------------------
# dpd_actuator
# ---------------------------------------------------------------------------

# The tiles stand as hardened blocks. Synthesis reads the placed tile's
# slow view, so that CI reaches the top's netlist without routing the tile.
# The layout stages read the routed tile's views, SS for setup and FF for
# hold.

TOP        ?= $(BUILD)/dpd_actuator$(GRADE_SUFFIX)

# The top after its metal-only ECO, and the finished top whose views are
# handed off and which the own checks read.
ECO_TOP    ?= $(BUILD)/dpd_actuator_eco
HANDOFF    ?= $(TOP_HANDOFF)
TOP_SDC    := constraints/dpd_actuator/flow.sdc
SRAM_LIB   := $(ASAP7_LIB_DIR)/$(SRAM_MACRO).lib
SRAM_LEF   := $(FLOW_HOME)/platforms/asap7/lef/$(SRAM_MACRO).lef
TILE_SYNTH := $(LANE)/dpd_lane_SS.lib
TILE_VIEWS := $(foreach view,dpd_lane.lef dpd_lane_SS.lib dpd_lane_FF.lib,$(LANE)/views/$(view))

.PHONY: synth-top floorplan-top pdn-top place-top groute-top
synth-top:      $(TOP)/synth.v
floorplan-top:  $(TOP)/floorplan.odb
pdn-top:        $(TOP)/pdn.odb
place-top:      $(TOP)/place.odb
groute-top:     $(TOP)/groute.odb

TOP_SETUP  := $(FLOW_COMMON) flow/dpd_actuator/setup.tcl $(TOP_SDC) $(SIGNOFF_SDC) $(TILE_VIEWS)

export FLOW_TILE := $(LANE)/views

ifeq ($(LANE_REUSED),)
$(TILE_SYNTH): $(LANE)/place.odb
else
# A reused tile's files come from a make call of its own grade, which
# leaves them alone where they are up to date. The lock keeps trial runs
# side by side from writing the tile's stamps at once.
.PHONY: lane-reused
lane-reused:
	@mkdir -p $(LANE) && flock $(LANE)/reuse.lock $(MAKE) --no-print-directory GRADE=$(LANE_REUSED) final-lane views-lane

$(TILE_SYNTH) $(TILE_VIEWS) $(LANE)/final.odb $(LANE)/final.gds $(LANE)/final.v $(LANE)/final.spef \
$(LANE)/reports/final_func_ends.txt $(LANE)/reports/final_func_clock.txt: lane-reused ;

# The tile's register latency at FF, so that the top's clock stage gives
# its figures through the hierarchy at FF as well as at SS.
$(LANE)/reports/final_func_FF_clock.txt: $(LANE)/final.odb $(LANE)/final.spef flow/common/tile_latency.tcl
	@mkdir -p $(LANE)/logs
	@FLOW_BUILD=$(LANE) FLOW_CORNER=FF $(PNR_RUN) flow/common/tile_latency.tcl > $(LANE)/logs/tile_latency_FF.log 2>&1 \
	    || { tail -n 30 $(LANE)/logs/tile_latency_FF.log; exit 1; }
	@grep "clock at FF" $(LANE)/logs/tile_latency_FF.log
endif

$(TOP)/synth.stamp: $(TILE_SYNTH) $(TOP_RTL_INPUTS) FORCE
	$(call stamp,$(TOP_RTL_FILES) $(SYNTH_SCRIPT) $(TOP_SDC) $(SIGNOFF_SDC) $(TILE_SYNTH),TAPS=$(TAPS) $(SYNTH_DONT_USE) $(SS_LIBS) $(SRAM_LIB) $(SYNTH_VERSION))

$(TOP)/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/logs
	@echo "[dpd_actuator] synthesis $(TAPS_PARAMETER)"
	@start=$$(date +%s); \
	SYNTH_TOP=dpd_actuator SYNTH_RTL=$(TOP_RTL_DIR)/dpd_actuator.sv SYNTH_RTL_DIR=$(TOP_RTL_DIR) \
	SYNTH_PARAMETERS="$(TAPS_PARAMETER)" SYNTH_BLACKBOXES=dpd_lane \
	SYNTH_SDC=$(TOP_SDC) SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(TILE_SYNTH) $(SRAM_LIB)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP)/reports \
	SYNTH_STAGES=$(TOP)/synth_stages SYNTH_THREADS=$(THREADS) $(SYNTH_RUN) > $(TOP)/logs/synth.log 2>&1 \
	    || { tail -n 30 $(TOP)/logs/synth.log; exit 1; }; \
	echo "[dpd_actuator] synthesis done in $$(( $$(date +%s) - start )) s"
	@$(SYNTH_SUMMARY) $(TOP)/logs/synth.log

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TILE_VIEWS) $(TOP_REFERENCE) FORCE
	$(call stamp,$< $(TOP_SETUP) $(TOP_REFERENCE) flow/common/reference.tcl flow/dpd_actuator/spine_cut.tcl flow/common/spares.tcl flow/dpd_actuator/$(TOP_FLOORPLAN).tcl,$(DONT_USE) $(PNR_VERSION))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_stage,dpd_actuator,$(TOP_FLOORPLAN))

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$< $(TOP_SETUP) flow/dpd_actuator/pdn.tcl,$(PNR_VERSION))

$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call run_stage,dpd_actuator,pdn)

$(TOP)/place.stamp: $(TOP)/pdn.odb FORCE
	$(call stamp,$< $(TOP_SETUP) $(PLACE_COMMON) flow/dpd_actuator/place.tcl,$(DONT_USE) $(PNR_VERSION))

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_stage,dpd_actuator,place)

$(TOP)/groute.stamp: $(TOP)/place.odb FORCE
	$(call stamp,$< $(TOP_SETUP) flow/dpd_actuator/groute.tcl,$(PNR_VERSION))

$(TOP)/groute.odb: $(TOP)/groute.stamp
	$(call run_stage,dpd_actuator,groute)

# The 1.2 GHz grade reads its die, rows, tracks and pins from the 1.125 GHz
# part's floorplans (grades.mk), which a make call of that grade brings up
# to date.
ifneq ($(LANE_REFERENCE),)
$(LANE_REFERENCE): FORCE
	@$(MAKE) --no-print-directory GRADE=1125 floorplan-lane
endif
ifneq ($(TOP_REFERENCE),)
$(TOP_REFERENCE): FORCE
	@$(MAKE) --no-print-directory GRADE=1125 floorplan-top
endif

# ---------------------------------------------------------------------------
# Floorplan and scan rules
# ---------------------------------------------------------------------------

# The placed level against its floorplan: utilization, keep-outs, pin
# edges, macro orientation, scan chains and routing layers, and at the top
# the outline and the channels. CI checks both levels.
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py
LEF_FLAVOURS    := L SL $(if $(VT_RVT),R)
CELL_LEFS       := $(foreach flavour,$(LEF_FLAVOURS),--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TOP_PLAN        := --floorplan $(TOP)/floorplan.def --settings flow/dpd_actuator/setup.tcl $(CELL_LEFS) \
                   --lef $(SRAM_LEF) --lef $(LANE)/views/dpd_lane.lef

.PHONY: check-floorplan check-floorplan-top
check-floorplan: $(LANE)/place.odb
	$(CHECK_FLOORPLAN) --def $(LANE)/place.def --floorplan $(LANE)/floorplan.def \
	    --settings flow/dpd_lane/setup.tcl $(CELL_LEFS) --spare-groups 12

# The deep-capture top's SRAM columns, stacks and die area.
ifeq ($(GRADE),4k)
TOP_PLAN         += --sram-macro $(SRAM_MACRO) --sram-column 27 --die-area-max 87200 --west-single $(TOP_WEST_SINGLE)
TOP_SPARE_GROUPS := 22
endif
TOP_SPARE_GROUPS ?= 21

check-floorplan-top: $(TILE_VIEWS) $(TOP)/place.odb
	$(CHECK_FLOORPLAN) --def $(TOP)/place.def $(TOP_PLAN) --spare-groups $(TOP_SPARE_GROUPS) --spare-window 'u_dsp_regs.*'

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# The PNG files under runs/img are made here and committed with the run
# records. The placed tile shows the registers of stages T1 to T8, each
# stage in its own colour. The congestion picture marks the gcells that the
# global route before the detailed route left over the adjusted capacity.

OPENROAD   ?= openroad
PICTURES   := runs/img
KIT_LEFS   := $(foreach lef,asap7_tech_1x_201209 $(foreach flavour,$(LEF_FLAVOURS),asap7sc7p5t_28_$(flavour)_1x_220121a), \
                $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
TOP_LEFS   := $(KIT_LEFS) $(SRAM_LEF) $(LANE)/views/dpd_lane.lef

# $(call picture,LEFS,DEF,MARKERS,WIDTH,GROUPS,ZOOM,LABELS) draws the
# target, with the instances that match each pattern of GROUPS in a colour
# of its own, over the die or around the instances that match ZOOM, and the
# names of the instances that match LABELS.
define picture
	@mkdir -p $(@D) $(BUILD)/pictures
	@echo "[picture] $@"
	@PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_MARKERS=$(3) PICTURE_WIDTH=$(4) PICTURE_GROUPS="$(5)" \
	PICTURE_ZOOM="$(6)" PICTURE_LABELS="$(7)" PICTURE_OUT=$@ \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/common/picture.tcl \
	    > $(BUILD)/pictures/$(notdir $(basename $@)).log 2>&1 \
	    || { tail -n 20 $(BUILD)/pictures/$(notdir $(basename $@)).log; exit 1; }
	@test -s $@
endef

.PHONY: pictures
pictures: $(PICTURES)/dpd_lane_place.png $(PICTURES)/dpd_actuator_place.png \
          $(PICTURES)/dpd_lane_congestion.png $(PICTURES)/dpd_actuator_congestion.png

$(PICTURES)/dpd_lane_place.png: $(LANE)/place.odb
	$(call picture,$(KIT_LEFS),$(LANE)/place.def,,800,$(foreach stage,1 2 3 4 5 6 7 8,u_t$(stage).*))

$(PICTURES)/dpd_actuator_place.png: $(TOP)/place.odb
	$(call picture,$(TOP_LEFS),$(TOP)/place.def,,1400)

$(PICTURES)/dpd_lane_congestion.png: $(LANE)/route.odb
	$(call picture,$(KIT_LEFS),$(LANE)/route_global.def,$(LANE)/reports/route_congestion.rpt,800)

$(PICTURES)/dpd_actuator_congestion.png: $(TOP)/route.odb
	$(call picture,$(TOP_LEFS),$(TOP)/route_global.def,$(TOP)/reports/route_congestion.rpt,1400)

# Spare groups at each level. At the top the register-access cells come in
# a second colour, and the ECO's picture marks the spare gates that it used
# in a third.
pictures: $(PICTURES)/dpd_lane_spares.png $(PICTURES)/dpd_actuator_spares.png $(PICTURES)/dpd_actuator_eco.png

ECO_USED = $(shell awk '/^eco: [a-z_]+ +[a-z0-9]+ +spare_/ { print $$4 }' $(ECO_TOP)/logs/capture_clear.log)

$(PICTURES)/dpd_lane_spares.png: $(LANE)/place.odb
	$(call picture,$(KIT_LEFS),$(LANE)/place.def,,800,spare_*)

$(PICTURES)/dpd_actuator_spares.png: $(TOP)/place.odb
	$(call picture,$(TOP_LEFS),$(TOP)/place.def,,1400,spare_* u_dsp_regs.*)

$(PICTURES)/dpd_actuator_eco.png: $(ECO_TOP)/final.odb
	$(call picture,$(TOP_LEFS),$(ECO_TOP)/final.def,,1000,spare_* u_dsp_regs.* u_capture.done* $(ECO_USED),$(ECO_USED))

# A grade's or revision's levels after routing, with their cells coloured
# by threshold, fillers and taps left out: SLVT in the 1.2 GHz grade (make
# GRADE=1200 pictures-grade), and SLVT, LVT and RVT each in a colour of its
# own in the low-power revision (make GRADE=lp pictures-grade).
VT_PICTURE  := $(if $(VT_RVT),vt,slvt)
VT_GROUPS   := master:*_SL $(if $(VT_RVT),master:*_L master:*_R)

.PHONY: pictures-grade
pictures-grade: $(PICTURES)/dpd_lane$(GRADE_SUFFIX)_$(VT_PICTURE).png $(PICTURES)/dpd_actuator$(GRADE_SUFFIX)_$(VT_PICTURE).png

$(PICTURES)/dpd_lane$(GRADE_SUFFIX)_$(VT_PICTURE).png: $(LANE)/final.odb
	$(call picture,$(KIT_LEFS),$(LANE)/final.def,,800,$(VT_GROUPS))

$(PICTURES)/dpd_actuator$(GRADE_SUFFIX)_$(VT_PICTURE).png: $(HANDOFF)/final.odb
	$(call picture,$(TOP_LEFS),$(HANDOFF)/final.def,,1400,$(VT_GROUPS))

# The deep-capture derivative's routed top with its SRAMs named in short
# beside the viewer's own names of the tiles and SRAMs,
# and its congestion picture (make GRADE=4k pictures-derivative).
.PHONY: pictures-derivative
ifneq ($(LANE_REUSED),)
pictures-derivative: $(PICTURES)/dpd_actuator$(GRADE_SUFFIX)_route.png $(PICTURES)/dpd_actuator$(GRADE_SUFFIX)_congestion.png

$(PICTURES)/dpd_actuator$(GRADE_SUFFIX)_route.png: $(HANDOFF)/final.odb
	$(call picture,$(TOP_LEFS),$(HANDOFF)/final.def,,1400,,,u_capture.u_*_ram*.u_macro)

$(PICTURES)/dpd_actuator$(GRADE_SUFFIX)_congestion.png: $(TOP)/route.odb
	$(call picture,$(TOP_LEFS),$(TOP)/route_global.def,$(TOP)/reports/route_congestion.rpt,1400,,,u_capture.u_*_ram*.u_macro)
endif

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

.PHONY: clean-lane clean-top
clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

include verify.mk
include backend.mk
include eco.mk
include derivative.mk
include checks.mk
include views.mk
include power.mk
include mutant.mk
