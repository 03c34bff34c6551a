.. ---------------------------------------------------------------------------
.. 2026-12-23-top-groute.rst : first global route of the top and the tile
.. ---------------------------------------------------------------------------

==========================================
First global route of the top and the tile
==========================================

The global route stage (``groute.tcl``) routes the placed level on M2 to M6
in the tile and M2 to M7 at the top, with the capacity of every layer cut by
0.25, the share from which the spine height was derived. It keeps a route
with overflow so that the congestion can be read, and writes
``groute.odb``, its DEF and the guides. The stage ran by ``make groute-lane
groute-top THREADS=8`` on the placements of the placement record. Top
figures rest on the tile's abstract and the SRAM's typical-only model, so
they are estimates.

Congestion
==========

The first route of the top, on the placement with the fence and a density
of 0.60, overflowed by 698 tracks on 616 gcell edges, all horizontal, in a
line at x = 190 um across the spine. The placement record gives the cause.
The flow's route now overflows by 22 tracks, one on each of 22 edges.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              808541        139614           17.27%             1 /  0 /  8
    M4              740180        178057           24.06%             1 /  0 / 11
    M6              525562        104788           19.94%             1 /  0 /  3
    M7             1045054         51133            4.89%             0 /  0 /  0
    Total          4892077        660927           13.51%             3 /  0 / 22
    [INFO GRT-9011] Tightest area (120.8, 69.5) (123.1, 71.8) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

The congestion map (``img/dpd_actuator_congestion.png``) marks the 21
gcells over capacity on the placed top. They lie along the south edge of
the spine, at the mouths of the channels between lanes 7, 6, 5 and 4. The
nets that the router names there are coefficient and sample bits into the
south tiles' north pins (``u_lane7 coef_in[194]``, ``u_lane6 x_in[17]``).
The tile placed those pins for its own wire length and not in bit order,
which is the likely cause, though it was not confirmed. Ordering the
tile's spine pins by bus is the next step if detailed routing does not
clear them. The north row and
the middle of the spine show no overflow.

The tile routed with no overflow.

::

    M3              139520         47876           34.31%             0 /  0 /  0
    M4              104811         36880           35.19%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (38.8, 17.1) (41.0, 19.4) um: 88% of what detailed routing can fill; 0.0% of the die is above 100%.

Timing
======

Timing after the route is at SS with ideal clocks and global-route
parasitics. Both levels meet setup, and hold misses only on ports with an
input delay of 0, which waits for the clock tree and hold repair.

The figures of both stages at both levels are listed below.

==============  ======  ===========  ==========  ===========  ==========  ==========  ===================
Level           Stage   Setup WNS    Setup TNS   Hold WNS     Hold TNS    Overflow    Wire length (um)
==============  ======  ===========  ==========  ===========  ==========  ==========  ===================
dpd_lane        place   +47.0 ps     0           -10.5 ps     -1,988 ps   .           .
dpd_lane        groute  +44.3 ps     0           -10.6 ps     -2,076 ps   0           122,080
dpd_actuator    place   +23.3 ps     0           -7.2 ps      -636 ps     .           .
dpd_actuator    groute  +34.1 ps     0           -7.2 ps      -713 ps     22          420,286
==============  ======  ===========  ==========  ===========  ==========  ==========  ===================

The worst setup paths are a T7 to T8 path in the tile
(``u_t8.g_group[0].stored[2]``, +44.3 ps) and the register access read of
the east SRAMs at the top (``u_dsp_regs.u_response.g_group[1].stored[19]``,
+34.1 ps).

Pictures
========

``make pictures`` draws ``img/dpd_lane_place.png`` (the tile's registers of
stages T1 to T8, each stage in its own colour, with T1 along the north
edge), ``img/dpd_actuator_place.png`` (the placed top) and
``img/dpd_actuator_congestion.png`` from the DEFs of these runs, with
OpenROAD.

Detailed routing, DRC, antennas, the clock tree and the drop of the grid
were not run, and the tile's pin order was not changed.
