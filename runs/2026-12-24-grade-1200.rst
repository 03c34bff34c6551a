.. ---------------------------------------------------------------------------
.. 2026-12-24-grade-1200.rst : the 1.2 GHz speed grade of both levels
.. ---------------------------------------------------------------------------

=========================
1.2 GHz speed grade
=========================

The 1.2 GHz grade runs clk_dsp at 833.3 ps in the functional mode, with the
outline, pins, SRAM places, grid, bump map and spares of release 1.2
(specification, section 15). These runs measured release 1.2's layout at
the new period, closed the tile and the top, and signed off both levels
under ``dpd_lane_1200`` and ``dpd_actuator_1200``. The flow ran with
``make GRADE=1200`` and its stages at 8 threads, sign-off with ``-j 10``
(tile) and ``-j 12`` (top).

1 Release 1.2 at 833.3 ps
=========================

Before any change, ``make flat-paths CLK_DSP_PERIOD_PS=833.3`` timed the
finished release 1.2 layout (the ECO'd top over its tiles, read flat with
both levels' parasitics) at the new period. Flat setup at SS in func came
to -19.2 ps (TNS -5,866.5 ps), the worst hold in the same session was
+21.2 ps, and the shift mode kept +4,325 ps of setup. The worst paths by kind were:

==========================================  ==========  ======================================================
Kind                                        Worst (ps)  Path
==========================================  ==========  ======================================================
inside the tiles                            -19.2       u_laneN/u_t7 stored[1] to u_laneN/u_t8 stored[97], all
                                                        eight tiles alike
from the top's registers into the tiles     +175.3      u_broadcast stored[10] to u_lane0/u_t1 stored[34]
                                                        (feeder u_a2 into u_lane4/u_t1: +190.6)
out of the tiles into the top's registers   +358.4      u_lane7/u_t10 stored[25] to u_output u_c1
among the top's own registers               +97.6       u_dsp_regs command to response
==========================================  ==========  ======================================================

The worst path starts at a T7 register, fans out through a NOR2, an
inverter, an AND2x4 (25 loads) and a buffer (33 loads) to the Booth select
AO32 cells, and ends after nine full adders of a carry-save column, seven
of them LVT::

    u_lane1/u_t7.g_group[0].stored[1]$_DFF_P_/QN    470.2
    u_lane1/_19168_/Y (AND2x4_ASAP7_75t_SL)         533.4   25 loads
    u_lane1/rebuffer1277/Y (BUFx6f_ASAP7_75t_SL)    568.8   33 loads
    u_lane1/_23429_/Y (AO32x1_ASAP7_75t_L)          619.9
    u_lane1/_23575_/SN (FAx1_ASAP7_75t_SL)         1192.0   after 9 adders
    data required                                  1172.8   slack -19.2

The launching register's clock passes its group's clock gate and a leaf
buffer, 58 ps after the capturing one, of which reconvergence takes back
38.2 ps. The broadcast and the feeders into the tiles keep over 175 ps,
so the tile alone sets the grade (DR-23).

2 Tile
======

Synthesis at 833.3 ps with the release's settings gave 15,590 cells and
2,102.7 um^2 (1.125 GHz: 15,538 cells, 2,093.4 um^2), and the floorplan
start is 58.74% of the fixed core, inside the band of 57% to 59%. The
synthesized netlist maps 41.5% of the placed cells to SLVT (6,841 of
16,482), where the hierarchy may hold 32%, so it was not taken with the
thresholds that synthesis chose. The threshold was chosen again after
placement, which costs no area (DR-24). Each attempt is listed below with
the setup slack at SS of the tile alone in its flow, at placement with
ideal clocks and after routing.

====================================  ==============  ===========  ===========  ===========  =======================
Attempt                               SLVT at place   Place (ps)   Route (ps)   SLVT routed  Outcome
====================================  ==============  ===========  ===========  ===========  =======================
thresholds as synthesized             41.5%           +9.3         .            .            over the SLVT share
``repair_timing -recover_power``      41.5%           .            .            .            taken back, no change
all LVT, repair by threshold swaps    42.2%           +20.5        +39.5        .            swaps every cell back
as above, ``-few_cells``              0.0%            -130.7       stopped      .            no swap made
all LVT, SLVT on the failing cones    10.9%           +10.0        +38.2        19.5%        taken
====================================  ==============  ===========  ===========  ===========  =======================

``repair_timing -recover_power`` with 100% and 50% of the paths, with
``-area_per_power`` 10, 30 and 50 and with ``-spend_slack`` was each time
taken back (RSZ-9930, "it saved no area, or it cost slack"). Setup repair
restricted to threshold swaps sized every cell together and gave the SLVT
back to 6,982 cells; with ``-few_cells`` it made none, and the route stage
stopped on a global route at -26.4 ps. The cone swap (flow/common/
threshold.tcl) makes every SLVT cell but the spares LVT, which left -130.7
ps, and then gives SLVT to the slowest cells of each path under a margin of
10 ps, the fewest whose gain, taken as a quarter of each cell's delay,
covers its miss::

    threshold: 6841 SLVT cells made LVT, setup -130.7 ps
    threshold: round 1, 330 paths under 10 ps, 716 cells made SLVT, setup -77.9 ps
    threshold: round 7, 37 paths under 10 ps, 37 cells made SLVT, setup -0.1 ps
    threshold: round 12, 3 paths under 10 ps, 3 cells made SLVT, setup 10.0 ps
    threshold: SLVT on 1789 of 16482 cells (10.9%) for a setup margin of 10 ps, setup 10.0 ps

The clock stage then read -18.8 ps (SLVT 10.1%), and the route stage's
repair on global routes +36.1 ps, with no track over the adjusted capacity
on either global route. The routed tile has 18,217 cells, 19.5% of them
SLVT, and its worst path runs from a T5 register through an AND2 and a
Booth select AO32 into seven SLVT full adders (runs/img/
dpd_lane_1200_slvt.png).

Flat timing judged the tile inside release 1.2's finished top, at SS in
func, with the worst hold of the same session:

=====================================================  =========  ==========
Tile                                                   Setup      Hold at SS
=====================================================  =========  ==========
release 1.2's tile, routed                             -19.2 ps   +21.2 ps
1.2 GHz tile after its clock stage, placement RC       -18.8 ps   +19.4 ps
1.2 GHz tile, routed and extracted                     +38.2 ps   +24.6 ps
=====================================================  =========  ==========

The reading at placement (``make GRADE=1200 flat-placed``) rests on the
parasitics that placement estimates, with some nets unannotated, and
stands before the route stage's repair, which took the tile from -18.8 to
+36.1 ps. With the 1.2 GHz top around it the flat figure is the same +38.2
ps (section 4): the worst flat path is the tile's own and the top adds no
derated branch to it.

``dpd_lane_1200``: SIGNOFF PASS, 27 passed, with ``--record``. Setup +45.8
ps at SS, hold +8.5 ps at FF, 9.483 mW at SS, drop 0.452% (VDD) and 0.390%
(VSS), 4,039.5 um^2.

3 Top
=====

Synthesis of the patched RTL at 833.3 ps gave 6,697 cells (1.125 GHz base:
6,655), and the floorplan start is 52.54%, inside 51% to 53%. The die and
pins come from the 1.125 GHz floorplan, and the tiles, SRAMs, keep-outs,
taps, grid and spares from the same scripts. The first global route left
one track over the adjusted capacity, which stops the route stage::

    violation type: Horizontal congestion
        comment: capacity:24 usage:25 congestion:1
        bbox = (131.1000, 113.4300) - (131.6700, 114.0000) on Layer -

The gcell lies in the spine at the mouth of the channel between columns 0
and 1, under u_lane0's east corner and inside the mouth keep-out. Its 25
nets are 22 coefficient wires to the pins of u_lane0 and u_lane1, two T4
exports of u_lane0 and one lag input of u_lane1. Each T4 export of a tile
carried a chain of up to six buffers from timing-driven placement, which
the channels cannot hold, so the chain ran down into the spine and back up
through the mouth: 885 buffers on 576 neighbour nets.

The attempts below give the first global route and its setup slack at SS.

=========================================  ========================  ===========  =======================
Attempt                                    Global route              Setup (ps)   Outcome
=========================================  ========================  ===========  =======================
flow of the 1.125 GHz part                 1 track over              +31.9        stopped
mouth keep-outs 4 um deep                  4 gcells, 1 track each    .            stopped
mouth keep-outs 5 um deep                  1 track over              +24.5        stopped
router rounds, ``-congestion_iterations``  1 track over              .            stopped
neighbour buffers taken out, nets held     0                         +26.5        max slew broken
neighbour buffers taken out, short nets    1 track over              +31.9        none taken out
neighbour buffers taken out and rebuilt    0, first route and final  +32.4        taken
=========================================  ========================  ===========  =======================

Deeper keep-outs moved the overflow along the band and to the south
mouths, and more rounds ended at the same track. With the chains taken out
and the nets held as they were, the long neighbour nets (lanes 3 and 4
across the east end, and lag inputs from two tiles away) broke the slew
limit, the worst u_lane5/nb_lag_in[58] at 692 ps against 317 ps. Taking
out only nets whose sinks lie within 15 um took out none: the buffered
nets, such as u_lane0's nb_t4_out[7], also feed a tile two columns away.
The fix takes the 885 buffers out after the first global placement and
lets repair after the incremental placement build the nets again
(flow/dpd_actuator/place.tcl)::

    place: 885 buffers taken off the neighbour nets, 0 left
    route_global_first: overflow 0 tracks
    route_global: overflow 0 tracks over the adjusted capacity, 0 gcell edges short of tracks
    route: 0 violations left by the router

The top then reached +22.4 ps at the clock stage, +36.4 ps routed and
finished, hold +11.5 ps at FF, with 20,747 cells, 3.1% of them SLVT.

``dpd_actuator_1200``: SIGNOFF PASS, 29 passed, with ``--record``. Setup
+35.1 ps at SS, hold +11.5 ps at FF, 107.2 mW at SS, drop 1.602% (VDD) and
1.705% (VSS), throughput 9.6004 GS/s, the levels check on the 1.2 GHz
tile's own run.

The spine's global route is fuller than at 1.125 GHz (``make GRADE=1200
spine-top``):

