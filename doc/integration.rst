.. ---------------------------------------------------------------------------
.. integration.rst : notes for integrating the actuator in the chip
.. ---------------------------------------------------------------------------

====================================
Cretonne-DPD actuator integration
====================================

1 Hand-off
==========

The actuator is delivered as a hardened top, ``dpd_actuator``, over eight
instances of the hardened tile ``dpd_lane``. The top that is handed off is
the top after its metal-only ECO, in which a write to STATE clears
CAPTURE_DONE (specification, section 14). ``make views`` builds every view
of both levels from the repository and the installed tools, the tile's from
its own finished run into build/dpd_lane/views and the top's from the
ECO's routed database, DEF, GDS and SPEF into build/dpd_actuator_eco/views.
``make check-views`` checks them (``views-lane-all`` and ``views-top``
build one level each). The 1.2 GHz grade's views come the same way from
``make GRADE=1200 views`` and ``make GRADE=1200 check-views``, into
build/dpd_lane_1200/views and build/dpd_actuator_1200/views (section 7). The views are listed below, with LEVEL for the
level's name. The checks are described in the Own sign-off checks notes,
section 2.

==================  =======================  ==============  ============================  ============================================
View                File                     Target          Checked by                    Leaves out
==================  =======================  ==============  ============================  ============================================
layout              LEVEL.gds                ``views``       sign-off drc and lvs,         the SRAM's layout, which the kit lacks:
                                                             on final.gds, its source      fakeram_256x64 is an empty cell at the top
abstract            LEVEL.lef                ``views``,      ``check-views-lef``           antenna figures, of which the writer has none
                                             ``views-lane``
timing models       LEVEL_SS.lib,            ``views``,      ``check-views-liberty``,      the shift mode, exceptions with -through or
                    LEVEL_TT.lib,            ``views-lane``  ``check-views-model``         -to, and the SRAM's own corners
                    LEVEL_FF.lib                             (top, SS and FF)
routed netlist      LEVEL.v                  ``views``       none of its own               nothing, as it holds every cell and its
                                                                                           supply pins
simulation netlist  LEVEL_sim.v              ``views``       none; seen equal to final.v,  tap, filler and decap cells, supply pins
                                                             which ``check-scan`` runs
parasitics          LEVEL_SS.spef,           ``views``       ``check-flat`` and the view   any RC spread between corners: all three
                    LEVEL_TT.spef,                           checks, on final.spef, their  are the one extraction
                    LEVEL_FF.spef                            source
constraints         LEVEL_func.sdc,          ``views``       ``check-views-sdc``           the reference register of each port budget
                    LEVEL_shift.sdc
bump map            signoff/                 ``bump-map``,   ``check-bumps``,              the chip's bump plan (see below)
                    dpd_actuator_bumps.toml  committed       ``check-views-lef``
==================  =======================  ==============  ============================  ============================================

Both levels hold groups of spare cells for later metal-only changes, 12
groups of 11 cells in each tile and 21 at the top (specification, section
9.1). The ECO uses nine spare gates of the top. The rest stand in the
layouts and routed netlists with their inputs tied low and their outputs
open.

Each timing model is written in a session that loads its corner alone,
from the functional SDC without set_driving_cell. The fast model then
carries the fast clock-to-output delays, and no arc counts the driving cell
of a clock. The setup and hold arcs already hold the SDC's 5% derates,
while the delay arcs take the derates of the chip's timer. Read that way,
the top's SS and FF models gave the setup, hold and clock-to-output of
sample, APB and scan ports within 2 ps of flat timing of both routed
levels. The models are of the functional mode. Their generator leaves out
exceptions with -through or -to, which at the top are the bounds on the
clock crossings and on the test inputs into the pclk registers, so an arc
that they cover reads tighter in the model. fakeram_256x64 has a typical view
only, taken at every corner with 10% derates, so every figure of a path
through an SRAM, in the top or in its models, is an estimate.

