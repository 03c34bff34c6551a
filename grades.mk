# ---------------------------------------------------------------------------
# grades.mk : settings of each speed grade
# ---------------------------------------------------------------------------

# The part comes in two speed grades of clk_dsp in func mode, built by the
# same constraints and stage scripts. Each make call builds one grade,
# named by GRADE: 'make TARGET' builds the 1.125 GHz part as released, and
# 'make GRADE=1200 TARGET' the 1.2 GHz grade, in build folders of its own
# beside it. Every setting that differs between the grades stands here,
# with its reason, and reaches the tools through the environment.

GRADE ?= 1125

ifeq ($(GRADE),1125)

# The 1.125 GHz part, as released in 1.2: its levels keep their settings
# and results, and its top is the base that the metal-only ECO starts from.
CLK_DSP_PERIOD_PS := 888.8
CLK_DSP_PERIOD_NS := 0.8888
GRADE_SUFFIX      :=
# The floorplans are solved from the cells and the measured spine cut
# (specification, sections 9 and 12).
LANE_REFERENCE    :=
TOP_REFERENCE     :=
# The top's RTL is the frozen RTL. The ECO changes the finished top.
TOP_RTL_DIR        = $(RTL_DIR)
TOP_RTL_INPUTS    :=
TOP_HANDOFF        = $(ECO_TOP)
# The tile keeps the threshold voltages that synthesis chose.
LANE_SLVT_CONES   :=
# The top keeps the buffers that timing-driven placement strings on the
# tiles' neighbour nets.
TOP_REBUILD_NEIGHBOURS :=
# The start utilization follows the release's rule (scripts/utilization.py):
# no sparser than half a point under the plan, and denser only where the
# level routes clean.
START_BAND        :=

else ifeq ($(GRADE),1200)

# The 1.2 GHz grade: 9.6 GS/s at eight samples per clock.
CLK_DSP_PERIOD_PS := 833.3
CLK_DSP_PERIOD_NS := 0.8333
GRADE_SUFFIX      := _1200
# Drop-in: the die, rows, tracks and pins of each level are those of the
# 1.125 GHz part's floorplan, read from it rather than solved again, so
# that outline, pin sides, order and places cannot differ. The top's
# macros, keep-outs and grid follow from the same die and tile outline.
LANE_REFERENCE     = $(BUILD)/dpd_lane/floorplan.def
TOP_REFERENCE      = $(BUILD)/dpd_actuator/floorplan.def
# The top's RTL is the frozen RTL with the STATE clear folded in (the
# patched copy that make eco-source writes), since a new layout has no
# reason to refuse the write. It is built as is, with no ECO after it.
TOP_RTL_DIR        = $(BUILD)/eco/source/rtl
TOP_RTL_INPUTS     = $(BUILD)/eco/source/design.json
TOP_HANDOFF        = $(TOP)
# Synthesis at 833.3 ps maps 41.5% of the tile's cells to SLVT, against
# the 32% that the hierarchy may hold. The tile's placement makes them LVT
# and setup repair gives SLVT back to the cones that need it, for this
# margin in ps (flow/common/threshold.tcl); the clock stage's repair goes
# on from there.
LANE_SLVT_CONES   := 10
# Timing-driven placement strings buffers on the tiles' neighbour nets,
# which have no budget at the top, through the spine and back through the
# channel mouths; with this grade's netlist the mouth of columns 0 and 1
# came to one track over the adjusted capacity. The top's placement takes
# those buffers out, and repair builds the nets again
# (flow/dpd_actuator/place.tcl).
TOP_REBUILD_NEIGHBOURS := 1
# The outline is fixed, so a netlist is taken only if its start at the
# floorplan lies within one point of the plan: 57% to 59% in the tile,
# 51% to 53% at the top.
START_BAND        := 1.0

else ifeq ($(GRADE),lp)

