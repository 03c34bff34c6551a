.. ---------------------------------------------------------------------------
.. integration.rst : notes for integrating the actuator in the chip
.. ---------------------------------------------------------------------------

====================================
Cretonne-DPD actuator integration
====================================

1 Hand-off
==========

The actuator is delivered as a hardened top, ``dpd_actuator``, over eight
instances of the hardened tile ``dpd_lane``. ``make views`` builds every
view of both levels from the repository and the installed tools, into
build/dpd_lane/views and build/dpd_actuator/views, and ``make check-views``
checks them (``views-lane-all`` and ``views-top`` build one level each).
The views are listed below, with LEVEL for the level's name. The checks
are described in the Own sign-off checks notes, section 2.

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
43.2 um apart, VDD and VSS alternating, 36 bumps a rail. The chip's bump
plan must give each rail at least as many bumps at no greater spacing.
The power and static drop of each level on the sustained workload are
listed below (runs/2026-12-23-freeze-limits). The top's figures include
its eight tiles and seven SRAMs at 3 mW each, so they are estimates there.

==============  ==========  ==========  ===================  ===================
Level           Power SS    Power TT    Drop SS, VDD / VSS   Drop TT, VDD / VSS
==============  ==========  ==========  ===================  ===================
dpd_lane        9.264 mW    10.351 mW   0.278% / 0.286%      0.279%, worse rail
dpd_actuator    104.8 mW    115.3 mW    1.954% / 1.713%      1.769% / 1.518%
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
read while the stream is frozen.

4 Enable and broadcast closure
==============================

The advance enable ``adv`` is registered once at the top from in_valid AND
tx_on. Four more flip-flops with the same D input, one for each tile column,
drive the adv_in pins of the column's two tiles, and inside each tile adv_in
reaches all 44 clock-gate enables through one or two buffers. ``adv`` itself
drives 57 of the top's 151 clock gates. The coefficient broadcast leaves
the broadcast register B, whose 280 flip-flops stand across the spine's
centre (x 141.7 to 255.2 um, y 75.9 to 113.9 um), and reaches the T1
coefficient registers of all eight tiles. Both paths are timed as single
cycle paths. None of the 26 exception lines of the constraint files names
them: those are the bounds and hold waivers of the reset ports, of the
pclk and clk_dsp crossings, and of scan_en and scan_mode, which are given
with their reasons in the constraint files. In the functional mode every
end of both paths is captured one period after launch for setup and at the
launch edge for hold, with no path delay.

The register positions on the routed top are listed below.

==============================  ====================  ==================
Register                        Position (um)         Drives
==============================  ====================  ==================
u_advance.adv                   (144.6, 75.9)         top clock gates
u_advance.adv_column[0]         (112.5, 75.6)         u_lane0, u_lane7
u_advance.adv_column[1]         (143.5, 75.3)         u_lane1, u_lane6
u_advance.adv_column[2]         (145.6, 76.1)         u_lane2, u_lane5
u_advance.adv_column[3]         (146.0, 75.9)         u_lane3, u_lane4
==============================  ====================  ==================

The placer keeps the copies near their common D input rather than at their
columns, so the copies of columns 2 and 3 reach their tiles through 3 or 4
repeaters over about 90 to 160 um on M2 to M7, mostly M4, where those of
columns 0 and 1 use 1 or 2. The broadcast is buffered by 2,547 repeaters
(1 to 8 a bit to each tile), with 129 mm of wire on M2 to M7, most of it
on M4 (34.9 mm) and M6 (27.3 mm).

The worst slack of each tile is given below, in flat timing of both routed
and extracted levels with 5% derates, setup at SS and hold at FF, from
``make closure-figures`` on the layout of runs/2026-12-23-spine. Each figure
is followed by the clock arrivals at launch and capture.

=========  =====================  =====================  =====================  =====================
Tile       adv setup SS (ps)      adv hold FF (ps)       coef setup SS (ps)     coef hold FF (ps)
=========  =====================  =====================  =====================  =====================
u_lane0    395.3 (420.5, 328.8)   86.6 (220.0, 243.7)    253.1 (429.4, 373.1)   55.3 (213.6, 255.2)
u_lane1    381.4 (425.0, 329.8)   90.1 (220.0, 244.1)    309.4 (432.2, 373.3)   57.8 (214.4, 258.3)
u_lane2    282.4 (425.0, 332.5)   137.7 (220.0, 246.7)   350.0 (422.4, 380.6)   52.6 (219.4, 259.1)
u_lane3    301.3 (425.0, 331.1)   130.0 (220.0, 245.7)   281.3 (422.4, 379.2)   80.2 (217.9, 261.7)
u_lane4    305.5 (425.0, 331.3)   126.2 (220.0, 245.8)   327.0 (432.2, 378.0)   67.2 (220.3, 256.9)
u_lane5    283.8 (425.0, 332.7)   136.4 (220.0, 246.9)   352.3 (441.3, 380.4)   57.1 (217.2, 259.9)
u_lane6    429.0 (425.0, 330.0)   68.0 (220.0, 244.4)    335.5 (430.7, 379.5)   57.9 (214.6, 256.1)
u_lane7    397.5 (420.5, 328.9)   84.6 (220.0, 243.8)    272.8 (430.7, 378.4)   75.6 (220.2, 255.8)
top gates  311.8 (425.0, 303.8)   94.9 (220.0, 239.8)    .                      .
=========  =====================  =====================  =====================  =====================

The setup of adv into a tile is limited inside the tile: its two buffers
and their wires take about 155 ps, the clock gate's setup time is 90.5 ps,
and the gate's clock pin is clocked about 92 ps before the copy, because
the top's registers are balanced into the window of the tile's registers,
which lie behind the tile's own tree. The worst margin is 282.4 ps. The
broadcast's setup is limited by the top's repeater chain (6 to 8 cells,
250 to 363 ps), and its worst margin is 253.1 ps at u_lane0, at the west
end. Hold is held on both paths by the same skew, the capture clock 24 to
44 ps after launch, against the repeaters and the tile's input buffers. Its
worst margins are 68.0 ps for adv and 52.6 ps for the broadcast. Figures of
the top rest on flat timing of both netlists. The SRAM's typical-only model
plays no part in these paths.
5 Clocks and resets
===================

clk_dsp enters at the southwest corner and pclk on the south edge at its
west end. Insertion delay through the hierarchy is limited to 595 ps and
skew to 100 ps, which match the interpolator and the DAC interface. Both
resets are asynchronous inputs, synchronized inside. rst_dsp_n must be low
for at least 4 clk_dsp cycles and presetn for at least 3 pclk cycles. In
the shift mode (scan_en and scan_mode high) both clocks run at 10 ns and the
reset ports drive the internal resets directly.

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