The committed SDCs count each port budget from the clock arrival at one
register, which a procedure of the sign-off command finds. The written SDCs
source nothing and give the same constraints with plain numbers from the
clock edge at the port: a maximum delay holds the clock arrival at that
register at SS and a minimum delay the arrival at FF. An output delay also
holds the reconvergence credit that the timer gives the path from its
register against that reference, which differs from port to port (19.9 to
33.5 ps for clk_dsp at the top at SS). They give sign-off's setup at SS and
hold at FF at every port within 0.001 ps. At TT, and for setup at FF or
hold at SS, the port delays are off by the change of the clock arrival
between corners.

Sign-off times setup at SS and hold at FF, clock slew at TT and power at
SS. The kit holds one set of extraction rules, so the three SPEF files are
copies of one extraction and their RC does not change with the corner.

The top's abstract blocks M1 to M7 over its whole outline and keeps out the
M8 and M9 straps as drawn, so that the chip can route between them. Its
supply pins are the lengths of M9 strap under the bumps of the map that the
drop analysis assumes, 16 um at each bump. The tile's abstract blocks M1 to
M6, and its supply pins are its M6 straps.

The top's drop analysis assumes the bump map of the specification's
section 10: a bump column for each pair of M9 straps (21.6 um), four rows
43.2 um apart, VDD and VSS alternating, 40 bumps a rail in 20 columns. The chip's bump
plan must give each rail at least as many bumps at no greater spacing.
The power and static drop of each level on the sustained workload are
listed below (runs/2026-12-23-reshape). The top's figures include its
eight tiles and seven SRAMs at 3 mW each, so they are estimates there.
The TT figures come from sign-off's power and ir checks alone, run on a
copy of each configuration with the power corner at TT, the top's with each
tile at its TT power.

==============  ==========  ==========  ===================  ===================
Level           Power SS    Power TT    Drop SS, VDD / VSS   Drop TT, VDD / VSS
==============  ==========  ==========  ===================  ===================
dpd_lane        8.995 mW    10.14 mW    0.481% / 0.273%      0.453% / 0.254%
dpd_actuator    102.8 mW    113.7 mW    1.520% / 1.619%      1.388% / 1.477%
==============  ==========  ==========  ===================  ===================

2 Stream
========

A vector is accepted at each rising clk_dsp edge at which in_valid and
tx_on are both high, and its result leaves 14 cycles later on an unbroken
stream. The pipeline stands still while no vector is accepted, with its
history intact. A result therefore leaves only when the 13th later vector
is accepted, and the last 13 vectors of a burst stay in the block until the
next burst starts. A chip that needs them out at the end of a transmit slot
must send 13 more vectors, which can be zero.

Samples presented during a clk_dsp reset and its flush are never accepted.
After rst_dsp_n rises, the first vector is accepted 19 to 21 edges later,
and the history before it reads zero.

3 Control
=========

Software waits for STATUS.DSP_READY after either reset and then loads the
coefficients. A coefficient set is written while it is inactive and made
active by a write to SWAP. The outputs switch to the new set on one vector
in all eight lanes, and SWAP_VECTOR reports that vector's number. A write
that is refused ends with PSLVERR, and software reads STATE to learn the
state. A transfer cut by presetn can have taken effect, so software that
repeats it must expect PSLVERR for a repeated SWAP or CAPTURE.

A capture is armed by a write to CAPTURE and ends when STATE.CAPTURE_DONE is
set, which needs 269 accepted vectors after the arm. Capture memory can be
read while the stream is frozen. Software clears CAPTURE_DONE without
arming a capture by a write to STATE with bit 6 set. The outcome where
that clear meets a capture end or a reset is given in the interface
document, sections 5 and 6.

4 Enable and broadcast closure
==============================

The advance enable ``adv`` is registered once at the top from in_valid AND
tx_on. Four more flip-flops with the same D input, one for each tile column,
drive the adv_in pins of the column's two tiles, and inside each tile adv_in
reaches all 44 clock-gate enables through one or two buffers. ``adv`` itself
drives 56 of the top's 150 clock gates. The coefficient broadcast leaves
the broadcast register B, whose 280 flip-flops stand across the spine's
centre (x 171.6 to 266.4 um, y 67.8 to 111.0 um), and reaches the T1
coefficient registers of all eight tiles. Both paths are timed as single
cycle paths. None of the 26 exception lines of the constraint files names
them: those are the bounds and hold waivers of the reset ports, of the
pclk and clk_dsp crossings, and of scan_en and scan_mode, which are given
with their reasons in the constraint files. In the functional mode every
end of both paths is captured one period after launch for setup and at the
launch edge for hold, with no path delay.

