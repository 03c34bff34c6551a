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

The advance enable ``adv`` is registered once at the top, copied once for
each tile column with the same D input, and reaches every clock-gate enable
in the block at the next edge with no multicycle exception. The coefficient
broadcast leaves one register set at the spine's centre and reaches the
input registers of all eight tiles in one cycle. The figures measured so
far are given below, at SS with 5% derates and 27 ps of uncertainty.

==================================  ===========  ===================================
Path                                Slack        Run
==================================  ===========  ===================================
adv_in to the tile's clock gates    +291 ps      tile placement, ideal clock
adv copies to the tiles             +553 ps      top placement, placed tile views
broadcast to the tiles' coef_in     +463 ps      top placement, placed tile views
==================================  ===========  ===================================

The top-level figures rest on the placed tile's views and ideal clocks.
On the routed top the worst setup slack at SS is +158.5 ps by the sign-off
command with the tile's views, and +26.8 ps in flat timing of both levels,
where the worst path lies inside a tile (runs/2026-12-23-top-scan-eco).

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
