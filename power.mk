# ---------------------------------------------------------------------------
# power.mk : workload power of either level at any stage
# ---------------------------------------------------------------------------

# A run prices one stage of a level at one corner, with the activity that
# the workload gives that stage's own netlist, over its steady window or,
# as the sign-off command counts it, over the whole run. Its files stand in
# build/checks/power/LEVEL/STAGE_CORNER_WINDOW.

POWER_STAGE   ?= final
POWER_CORNER  ?= SS
POWER_WINDOW  ?= steady
POWER         := $(CHECKS)/power
POWER_THREADS := $(if $(filter-out 1 2 3 4,$(THREADS)),4,$(THREADS))
POWER_PNR      = $(PNR_TOOL) -threads $(POWER_THREADS) -exit -no_init

ifeq ($(filter $(POWER_STAGE),place cts route_global final),)
$(error POWER_STAGE is place, cts, route_global or final, not '$(POWER_STAGE)')
endif
ifeq ($(filter $(POWER_CORNER),SS TT),)
$(error POWER_CORNER is SS or TT, not '$(POWER_CORNER)')
endif
ifeq ($(filter $(POWER_WINDOW),steady run),)
$(error POWER_WINDOW is steady or run, not '$(POWER_WINDOW)')
endif

# A share of pins over this without activity of their own fails a run.
POWER_MAX_UNANNOTATED_PCT := 1.0

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# Function only, so one corner serves. RVT is read as well, for netlists
# of the low-power revision.
POWER_CELLS      := $(POWER)/cells.v
POWER_MODEL_LIBS := $(foreach vt,RVT LVT SLVT, \
                      $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(POWER_CELLS): $(POWER_MODEL_LIBS)
	@mkdir -p $(@D)
	@echo "[models] $@"
	@yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	    > $(@D)/cells.log 2>&1 || { tail -n 20 $(@D)/cells.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------------------
# Stages of each level
# ---------------------------------------------------------------------------

# The top's final stage is the handed-off top; its earlier stages are the
# base's. The testbench runs on the RTL and bench of that top, with the
# tiles as RTL.
POWER_TOP_BUILD   = $(if $(filter final,$(POWER_STAGE)),$(HANDOFF),$(TOP))
POWER_TOP_DESIGN  = $(if $(GRADE_SUFFIX),$(TOP)/design.json,$(if $(filter final,$(POWER_STAGE)),$(OWN_DESIGN),design.json))
POWER_LANE_DESIGN = $(if $(GRADE_SUFFIX),$(LANE)/design.json,designs/dpd_lane.json)

# The checks build no layout: a stage's files are held by a content stamp
# of their own, which a missing file fails later on.
POWER_LANE_FILES = $(LANE)/$(POWER_STAGE).odb $(if $(filter place final,$(POWER_STAGE)),$(LANE)/$(POWER_STAGE).v) \
                   $(if $(filter final,$(POWER_STAGE)),$(LANE)/final.spef)
POWER_TOP_FILES  = $(POWER_TOP_BUILD)/$(POWER_STAGE).odb \
                   $(if $(filter place final,$(POWER_STAGE)),$(POWER_TOP_BUILD)/$(POWER_STAGE).v) \
                   $(if $(filter final,$(POWER_STAGE)),$(POWER_TOP_BUILD)/final.spef) \
                   $(foreach corner,SS TT,$(LANE)/views/dpd_lane_$(corner).lib)

$(POWER)/dpd_lane/$(POWER_STAGE).stamp: FORCE
	$(call stamp,$(POWER_LANE_FILES),)

$(POWER)/dpd_actuator/$(POWER_STAGE).stamp: FORCE
	$(call stamp,$(POWER_TOP_FILES),$(POWER_TOP_BUILD))

# place.v and final.v come from the flow. Other stages' netlists are
# written from their databases.
power_netlist = $(if $(filter place final,$(POWER_STAGE)),$(1)/$(POWER_STAGE).v,$(POWER)/$(2)/$(POWER_STAGE).v)

POWER_LANE_NETLIST = $(call power_netlist,$(LANE),dpd_lane)
POWER_TOP_NETLIST  = $(call power_netlist,$(POWER_TOP_BUILD),dpd_actuator)

define power_write_netlist
	@mkdir -p $(@D)
	@echo "[power] netlist $@"
	@POWER_DB=$(1) POWER_NETLIST=$@ $(POWER_PNR) scripts/power_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -n 20 $(@:.v=.log); rm -f $@; exit 1; }
	@test -s $@
endef

ifneq ($(filter cts route_global,$(POWER_STAGE)),)
$(POWER)/dpd_lane/$(POWER_STAGE).v: $(POWER)/dpd_lane/$(POWER_STAGE).stamp scripts/power_netlist.tcl
	$(call power_write_netlist,$(LANE)/$(POWER_STAGE).odb)

$(POWER)/dpd_actuator/$(POWER_STAGE).v: $(POWER)/dpd_actuator/$(POWER_STAGE).stamp scripts/power_netlist.tcl
	$(call power_write_netlist,$(TOP)/$(POWER_STAGE).odb)
endif

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# Verilator builds the workload, as sign-off does. poppy verilate takes the
# same options and harness, but the top's APB and coefficient activity came
# out different under it.
POWER_VERILATOR ?= verilator

# $(call power_activity,DESIGN,NETLIST,SCOPE,MODEL) simulates the workload
# with NETLIST in place of its module and dumps the activity of SCOPE, with
# MODEL for the capture SRAMs.
define power_activity
	@mkdir -p $(@D)
	@echo "[power] activity $@"
	@python3 scripts/power_activity.py --design $(1) --netlist $(2) --cells $(POWER_CELLS) \
	    --gate-model sim/cells/ICGx1_ASAP7_75t_L.sv --model $(4) --period-ns $(CLK_DSP_PERIOD_NS) \
	    --window $(POWER_WINDOW) --scope $(3) --saif $@ --work $(@D)/$(POWER_STAGE)_sim --threads $(POWER_THREADS) \
	    --verilator "$(POWER_VERILATOR)" \
	    > $(@:.saif=.log) 2>&1; status=$$?; \
	grep -E '^(FIGURE|fail:|note:)' $(@:.saif=.log); \
	test $$status -eq 0 && grep -qx 'CHECK PASS' $(@:.saif=.log) || { rm -f $@; exit 1; }
endef

POWER_LANE_SAIF := $(POWER)/dpd_lane/$(POWER_STAGE)_$(POWER_WINDOW).saif
POWER_TOP_SAIF  := $(POWER)/dpd_actuator/$(POWER_STAGE)_$(POWER_WINDOW).saif
# The tile's design file reads the 256x64 SRAM's wrapper as well, so its
# model comes along in every grade.
POWER_LANE_MODEL := $(SIM_DIR)/fakeram_256x64.v
POWER_SIM_FILES := $(POWER_CELLS) $(SRAM_MODEL) $(POWER_LANE_MODEL) $(CELL_MODELS) $(RTL_FILES) $(wildcard tb/*.sv) \
                   scripts/power_activity.py scripts/power_main.cpp

$(POWER_LANE_SAIF): $(POWER)/dpd_lane/$(POWER_STAGE).stamp $(filter $(POWER)/%,$(POWER_LANE_NETLIST)) \
                    $(POWER_LANE_DESIGN) $(POWER_SIM_FILES)
	$(call power_activity,$(POWER_LANE_DESIGN),$(POWER_LANE_NETLIST),dpd_tb/dut/u_lane0,$(POWER_LANE_MODEL))

$(POWER_TOP_SAIF): $(POWER)/dpd_actuator/$(POWER_STAGE).stamp $(filter $(POWER)/%,$(POWER_TOP_NETLIST)) \
                   $(POWER_TOP_DESIGN) $(POWER_SIM_FILES)
	$(call power_activity,$(POWER_TOP_DESIGN),$(POWER_TOP_NETLIST),dpd_tb/dut,$(SRAM_MODEL))

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# $(call power_session,LEVEL,DATABASE,SDC,MACRO_LIBS) prices the stage in
# the router's timer and lists every instance.
define power_session
	@mkdir -p $(@D)
	@echo "[power] $(1) $(POWER_STAGE) at $(POWER_CORNER), $(POWER_WINDOW) window"
	@POWER_LEVEL=$(1) POWER_STAGE=$(POWER_STAGE) POWER_CORNER=$(POWER_CORNER) POWER_OUT=$(@D) \
	POWER_DB=$(2) POWER_SPEF=$(2:.odb=.spef) POWER_SDC=$(3) POWER_MACRO_LIBS="$(4)" \
	POWER_SAIF=$< POWER_SCOPE=$$(cat $<.scope) $(POWER_PNR) scripts/power_groups.tcl > $(@D)/power.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|fail:|note:)' $(@D)/power.log; \
	test $$status -eq 0 && grep -qx 'CHECK PASS' $(@D)/power.log || { rm -f $@; exit 1; }
endef

# $(call power_groups,ARGUMENTS) prints the table of the run in the
# target's folder, and keeps it beside the run.
define power_groups
	@python3 scripts/power_table.py table $(@D) --max-unannotated-pct $(POWER_MAX_UNANNOTATED_PCT) $(1) \
	    > $@.new; status=$$?; cat $@.new; \
	test $$status -eq 0 && mv $@.new $@ || { rm -f $@.new; exit 1; }
endef

POWER_LANE_RUN := $(POWER)/dpd_lane/$(POWER_STAGE)_$(POWER_CORNER)_$(POWER_WINDOW)
POWER_TOP_RUN  := $(POWER)/dpd_actuator/$(POWER_STAGE)_$(POWER_CORNER)_$(POWER_WINDOW)
POWER_TILE_RUN := $(POWER)/dpd_lane/final_$(POWER_CORNER)_$(POWER_WINDOW)

$(POWER_LANE_RUN)/instances.tsv: $(POWER_LANE_SAIF) $(POWER)/dpd_lane/$(POWER_STAGE).stamp constraints/dpd_lane/func.sdc \
                                 scripts/power_groups.tcl
	$(call power_session,dpd_lane,$(LANE)/$(POWER_STAGE).odb,constraints/dpd_lane/func.sdc,)

$(POWER_LANE_RUN)/groups.txt: $(POWER_LANE_RUN)/instances.tsv scripts/power_table.py
	$(call power_groups,)

POWER_TOP_LIBS  = $(LANE)/views/dpd_lane_$(POWER_CORNER).lib $(SRAM_LIB)

$(POWER_TOP_RUN)/instances.tsv: $(POWER_TOP_SAIF) $(POWER)/dpd_actuator/$(POWER_STAGE).stamp \
                                constraints/dpd_actuator/func.sdc scripts/power_groups.tcl
	$(call power_session,dpd_actuator,$(POWER_TOP_BUILD)/$(POWER_STAGE).odb,constraints/dpd_actuator/func.sdc,$(POWER_TOP_LIBS))

# Each tile draws its own run's power at the same corner and window, and
# each capture SRAM the sign-off figure of its access power, 3 mW for the
# 256x64 macro and 6 mW for the deep-capture derivative's 256x128.
POWER_TILE_MW = $$(awk '$$1 == "FIGURE" && $$2 == "power_mw" { print $$3 }' $(POWER_TILE_RUN)/groups.txt)
POWER_SRAM_MW := $(if $(filter fakeram_256x128,$(SRAM_MACRO)),6.0,3.0)

$(POWER_TOP_RUN)/groups.txt: $(POWER_TOP_RUN)/instances.tsv $(POWER_TILE_RUN)/groups.txt scripts/power_table.py
	$(call power_groups,--tile-mw $(POWER_TILE_MW) --sram-mw $(POWER_SRAM_MW))

ifneq ($(POWER_STAGE),final)
$(POWER_TILE_RUN)/groups.txt: FORCE
	@$(MAKE) --no-print-directory power-lane POWER_STAGE=final
endif

.PHONY: power-lane power-top
power-lane: $(POWER_LANE_RUN)/groups.txt
power-top: $(POWER_TOP_RUN)/groups.txt

# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

# Every stage of the tile and the finished top, at both corners, on the
# steady window.
POWER_LANE_STAGES := place cts route_global final

.PHONY: power-measure
.NOTPARALLEL: power-measure power-compare power-compare-fail
power-measure:
	@for corner in SS TT; do \
	    for stage in $(POWER_LANE_STAGES); do \
	        $(MAKE) --no-print-directory power-lane POWER_STAGE=$$stage POWER_CORNER=$$corner POWER_WINDOW=steady || exit 1; \
	    done; \
	    $(MAKE) --no-print-directory power-top POWER_STAGE=final POWER_CORNER=$$corner POWER_WINDOW=steady || exit 1; \
	done

# ---------------------------------------------------------------------------
# Agreement with sign-off
# ---------------------------------------------------------------------------

# The finished levels at SS over the whole run, as the sign-off command
# counts them, against its figure and, group by group, against its list
# of instances. POWER_REFERENCE names the folder of its runs.
POWER_REFERENCE           ?= $(BUILD)/signoff
POWER_LANE_CONFIG         := dpd_lane$(GRADE_SUFFIX)
POWER_TOP_CONFIG           = $(if $(GRADE_SUFFIX),dpd_actuator$(GRADE_SUFFIX),$(notdir $(HANDOFF)))
POWER_TILE_CONFIG         := $(if $(GRADE_SUFFIX),signoff/dpd_actuator$(GRADE_SUFFIX).toml,signoff/dpd_actuator_grade_1125.toml)

# The released tile came out 1.23% over sign-off and the top 0.98%, groups
# up to 2.5%. Read with the sign-off command's own extraction in place of
# the flow's SPEF, the tile came within 0.03%, so the margin covers the
# two extractions' wire capacitance.
POWER_TOLERANCE_PCT       := 2.0
POWER_GROUP_TOLERANCE_PCT := 3.0
POWER_FLOOR_UW            := 10

# $(call power_signoff_mw,CONFIG) reads power_mw from that run's report.
power_signoff_mw = $$(python3 -c "import json; print(json.load(open('$(POWER_REFERENCE)/$(1)/report.json'))['figures']['power_mw'])")
POWER_SIGNOFF_TILE_MW = $$(python3 -c "import tomllib; print(tomllib.load(open('$(POWER_TILE_CONFIG)', 'rb'))['power']['macro_mw']['dpd_lane'])")
POWER_RUN_TILE_MW     = $$(awk '$$1 == "FIGURE" && $$2 == "power_mw" { print $$3 }' $(POWER)/dpd_lane/final_SS_run/groups.txt)
POWER_TILES           = --tile-mw $(POWER_RUN_TILE_MW) --reference-tile-mw $(POWER_SIGNOFF_TILE_MW) --sram-mw $(POWER_SRAM_MW)

# $(call power_compare,RUN,CONFIG,ARGUMENTS) holds one run to one sign-off
# configuration.
power_compare = python3 scripts/power_table.py compare $(1) --reference $(POWER_REFERENCE)/$(2)/power/instances.tsv \
                --reference-mw $(call power_signoff_mw,$(2)) --tolerance-pct $(POWER_TOLERANCE_PCT) \
                --group-tolerance-pct $(POWER_GROUP_TOLERANCE_PCT) --floor-uw $(POWER_FLOOR_UW) --max-unannotated-pct $(POWER_MAX_UNANNOTATED_PCT) $(3)

.PHONY: power-compare power-compare-lane power-compare-top
power-compare: power-compare-lane power-compare-top

power-compare-lane:
	@$(MAKE) --no-print-directory power-lane POWER_STAGE=final POWER_CORNER=SS POWER_WINDOW=run
	$(call own_check,power_compare_lane,$(call power_compare,$(POWER)/dpd_lane/final_SS_run,$(POWER_LANE_CONFIG)))

power-compare-top:
	@$(MAKE) --no-print-directory power-top POWER_STAGE=final POWER_CORNER=SS POWER_WINDOW=run
	$(call own_check,power_compare_top,$(call power_compare,$(POWER)/dpd_actuator/final_SS_run,$(POWER_TOP_CONFIG),$(POWER_TILES)))

# Bad inputs: the tile's activity read from the top's scope, its SAIF cut
# to two fifths, and its steady window held to the whole run's list.
POWER_BAD := $(BAD)/power

# $(call power_bad_session,NAME,SAIF,SCOPE) prices the finished tile at SS
# with that activity into $(POWER_BAD)/NAME, whatever its verdict.
define power_bad_session
	@mkdir -p $(POWER_BAD)/$(1)
	@POWER_LEVEL=dpd_lane POWER_STAGE=final POWER_CORNER=SS POWER_OUT=$(POWER_BAD)/$(1) \
	POWER_DB=$(LANE)/final.odb POWER_SPEF=$(LANE)/final.spef POWER_SDC=constraints/dpd_lane/func.sdc \
	POWER_MACRO_LIBS= POWER_SAIF=$(2) POWER_SCOPE=$(3) $(POWER_PNR) scripts/power_groups.tcl \
	    > $(POWER_BAD)/$(1)/power.log 2>&1 || true
endef

.PHONY: power-compare-fail
power-compare-fail:
	@$(MAKE) --no-print-directory power-lane POWER_STAGE=final POWER_CORNER=SS POWER_WINDOW=run
	@$(MAKE) --no-print-directory power-lane POWER_STAGE=final POWER_CORNER=SS POWER_WINDOW=steady
	$(call power_bad_session,scope,$(POWER)/dpd_lane/final_run.saif,TOP/dpd_tb/dut)
	$(call expect_fail,power_scope,$(call power_compare,$(POWER_BAD)/scope,$(POWER_LANE_CONFIG)))
	@grep -q '^fail: .*pins have no activity of their own' $(BAD)/power_scope.log \
	    || { echo "power-compare-fail: the activity of the wrong scope was not reported"; exit 1; }
	@head -c $$(( $$(stat -c %s $(POWER)/dpd_lane/final_run.saif) * 2 / 5 )) $(POWER)/dpd_lane/final_run.saif \
	    > $(POWER_BAD)/truncated.saif
	$(call power_bad_session,truncated,$(POWER_BAD)/truncated.saif,$$(cat $(POWER)/dpd_lane/final_run.saif.scope))
	$(call expect_fail,power_truncated,$(call power_compare,$(POWER_BAD)/truncated,$(POWER_LANE_CONFIG)))
	@grep -q '^fail: .*truncated.saif could not be read' $(POWER_BAD)/truncated/power.log \
	    || { echo "power-compare-fail: the cut SAIF was not reported"; exit 1; }
	$(call expect_fail,power_window,$(call power_compare,$(POWER)/dpd_lane/final_SS_steady,$(POWER_LANE_CONFIG)))
	@grep -q '^fail: the total differs from sign-off' $(BAD)/power_window.log \
	    || { echo "power-compare-fail: the steady window's total was not reported"; exit 1; }
	@echo "power-compare-fail: the comparison failed on every bad input"