The register positions on the routed top are listed below, with the worst
setup slack at SS from the two input ports into each copy.

==============================  ====================  ==================  ======================
Register                        Position (um)         Drives              in_valid, tx_on (ps)
==============================  ====================  ==================  ======================
u_advance.adv                   (178.4, 68.0)         top clock gates     .
u_advance.adv_column[0]         (99.2, 68.6)          u_lane0, u_lane7    280.1, 278.7
u_advance.adv_column[1]         (170.1, 68.0)         u_lane1, u_lane6    253.0, 251.7
u_advance.adv_column[2]         (249.4, 67.5)         u_lane2, u_lane5    209.2, 209.5
u_advance.adv_column[3]         (248.3, 66.4)         u_lane3, u_lane4    209.3, 209.7
==============================  ====================  ==================  ======================

The copies stand where the placer balances their input from the west edge
against their loads. Each copy's D input comes from in_valid and tx_on
through 5 or 6 cells inside the ports' 356 ps input budget, and the
copies of columns 2 and 3 already take 20 ps of wire and about 40 ps more
of cells on that path than the copy of column 0. A copy moved further east
would move that wire onto the input path. The copy of column 3 reaches
lanes 3 and 4 through 4 repeaters, where the others use 2 or 3. The
broadcast is buffered by 2,943 repeaters (1 to 9 a bit to each tile), with
140 mm of wire on M2 to M7, most of it on M4 (36.4 mm) and M6 (31.1 mm).

The worst slack of each tile is given below, in flat timing of both routed
and extracted levels with 5% derates, setup at SS and hold at FF, from
``make closure-figures`` on the layout of runs/2026-12-23-reshape. Each
figure is followed by the clock arrivals at launch and capture.

=========  =====================  =====================  =====================  =====================
Tile       adv setup SS (ps)      adv hold FF (ps)       coef setup SS (ps)     coef hold FF (ps)
=========  =====================  =====================  =====================  =====================
u_lane0    351.8 (422.8, 304.0)   87.9 (220.9, 229.7)    259.0 (415.5, 348.4)   97.0 (217.2, 237.9)
u_lane1    353.4 (413.8, 304.5)   84.3 (214.8, 229.6)    308.5 (422.2, 352.0)   67.4 (209.6, 248.8)
u_lane2    369.4 (419.1, 305.0)   77.5 (217.2, 229.7)    398.5 (421.0, 350.9)   58.7 (208.4, 245.3)
u_lane3    304.2 (419.3, 302.8)   112.2 (217.3, 228.4)   303.3 (416.2, 353.4)   82.4 (216.1, 241.0)
u_lane4    309.8 (419.3, 303.0)   107.7 (217.3, 228.6)   264.6 (422.3, 348.5)   81.5 (208.6, 247.6)
u_lane5    374.9 (419.1, 305.2)   72.7 (217.2, 229.9)    327.5 (422.3, 350.7)   61.2 (211.9, 243.4)
u_lane6    357.3 (413.8, 304.8)   80.7 (214.8, 229.9)    337.5 (416.7, 355.6)   67.4 (213.3, 244.7)
u_lane7    356.5 (422.8, 304.2)   83.8 (220.9, 229.9)    270.1 (416.7, 355.1)   81.1 (210.7, 244.7)
top gates  313.3 (413.7, 289.9)   73.8 (214.7, 219.8)    .                      .
=========  =====================  =====================  =====================  =====================

