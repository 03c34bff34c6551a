.. ---------------------------------------------------------------------------
.. 2026-12-23-reshape.rst : tile reshaped for a 2.4:1 top
.. ---------------------------------------------------------------------------

=================================
Tile reshape for a 2.4:1 outline
=================================

Release 1.0 stood at 397.818 x 189.000 um, 2.10:1, because the tile's
outline had been solved with the planned spine of 28 um while the top grew
its spine to the measured cut. The tile floorplan now solves its outline
with the top's own terms and the spine that the measured cut sets
(specification, sections 9 and 12). The RTL is unchanged (frozen at
cdfbf5e). Every run below was made at 8 threads, and the final layout is
the one that both whole sign-off runs judged.

Cause and fixes
===============

- Outline. The tile's height is solved for a 2.4:1 die, rounded to a pair
  of rows, and its width takes the whole sites that hold the core at 58%.
  The tile went from 59.886 x 67.500 um to 67.392 x 59.940 um, and its
  spine pins spread over the longer north edge (2 to 65 um).
- Channel mouths. The spine report now lists the nets of every gcell over
  the adjusted capacity. On the database of release 1.0 it gave the last
  track's gcell, in the mouth of the channel between lanes 5 and 4, with no
  tile pin in it::

      route_global overflow gcell (273.03, 70.11) to (273.60, 70.68) um, Horizontal, usage 27 of 26, 0 macro pins inside
        neighbours     _03662_   driver u_lane4/nb_t4_out[5] (dpd_lane), 1 sinks, nearest rebuffer936/A at (274.31, 71.95) 2.6 um
        coefficients   net4520   driver rebuffer4520/Y (BUFx2_ASAP7_75t_L), 1 sinks, nearest u_lane4/coef_in[133] at (277.16, 69.62) 4.6 um
        neighbours     net645    driver rebuffer645/Y (BUFx3_ASAP7_75t_L), 1 sinks, nearest u_lane5/nb_lag_in[51] at (263.69, 58.62) 21.4 um

  Of its 27 nets, 18 were coefficient wires running along the tile row to
  lane 4's pins, 3 samples and 1 result, and 4 were neighbour nets of the
  lag inputs that come from two tiles away, which left the spine and turned
  down the channel to pins on the tiles' west edges. On the first reshaped
  layout the tightest gcells (96%) were again a channel mouth, with 20 such
  neighbour nets among 52 coefficient wires. Those 12 lag inputs now stand
  on the tile's north edge, so they no longer enter a channel. The route
  stage now stops on any track over the adjusted capacity.
- Drop. The wider and lower die put the worst tile at 2.22% of VDD at the
  first try. Sign-off feeds each tile's current at one point of its M6 pins
  near its middle, and the worst tiles read about 1.1 points more than the
  worst top cell (1.06%), so the drop was set by the M6 pin between that
  point and the nearest M7 straps. The M7 straps now repeat every 5.4 um.
- Spine. The cut moved with placement on the reshaped layouts, 949, 960 and
  1,077 nets, most of the change among the coefficient banks' nets at the
  centre. Sized from the first two, the spine went to 172 and 180 rows, and
  each next layout's cut needed more. The spine now takes the largest
  measured cut, 1,077 nets, which gives 200 rows (54.00 um). The final
  layout's cut of 967 nets needs 47.0 um of it.
- Tile margins. With no setup margin the tile's flow ended at +23.2 ps; it
  now repairs with 30 ps in hand. At a hold margin of 9 ps the tile of the
  final shape passed sign-off with hold +7.5 ps at FF, below release 1.0;
  at 10 ps it reads +8.4 ps.

Variants
========

Each row below is one run of both levels to the top's routed database.
Rows is the spine's height, Cut the nets across the spine's centre, M2 to
M6 the most used gcell column of each horizontal layer in percent, Overflow
the tracks over the adjusted capacity after the global route's repair, and
Drop the top's worst VDD and VSS drop at SS from sign-off's ir check. A dot
is a figure that was not taken.

==========================================  ===============  =====  ================  =====  =====  ==============  ========  ===============
Variant                                     Tile (um)        Rows   Die (um), ratio   Cut    Lag    M2, M4, M6      Overflow  Drop (%)
==========================================  ===============  =====  ================  =====  =====  ==============  ========  ===============
release 1.0                                 59.886 x 67.500  184    397.8 x 189.0     980    west   53.4, 74.7,     1         1.954, 1.713
                                                                    2.10                            68.5
solved outline, M7 every 10.8 um            66.204 x 61.020  184    423.1 x 176.0     .      west   .               0         2.225, 2.103
                                                                    2.40
lag inputs north, M7 twice as wide          66.204 x 61.020  184    423.1 x 176.0     .      north  .               0         1.969, 1.827
                                                                    2.40
lag inputs north, M7 every 5.4 um           66.204 x 61.020  184    423.1 x 176.0     949    north  50.2, 75.8,     0         1.663, 1.674
                                                                    2.40                            66.4