# The low-power revision of the 1.125 GHz part: the same clocks, function,
# outline, pins, SRAM places, bump map, grid and spares, with less power at
# SS on the sustained workload (specification, section 16).
CLK_DSP_PERIOD_PS := 888.8
CLK_DSP_PERIOD_NS := 0.8888
GRADE_SUFFIX      := _lp
# Drop-in, as for the 1.2 GHz grade: die, rows, tracks and pins read from
# the 1.125 GHz part's floorplans.
LANE_REFERENCE     = $(BUILD)/dpd_lane/floorplan.def
TOP_REFERENCE      = $(BUILD)/dpd_actuator/floorplan.def
# The top's RTL is the frozen RTL with the STATE clear folded in, built as
# is with no ECO after it.
TOP_RTL_DIR        = $(BUILD)/eco/source/rtl
TOP_RTL_INPUTS     = $(BUILD)/eco/source/design.json
TOP_HANDOFF        = $(TOP)
LANE_SLVT_CONES   :=
TOP_REBUILD_NEIGHBOURS := 1
START_BAND        := 1.0
# RVT cells join LVT and SLVT in every tool session, so that the threshold
# stage can put them on paths with wide slack.
VT_RVT            := 1
# The tile's thresholds are chosen after the clock stage on propagated
# clocks and global-route parasitics (flow/common/threshold.tcl): LVT
# first, SLVT on the cones that miss the setup margin below, RVT where the
# slack is wide. The margin is 15 ps on global-route parasitics: from
# there the route stage's repair reached +24 ps on global routes and the
# routed tile +25 ps, so no loss is added.
LANE_VT_MARGIN    := 15
# Later repair changes no threshold, and the route stage may then make at
# most this many cells SLVT, each counted.
LANE_SLVT_SWAPS   := 300
# The tile's minimum input delays in both modes come from the launching
# side, measured flat at FF on the released layouts, less 15 ps
# (scripts/port_hold_budgets.sh), in place of 0.
LANE_PORT_HOLD    := constraints/dpd_lane/port_hold_lp.sdc
# On the routed tile, with extracted parasitics, cells whose slack stays
# above this margin in ps go one threshold higher (SLVT to LVT, LVT to
# RVT). The layouts of the thresholds differ only in the implant.
LANE_VT_RELAX     := 20
# Sizing down for power after the threshold stage (flow/common/threshold.tcl,
# size_down) is left off: its changes of drive moved the global-route
# estimates of neighbouring nets and the route stage gave SLVT back.
LANE_SIZE_DOWN    :=
# The tile's clock tree builds its leaf buffers from BUFx2 to BUFx6f.
LANE_CLOCK_SMALL  := 1
# The top's registers are balanced into the tiles' window by chains of
# HB2xp67 delay cells in RVT in place of BUFx2: 210 cells in place of 538.
# With the LVT cell (312 of them) the global route was one track over.
TOP_DELAY_CELL    := HB2xp67_ASAP7_75t_R
# On the routed top, with extracted parasitics, cells whose slack stays
# above this margin in ps go one threshold higher, ahead of the hold repair
# on extracted wires.
TOP_VT_RELAX      := 30
# The kit's RVT views of XOR2 and XNOR2 lack the A to Y arcs at FF.
VT_DONT_USE       := XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R

else ifeq ($(GRADE),4k)

