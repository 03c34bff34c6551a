.. ---------------------------------------------------------------------------
.. 2026-12-24-spares.rst : both levels rebuilt with spare cells
.. ---------------------------------------------------------------------------

==========================
Spare cells in both levels
==========================

Release 1.1 had no spare cells, so no change of logic could be made in
metal alone. Both levels now place groups of spare gates right after their
first global placement (specification, section 9.1), and both were rebuilt
from the frozen RTL (cdfbf5e) to GDS at 8 threads. The final layouts below
are the ones that the whole sign-off runs judged, each run with
``--record``.

Spares
======

The counts and shares of the placed levels are listed below, from the place
stage's log and the floorplan check.

=======================  =======================  =========================
Item                     dpd_lane                 dpd_actuator
=======================  =======================  =========================
grid                     4 x 3 at 16.3 x 19.3 um  11 x 5 at 38.5 x 34.8 um
groups                   12                       20 on the grid, 1 in the
                                                  register-access window
spare cells              132                      231
spare area               11.5 um2                 20.2 um2
share of standard cells  0.51% at placement       0.84% at placement,
                         (2,257.7 um2)            0.75% routed
utilization, floorplan   58.49%, 58.80% with      52.53%, 52.56% with
                         spares                   spares
utilization, routed      65.19%, 65.50% with      54.35%, 54.38% with
                         spares                   spares
=======================  =======================  =========================

At the top 35 of the 55 grid points fall on the tiles, the SRAMs, their
halos and the channels. The floorplan leaves the west end of the middle row
of the register-access window free, and the extra group stands there at
(193.00, 88.83) um. Every group is complete, tied low, with open outputs,
FIXED and on no scan chain (``make check-floorplan``, ``make
check-floorplan-top``). The pictures show the groups of the placed tile and
top, with the register-access cells in a second colour at the top.

.. image:: img/dpd_lane_spares.png

.. image:: img/dpd_actuator_spares.png

Global route
============

The tile now places with routability-driven global placement, and its
route stage stops on any track over the adjusted capacity after repair.
Both its global routes leave none::

    route_global_first: overflow 0 tracks over the adjusted capacity
    route_global: overflow 0 tracks over the adjusted capacity, 0 gcell edges short of tracks

At the top the spares moved the placement enough to put one track over the
adjusted capacity at the west corner of ``u_lane1``, in the gcell row under
the tile row (141.36, 115.14 um), with the tightest area at 98% of what
detailed routing can fill. Of its 26 nets, 13 were coefficient wires to
``u_lane0`` from buffers under ``u_lane1``, 7 coefficient wires and 6 lag
inputs ran to pins at ``u_lane1``'s west end. The attempts on the way are
listed below, each a run of the top from the stage it changed.

==============================================  ==================  =========
Attempt                                         Overflow (tracks)   Tightest
==============================================  ==================  =========
spares after the first global placement         1                   98%
a limit of 50 rounds on the global route        1                   98%
capacity cut by 35% at the 16 tile corners      47                  94%
spares after the incremental placement          1                   98%
global route without timing weights             1                   99%
register-access window with room for a group    3                   98%
spine rows kept free at the channel mouths      0                   93%
==============================================  ==================  =========

The router ends its rounds once every gcell over the adjusted capacity
still has free tracks, so neither more rounds nor a smaller capacity moved
a wire. With room left in the window the overflow moved to both mouths of
the channel between columns 0 and 1. The cells in the spine's rows at a
mouth add pins where the wires to the farther tiles pass and the wires of
the tile ends turn to their pins. The floorplan now keeps the spine's rows
within 3 um of each tile row free of cells at every mouth, from 3 um inside
one tile to 3 um inside the next, and the route leaves no track over the
adjusted capacity.

The spine's cut and gcell use on the final layout (``make spine-top``)::

    route_global spine cut: 904 nets
    route_global spine widest span cut: 1143 nets at x 196.65 um
    route_global spine use M2: worst gcell column 48.6% at x 196.08 um (360 of 740 tracks)
    route_global spine use M4: worst gcell column 71.2% at x 190.95 um (476 of 669 tracks)
    route_global spine use M6: worst gcell column 64.9% at x 196.08 um (314 of 484 tracks)

Single gcells beside pins are still full on each layer (193, 399 and 882 of
about 49,000 on M2, M4 and M6).

Sign-off
========

Both levels passed their whole sign-off runs. The figures against release
1.1 are listed below.

======================  ==================  ==================  ==================  ==================
Figure                  dpd_lane 1.1        dpd_lane            dpd_actuator 1.1    dpd_actuator
======================  ==================  ==================  ==================  ==================
setup at SS             +48.7 ps            +48.0 ps            +159.6 ps           +140.6 ps
hold at FF              +8.4 ps             +8.5 ps             +7.3 ps             +12.8 ps
drop at SS, VDD         0.481%              0.457%              1.520%              1.497%
drop at SS, VSS         0.273%              0.310%              1.619%              1.595%
power at SS             8.995 mW            8.857 mW            102.8 mW            101.8 mW
cell area               2,432.6 um2         2,449.9 um2         2,649.3 um2         2,726.6 um2
die area                4,039.5 um2         4,039.5 um2         76,241 um2          76,241 um2
global route overflow   1 track (M2)        0                   0                   0
======================  ==================  ==================  ==================  ==================

The top's mutants caught 30 of 30 and 20 of 20 in control logic, and its
drc check ran 258 rules on its draw of windows with no violation. Each tile
draws 8.857 mW in the top's power check, the tile's own figure.

The project's own checks passed on the base top (``make own-checks-base``):

========================  =================================================
Check                     Result
========================  =================================================
gated flops               98.22% through the hierarchy (tile 100%, top
                          91.69%), the same with the 1,287 spares
SLVT share                17.09% through the hierarchy (tile 19.37%), 16.96%
                          with spares
flat timing               setup +36.3 ps at SS, hold +8.5 ps at FF,
                          insertion 442.8 ps, skew 68.6 ps at SS and 38.4 ps
                          at FF
scan shift                9 chains, 12,912 flops, 0 bits wrong
four-state reset          0 unknown, 3 seeds
closure                   worst setup +230.8 ps (coefficients into u_lane0),
                          hold +69.1 ps; in_valid into the adv copies
                          +226.4 ps
========================  =================================================

Not checked
===========

The drc check judges its draw of windows only. The SRAM has no layout and a
typical view only, so paths through it are estimates. The mouth keep-outs
were judged on this layout alone, and the spine's widest span now cuts
1,143 nets, where the spine was sized from a cut of 1,077 at its centre.