The setup of adv into a tile is limited inside the tile: its buffers and
their wires take about 170 ps, the clock gate's setup time is about 92 ps,
and the gate's clock pin is clocked about 115 ps before the copy, because
the top's registers are balanced into the window of the tile's registers,
which lie behind the tile's own tree. The worst margin is 304.2 ps, at
u_lane3 at the east end. The broadcast's setup is limited by the top's
repeater chain (5 to 8 cells, 220 to 352 ps), and its worst margin is
259.0 ps at u_lane0, at the west end. Hold is held on both paths by the
skew, the capture clock 5 to 39 ps after launch, against the repeaters and
the tile's input buffers. Its worst margins are 72.7 ps for adv and 58.7 ps
for the broadcast. Figures of the top rest on flat timing of both
netlists. The SRAM's typical-only model plays no part in these paths.
The 1.2 GHz top gives the figures below at 833.3 ps, from ``make GRADE=1200
closure-figures`` on its routed layout (runs/2026-12-24-grade-1200),
beside those of release 1.2's ECO'd top at 888.8 ps from the same check
(runs/2026-12-24-release-1.2). Both paths stay single cycle paths with no
exception, and their limits are the same: the tiles' own buffers and gate
setup for adv into the tiles, and the top's repeaters for the broadcast
and for adv into the top's own gates, where 9 cells take 388.8 ps at 1.2
GHz against 333.9 ps at 1.125 GHz.

==================================  ==============  ==============
Worst slack                         1.125 GHz (ps)  1.2 GHz (ps)
==================================  ==============  ==============
adv into the tiles, setup           284.0           297.0
adv into the top's gates, setup     263.4           162.6
adv, hold                           78.0            69.5
broadcast, setup                    230.8           186.1
broadcast, hold                     69.1            49.2
in_valid and tx_on into the copies  226.4           151.0
==================================  ==============  ==============

5 Clocks and resets
===================

clk_dsp enters at the southwest corner and pclk on the south edge at its
west end. Insertion delay through the hierarchy is limited to 595 ps and
skew to 100 ps, which match the interpolator and the DAC interface. Both
resets are asynchronous inputs, synchronized inside. rst_dsp_n and presetn
must each be low for at least 3 pclk cycles (interface document, section
6.1). In the shift mode (scan_en and scan_mode high) both clocks run at 10 ns
and the reset ports drive the internal resets directly.

6 Scan
======

The top has nine chains, each shifted on the rising edge of clk_dsp (or of
pclk for chain 8) with scan_en and scan_mode high. Chain k (0 to 7) enters
tile k at scan_in[k] and leaves at scan_out[k] after the tile's own chain
and a share of the top's flip-flops. The chains and their lengths are
listed below. SDFH has only an inverting output, so a chain may invert
between its ports, and the scan shift check traces each chain's polarity.

=========  =====================================  ==============
Chain      Path                                   Flip-flops
=========  =====================================  ==============
0 to 7     scan_in[k], tile k, top share          1,603 or 1,604
8          scan_in[8], pclk flip-flops            85
=========  =====================================  ==============

7 Speed grades and the low-power revision
=========================================

The part comes in two speed grades of clk_dsp and a low-power revision of
the 1.125 GHz part, which the chip can take in place of each other with no
change of its floorplan (specification, sections 15 and 16). The outline,
pins, pin order and places, the SRAMs' places, the supply grid and the
bump map are those of release 1.2 in all three, which ``make GRADE=1200
check-dropin`` and ``make GRADE=lp check-dropin`` hold. The table below
gives what differs for the chip.

=====================  ===============================  ===============================  ===============================
Item                   1.125 GHz part                   1.2 GHz grade                    low-power revision
=====================  ===============================  ===============================  ===============================
clk_dsp period         888.8 ps                         833.3 ps                         888.8 ps
throughput             9.0 GS/s                         9.6 GS/s                         9.0 GS/s
views                  build/dpd_lane/views,            build/dpd_lane_1200/views,       build/dpd_lane_lp/views,
                       build/dpd_actuator_eco/views     build/dpd_actuator_1200/views    build/dpd_actuator_lp/views
constraints            func and shift SDC at 888.8 ps   func SDC at 833.3 ps             tile SDCs with raised input
                                                                                         minimums (16.4)
power at SS            101.8 mW                         107.2 mW                         93.31 mW
drop at SS, VDD / VSS  1.497% / 1.595%                  1.602% / 1.705%                  1.344% / 1.437%
tile power at SS       8.857 mW                         9.483 mW                         7.968 mW
=====================  ===============================  ===============================  ===============================