# The deep-capture derivative of the 1.125 GHz part: 4,096 samples
# captured in seven 256x128 SRAMs (specification, section 17), on a top of
# its own over eight low-power tiles.
CLK_DSP_PERIOD_PS := 888.8
CLK_DSP_PERIOD_NS := 0.8888
GRADE_SUFFIX      := _4k
# The tile is the low-power revision's, as released, placed as it stands.
# Its files are brought up to date by a make call of that revision, and
# no stage of the tile runs under this setting.
LANE_REUSED       := lp
LANE               = $(BUILD)/dpd_lane_lp
# The top is a new layout on an outline of its own, solved from its
# cells, so no floorplan is read from another part.
LANE_REFERENCE    :=
TOP_REFERENCE     :=
TOP_FLOORPLAN     := floorplan_4k
# The top's RTL is the patched RTL with the derivative's capture patch on
# top (derivative.mk), built as is with no ECO after it.
TOP_RTL_DIR        = $(BUILD)/derivative/source/rtl
TOP_RTL_INPUTS     = $(BUILD)/derivative/source/design.json
TOP_DESIGN_SOURCE  = $(BUILD)/derivative/source/design.json
TOP_HANDOFF        = $(TOP)
SRAM_MACRO        := fakeram_256x128
LANE_SLVT_CONES   :=
TOP_REBUILD_NEIGHBOURS := 1
START_BAND        := 1.0
# The top's flow of the low-power revision: RVT beside LVT and SLVT, the
# balance chains of RVT delay cells, thresholds raised on the routed top.
VT_RVT            := 1
TOP_DELAY_CELL    := HB2xp67_ASAP7_75t_R
TOP_VT_RELAX      := 30
VT_DONT_USE       := XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R
# The reused tile's constraints carry its input hold budgets, as in its own
# grade, so that its views and the closure figures are checked against the
# constraints it was built and signed off with. The top's flow reads none.
LANE_PORT_HOLD    := constraints/dpd_lane/port_hold_lp.sdc
# The balance chains stop within half a step of the cell that would go
# next, so that BUFx2 cells finish a group left short of the target by
# less than a delay cell. Stopping at half the delay cell's step left 103
# of the low-power top's 151 groups up to 27 ps early at SS, the most of
# its flat skew of 91.3 ps at SS (specification, section 17).
TOP_BALANCE_FINISH := 1
# No clock tree waits for a later one to spare hold buffers. The input
# hold registers load straight from A1, and on an earlier floorplan the
# tree of one of their groups was built 48 ps late for hold, which the
# balance then passed on to every group (80 ps more insertion, 942 delay
# cells in place of 529). On the final floorplan the clock stage writes
# the same layout with or without it, and it stays as a guard.
TOP_TREE_NO_WAIT  := 1
# The arrangement of the SRAM columns (flow/dpd_actuator/floorplan_4k.tcl):
# the west column that holds a single SRAM, outer or inner, and the least
# band between two stacked SRAMs in um, which sets the spine's height.
TOP_WEST_SINGLE   ?= outer
TOP_STACK_BAND    ?= 18.0
# Spare groups on a 36 um grid: the 40 um grid of the released tops gives
# 13 groups here, since the SRAM columns fill most of the ends, and 36 um
# gives 21, with the register-access group 22.
TOP_SPARE_PITCH   := 36
# The depth in um of the rows kept free along each tile row's edge on the
# spine (flow/dpd_actuator/floorplan_4k.tcl), 0 for the channel mouths
# alone.
TOP_TILE_EDGE     ?= 6.0
DERIVATIVE_SETTINGS = WEST_SINGLE=$(TOP_WEST_SINGLE) STACK_BAND=$(TOP_STACK_BAND) BALANCE_FINISH=$(TOP_BALANCE_FINISH) \
                      SPARE_PITCH=$(TOP_SPARE_PITCH) TREE_NO_WAIT=$(TOP_TREE_NO_WAIT) TILE_EDGE=$(TOP_TILE_EDGE)

else
$(error GRADE is 1125, 1200, lp or 4k, not '$(GRADE)')
endif

# The capture SRAM and the source of a grade's top design file.
SRAM_MACRO        ?= fakeram_256x64
TOP_DESIGN_SOURCE ?= $(BUILD)/eco/source/design.json
TOP_FLOORPLAN     ?= floorplan
LANE_REUSED       ?=