=========================================  ==============  ==============
Figure                                     1.125 GHz       1.2 GHz
=========================================  ==============  ==============
cut at the centre                          904 nets        1,304 nets
of them coefficient wires                  541             924
widest span                                1,143 nets      1,284 nets
most used gcell column, M2 / M4 / M6       48.6 / 71.2 /   57.9 / 78.3 /
                                           64.9%           68.9%
full gcells, M2 / M4                       193 / 399       946 / 1,015
=========================================  ==============  ==============

4 Own checks and drop-in
========================

``make GRADE=1200 own-checks`` passed on the 1.2 GHz top:

========================  ========================================================
Check                     Figure
========================  ========================================================
flat setup, hold          +38.2 ps at SS, +9.5 ps at FF, func and shift
insertion, skew           448.8 ps at SS; 65.4 ps at SS, 46.7 ps at FF
gated flops               98.22% through the hierarchy
SLVT                      17.47% through the hierarchy (tile 19.52%, top 3.05%),
                          17.34% with spares
start utilization         tile 58.74%, top 52.54% (59.04%, 52.57% with spares)
reset                     0 unknown, 3 seeds, patched RTL
scan                      9 chains, 12,912 flops, 0 bits wrong
views                     every view check
enable and broadcast      worst setup +162.6 ps, hold +49.2 ps; in_valid and
                          tx_on into the adv copies +151.0 ps
========================  ========================================================

``make GRADE=1200 check-dropin`` found both levels equal to the 1.125 GHz
part: the tile's die, 214 rows, 32 track patterns and 483 pins with its
supply pins, its abstract's size and 483 pins, the top's die, 612 rows, 32 track patterns,
530 pins and 15 macro places and orientations, its 91,935 supply grid
lines and its abstract's size and 530 pins. ``make GRADE=1200
check-bumps`` found the committed bump map on the 1.2 GHz top's M9
straps.

The 1.125 GHz part was rebuilt three times in the same build folder with
the grade settings in place, and each time its finished DEFs had the
checksums of release 1.2's: tile abf9607b55895f32054ee2c833bf135d, base top
03d1328c213ffb0ec5dc671e54de6c22, ECO'd top dc480f0d048772b2c08b82a1da34daa7.

5 Not checked
=============

The reading at placement leaves some nets without parasitics. The spine
is fuller than at 1.125 GHz and near 1,000 single gcells are full on M2
and M4, while the route is clean. The widest span cuts 1,284 nets against
the 1,077 the spine was sized from. TT power and drop were not measured
for this grade. The drc check ran on its default draw of windows here.