Each part's timing views and written SDCs are its own and must be used
with its layout. The abstracts are equal in size and pins, but a tile of
one part is not a tile of another, so they are not mixed in one top. The
low-power tile's written SDCs carry minimum input delays of 22 to 64 ps,
which its own hold closure assumes, and its Liberty views give its inputs
the hold times that follow. Port budgets in ns, pclk, the shift mode, scan
chains, resets and the register map are the same in all three. The 1.2 GHz
and low-power tops accept the STATE clear as the 1.125 GHz top does after
its ECO (interface, section 4). The drops are static, on the sustained
workload at SS, with the bump map of section 1, and the tops' figures
include their eight tiles and seven SRAMs at 3 mW each, so they are
estimates there. TT power of all three, from the project's own analysis
over the steady window of the workload, is in the specification's table
16.1. The TT drop of section 1 was measured for the 1.125 GHz part alone,
on an earlier layout.

8 Deep-capture derivative
=========================

The deep-capture derivative (specification, section 17) captures 4,096
input and output samples in seven 256x128 SRAMs, on a top of its own over
eight low-power tiles as released in 1.4. Its clocks, shift mode, port
names, widths and budgets, stream, latency, resets, scan chains and
control sequence are those of the low-power revision. It is not a drop-in
for the released parts, because its outline, pin places and bump map are
new. The table below gives what differs for the chip.

=====================  ===============================  =================================================
Item                   low-power revision               deep-capture derivative
=====================  ===============================  =================================================
outline                427.842 x 178.200 um             454.356 x 191.160 um, 2.377:1
sample inputs          west edge, centred on the spine  west edge, in the spine (81.42 to 127.40 um)
sample outputs         east edge, centred on the spine  east edge, in the band between the output SRAM
                                                        stacks (87.16 to 102.68 um)
APB and clocks         south edge at its west end,      south edge at its west end (13.39 to 34.40
                       clk_dsp at the southwest corner  um), clk_dsp at 36.37 um and rst_dsp_n at
                                                        38.41 um
bump map               section 1, 40 bumps a rail       its own, from its M9 straps, 42 bumps a rail
                       in 20 columns                    in 21 columns
register map           interface, section 4             CAPTURE_OUT moved to 0xC000, both capture rows
                                                        4,096 samples long (interface, section 4.1)
capture depth          2,048 samples, done 269          4,096 samples, done 525 accepted vectors
                       accepted vectors after the arm   after the arm
capture SRAM           fakeram_256x64, 3 mW             fakeram_256x128, 6 mW
power limit at SS      94.0 mW                          116.0 mW
drop limit at SS       2.0% per rail at the top         2.0% per rail at the top
views                  build/dpd_lane_lp/views,         build/dpd_lane_lp/views,
                       build/dpd_actuator_lp/views      build/dpd_actuator_4k/views
sign-off               ``dpd_actuator_lp``              ``dpd_actuator_4k``
=====================  ===============================  =================================================

The pins keep the released sides. Sample inputs are on the west edge and
outputs on the east edge, on M4 and M6, and APB, pclk and clk_dsp are at
the southwest, under the west SRAM column that holds a single SRAM. The
scan ports stand under the tile columns as in the released top.

The views are those of section 1, written by ``make GRADE=4k views``, with
the low-power tile's views as released. ``fakeram_256x128`` is an empty
cell in the layout and has a typical view only, so every figure of a path
through an SRAM is an estimate. The top's abstract blocks M1 to M7 over its
outline, and its supply pins lie under the bumps of its own map. The chip's
bump plan must give each rail at least as many bumps at no greater spacing
than that map, which ``make GRADE=4k check-bumps`` holds to the routed top's
M9 straps.

Software reads 8,192 words of capture memory in place of 4,096. A read of
0xA000 to 0xBFFC returns input samples 2,048 to 4,095 in the derivative, so
software written for the released map must move its output reads to
0xC000 (interface, section 4.1).

Power on the sustained workload at SS is limited to 116.0 mW and the static
drop to 2.0% per rail at the top, with the 1.0% inside each tile as
released. The top's figures count each SRAM at 6 mW and are estimates. The
measured power, drop and timing of the derivative are given in the run
record of the deep-capture derivative.