# Settings of the low-power revision, empty in the released parts.
VT_RVT            ?=
VT_DONT_USE       ?=
LANE_CLOCK_SMALL  ?=
LANE_PORT_HOLD    ?=
LANE_VT_RELAX     ?=
LANE_SIZE_DOWN    ?=
TOP_DELAY_CELL    ?=
TOP_VT_RELAX      ?=
LANE_VT_MARGIN    ?=
LANE_SLVT_SWAPS   ?=
LP_SETTINGS        = $(strip $(if $(VT_RVT),RVT=$(VT_RVT)) $(if $(LANE_VT_MARGIN),VT_MARGIN=$(LANE_VT_MARGIN)) \
                     $(if $(LANE_SLVT_SWAPS),SLVT_SWAPS=$(LANE_SLVT_SWAPS)) $(if $(LANE_CLOCK_SMALL),CLOCK_SMALL=1) \
                     $(if $(LANE_PORT_HOLD),PORT_HOLD=$(LANE_PORT_HOLD)) $(if $(LANE_VT_RELAX),VT_RELAX=$(LANE_VT_RELAX)) \
                     $(if $(LANE_SIZE_DOWN),SIZE_DOWN=1) $(if $(TOP_DELAY_CELL),DELAY_CELL=$(TOP_DELAY_CELL)) \
                     $(if $(TOP_VT_RELAX),TOP_VT_RELAX=$(TOP_VT_RELAX)))

# Settings of the deep-capture derivative, which only its stamps carry, so
# that a setting given on the command line for a trial of the derivative
# reaches no other grade's stages, its reused tile's included.
TOP_WEST_SINGLE   ?=
TOP_STACK_BAND    ?=
TOP_BALANCE_FINISH ?=
TOP_SPARE_PITCH   ?=
TOP_TREE_NO_WAIT  ?=
TOP_TILE_EDGE     ?=
DERIVATIVE_SETTINGS ?=

GRADE_SETTINGS = GRADE=$(GRADE) CLK_DSP_PERIOD_PS=$(CLK_DSP_PERIOD_PS) SLVT_CONES=$(LANE_SLVT_CONES) REBUILD_NEIGHBOURS=$(TOP_REBUILD_NEIGHBOURS)$(if $(LP_SETTINGS), $(LP_SETTINGS))$(if $(DERIVATIVE_SETTINGS), $(DERIVATIVE_SETTINGS))

export CLK_DSP_PERIOD_PS
export FLOW_LANE_REFERENCE = $(LANE_REFERENCE)
export FLOW_TOP_REFERENCE  = $(TOP_REFERENCE)
export FLOW_SLVT_CONES     = $(LANE_SLVT_CONES)
export FLOW_REBUILD_NEIGHBOURS = $(TOP_REBUILD_NEIGHBOURS)
export FLOW_VT_RVT         = $(VT_RVT)
export FLOW_VT_MARGIN      = $(LANE_VT_MARGIN)
export FLOW_SLVT_SWAPS     = $(LANE_SLVT_SWAPS)
export FLOW_CLOCK_SMALL    = $(LANE_CLOCK_SMALL)
export FLOW_PORT_HOLD_BUDGETS = $(LANE_PORT_HOLD)
export FLOW_VT_RELAX       = $(LANE_VT_RELAX)
export FLOW_SIZE_DOWN      = $(LANE_SIZE_DOWN)
export FLOW_TOP_DELAY_CELL = $(TOP_DELAY_CELL)
export FLOW_TOP_VT_RELAX   = $(TOP_VT_RELAX)
export FLOW_SRAM_MACRO     = $(SRAM_MACRO)
export FLOW_WEST_SINGLE    = $(TOP_WEST_SINGLE)
export FLOW_STACK_BAND     = $(TOP_STACK_BAND)
export FLOW_TOP_BALANCE_FINISH = $(TOP_BALANCE_FINISH)
export FLOW_SPARE_PITCH    = $(TOP_SPARE_PITCH)
export FLOW_TOP_TREE_NO_WAIT = $(TOP_TREE_NO_WAIT)
export FLOW_TILE_EDGE      = $(TOP_TILE_EDGE)
