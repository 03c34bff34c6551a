.. ---------------------------------------------------------------------------
.. integration.rst : notes for integrating the actuator in the chip
.. ---------------------------------------------------------------------------

====================================
Cretonne-DPD actuator integration
====================================

1 Hand-off
==========

The actuator is delivered as a hardened top, ``dpd_actuator``, over eight
instances of the hardened tile ``dpd_lane``. ``make`` builds every view
from the repository and the installed tools. The views and the targets that
build them are listed below.

======================  ======================================  ==================================
View                    Files                                   Target
======================  ======================================  ==================================
tile layout             build/dpd_lane/final.gds, final.def     ``make final-lane``
tile netlist            build/dpd_lane/final.v                  ``make final-lane``
tile parasitics         build/dpd_lane/final.spef               ``make final-lane``
tile abstract           build/dpd_lane/views/dpd_lane.lef       ``make views-lane``
tile timing models      build/dpd_lane/views/dpd_lane_SS.lib,   ``make views-lane``
                        dpd_lane_TT.lib, dpd_lane_FF.lib
constraints             constraints/LEVEL/func.sdc, shift.sdc   committed
top layout              build/dpd_actuator/final.gds, .def      ``make final-top``
top netlist             build/dpd_actuator/final.v              ``make final-top``
top parasitics          build/dpd_actuator/final.spef           ``make final-top``
top bump map            signoff/dpd_actuator_bumps.toml         ``make bump-map``, committed
======================  ======================================  ==================================

The tile's views are written one corner a session from constraints without
a driving cell, so that the fast view carries the fast clock-to-output
delays. The SRAM has no layout in the kit and stays an empty cell in the
top's GDS.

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