spine from 949 nets                         65.610 x 61.560  172    420.7 x 173.9     960    north  55.5, 73.1,     0         .
                                                                    2.42                            67.1
spine from 960 nets                         65.610 x 61.560  180    420.7 x 176.0     1,077  north  51.9, 71.9,     0         .
                                                                    2.39                            65.6
spine from 1,077 nets (final)               67.392 x 59.940  200    427.8 x 178.2     967    north  47.9, 68.5,     0         1.520, 1.619
                                                                    2.40                            64.0
==========================================  ===============  =====  ================  =====  =====  ==============  ========  ===============

The first reshaped tile passed its whole sign-off with setup +35.0 ps and
hold +7.9 ps, below release 1.0's setup, which led to the setup margin.

The final route stage's global route, after repair, and the spine report
read::

    [INFO GRT-9038] Overflow of the first routes: 39553 tracks on 13199 gcell edges, 5784 edges short of tracks.
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (141.4, 112.9) (143.6, 115.1) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.
    route_global: overflow 0 tracks over the adjusted capacity, 0 gcell edges short of tracks
    route_global spine cut: 967 nets
    route_global spine use M4: worst gcell column 68.5% at x 190.95 um (458 of 669 tracks), worst gcell 100.0% at (88.35, 64.41) um, 405 of 49350 gcells full
    route_global overflow gcells: 0
    route: 0 violations left by the router

Results
=======

The final layout against release 1.0 is given below. Sign-off figures are
from the whole runs of both levels (``--record``), flat figures from
``make own-checks`` and closure figures from ``make closure-figures`` on
the same layout.

==================================  ==========================  ==========================
Item                                Release 1.0                 Reshaped
==================================  ==========================  ==========================
tile outline                        59.886 x 67.500 um          67.392 x 59.940 um
tile die area (goal 4,050 um2)      4,042 um2                   4,039.5 um2
die                                 397.818 x 189.000 um        427.842 x 178.200 um
outline                             2.10:1                      2.40:1
die area (goal 76,900 um2)          75,188 um2                  76,241 um2
utilization at floorplan (flow)     tile 58.5%, top 53.3%       tile 58.5%, top 52.5%
spine                               184 rows, 49.68 um          200 rows, 54.00 um
cut at the centre                   980 nets                    967 nets
worst gcell column M2, M4, M6       53.4, 74.7, 68.5%           47.9, 68.5, 64.0%
overflow after global route         1 track, 0 edges short      0 tracks, 0 edges short
channels                            9.99 um                     9.94 um between tiles
tile setup SS, hold FF              +36.2, +7.6 ps              +48.7, +8.4 ps
top setup SS, hold FF               +197.9, +8.3 ps             +159.6, +7.3 ps
flat setup SS, hold FF              +26.8, +7.8 ps              +39.7, +8.2 ps
flat insertion, skew SS             446.3, 76.5 ps              428.9, 66.7 ps
flat skew FF                        43.9 ps                     38.2 ps
tile drop VDD, VSS                  0.278%, 0.286%              0.481%, 0.273%
top drop VDD, VSS                   1.954%, 1.713%              1.520%, 1.619%
power SS, tile and top              9.264, 104.8 mW             8.995, 102.8 mW
bumps                               36 a rail, 18 columns       40 a rail, 20 columns
adv worst setup, hold               +282.4, +68.0 ps            +304.2, +72.7 ps
broadcast worst setup, hold         +253.1, +52.6 ps            +259.0, +58.7 ps
in_valid, tx_on into the copies     .                           +209.2 ps worst
gated flops, SLVT                   98.22%, 25.03%              98.22%, 21.08%
==================================  ==========================  ==========================

The top's hold at FF, +7.3 ps, is limited by apb_pwdata[19] into the pclk
hold register u_apb.u_hold, as in release 1.0 (then apb_paddr), where the
ECO's repair aims at 6 ps on extracted wires. The tile's drop on VDD rose
to 0.481% at a repair buffer on its east edge (rebuffer278), within its
1.0% share. Pictures: runs/img/dpd_lane_place.png, dpd_lane_route.png,
dpd_lane_congestion.png, dpd_actuator_place.png, dpd_actuator_route.png
and dpd_actuator_congestion.png.

Not met or not checked
======================

- The tile's own global route still leaves 1 track over the adjusted
  capacity on M2, at (15.39, 38.76) um, 0 edges short of tracks, as the
  tile of release 1.0 did. Its route stage does not gate on it, and its
  congestion picture marks it.
- Single gcells beside pins still reach full use (405 of 49,350 on M4).
  The 90% target was judged on gcell columns.
- The spine's height rests on the largest of three cuts. A later layout
  whose cut passes 1,110 nets would need more rows.
- The channel from a tile to an SRAM is measured to the SRAM's 21.0 um
  column (10.2 um). To the SRAM's own edge it is 14.5 um.
