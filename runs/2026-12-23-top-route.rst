.. ---------------------------------------------------------------------------
.. 2026-12-23-top-route.rst : top macros on tracks, repair scope, overflow
.. ---------------------------------------------------------------------------

=====================================
dpd_actuator routing, first attempts
=====================================

The earlier round stopped at the start of detailed routing with DRT-0073:
4,360 pins of the tiles and SRAMs had no access point. The floorplan placed
every macro with ``place_macro -exact`` at offsets on the site grid, which
left their M4 and M5 pins between the top's tracks. The tile's pins lie on
its own tracks, 0.012 um past a multiple of 0.048 um, and the tile is 67.5
um tall. Flipped in y (FS) its M4 pins therefore need the row origin 0.012
um past a multiple of 0.048 um, and unflipped (FN) on a multiple. With both
tile rows on the placement rows, this holds only where the spine is a
multiple of 8 rows (2.16 um).

The floorplan now grows the spine from the derived 105 rows to 112 (30.24
um), sets a die margin of 2.16 um (a whole number of sites, rows and M4 and
M5 pitches), and moves each macro by the fewest whole sites and rows that
put its pins on tracks. The two tiles of a column then stand one site
apart, so the clock stage finds its columns by lane number. A check at the
end of the floorplan counts the macro pins off their tracks. On the earlier
floorplan it failed with 4,484 pins (the router counted only the 4,360
that carry a net); it now passes. The spec's figures of section 12 (die
395.658 x 165.510 um, spine 28.35 um in 105 rows) no longer match the die,
which is 397.818 x 169.560 um (2.35:1).

At global route, the repair after the first route had buffered 6,089 nets
into and over the tiles (7,794 buffers) against switching neighbours,
which no limit asks for, and the overflow rose from 835 to 1,383 tracks.
The route stage now turns that cure off. Its own check sums the overflow
from the congestion report, since the router passes a route whose overflow
finds free tracks. On the earlier report it failed with 1,383 tracks.

Hold repair at the clock tree stopped at its default cap of a fifth of the
cells (3,305 buffers, RSZ-0508) with 1,856 ends still short, worst -34.1 ps
at SS on a pclk scan input and -24.5 ps at FF. The SRAM inputs (about 50
ps each) and the input feeders (up to 75 ps at FF) take most of them. The
cap is now 40% at the tree and at global route.

The route still stops at its overflow check, with 164 tracks over, nearly
all on M4 in the middle of the spine (x 140 to 240 um, y 70 to 100 um),
where the register access cells stand fixed and the setup repair's buffers
run. Detailed routing was not started.

Lines from the reports:

.. code-block:: text

   floorplan: every macro pin lies on a track of its layer
   spine: 105 rows derived, 112 rows for the M4 tracks of both tile rows, 30.24 um
   cts slack at SS: setup 99.9 ps (TNS 0.0), hold 19.9 ps (TNS 0.0)
   cts slack at FF: setup 238.8 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)
   route_global_first: overflow 190 tracks
   route_global: overflow 164 tracks
   route_global trunk at SS: through the hierarchy 442.0 to 511.9 ps, insertion 511.9 ps, skew 69.9 ps
   FLOW FAIL: global route leaves an overflow of 164 tracks, listed in reports/route_congestion.rpt

The table below compares the two rounds. Figures are on global routes
with estimated wires, the SRAM's typical view standing in at SS and FF.

=======================================  ==================  ==================
Figure                                   Before              After
=======================================  ==================  ==================
macro pins off their tracks              4,484               0
spine                                    28.35 um, 105 rows  30.24 um, 112 rows
hold buffers at the clock tree           3,327 (at the cap)  3,840
slack at the clock tree, setup SS        .                   +99.9 ps
slack at the clock tree, hold FF         +2.0 ps             +10.0 ps
overflow, first global route             835                 190
buffers of the route's repair_design     7,794               0
hold buffers of the route's repair       2,251               1,946
overflow after repair                    1,383               164
setup SS after repair                    +18.7 ps            +58.0 ps
hold FF after repair                     +10.4 ps            +10.2 ps
insertion through the hierarchy, SS      504.1 ps            511.9 ps
skew through the hierarchy, SS           71.8 ps             69.9 ps
cells after repair                       27,674              19,905
=======================================  ==================  ==================

Ideas tried at global route, each reverted (overflow of the first route
and after repair, in tracks):

==============================================  =========  ============
Change                                          First      After repair
==============================================  =========  ============
none (the state above)                          190        164
placement density 0.25 in place of 0.35         256        272
100 congestion rounds (ended at round 7)        190        164
layer adjustment 0.20 in place of 0.25          50         43
layer adjustment 0.15                           43         35
register access cells one cell width apart      525        497
==============================================  =========  ============

Not run: detailed routing, extraction, final timing, the finish stage and
its GDS, the picture of the routed top and signoff. The GDS merge with the
SRAM left empty was run once by hand on the global-route DEF only. The new
track check and overflow check were each seen to fail on the earlier
round's files.
