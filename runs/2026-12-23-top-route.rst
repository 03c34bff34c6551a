.. ---------------------------------------------------------------------------
.. 2026-12-23-top-route.rst : top macros on tracks, overflow and detailed route
.. ---------------------------------------------------------------------------

====================
dpd_actuator routing
====================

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
that carry a net); it now passes. The figures of the specification's section 12 (die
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

Overflow at the middle of the spine
===================================

The gcells over capacity stood in columns across the spine, at x = 159,
164, 191, 202, 207 and 213 um among others, nearly all of them over a
pair of M5 straps. Two things took the horizontal tracks there, and both were
measured by changing them on the routed database alone, with the
placement held, before any flow run.

The tree builder gives the upper half of every tree's levels double
spacing unless told otherwise. At the top that ruled 528 clock nets, and
the roots of the coefficient banks' gated trees run from x = 140 to 265
um, with five to seven leaf buffers each, on M4 and M6 (the clock layers
start at M4). At x = 205 um, 160 clock nets crossed the spine, 110 of them
under the rule. With the rule taken off those nets, the overflow fell
from 168 to 14 tracks. The stacks from the M2 rails to the M5 straps put
a 24 nm pad on M4 at every rail, off the M4 track grid, which closed
about a third of the M4 tracks in each strap's gcell column. Taking the
stacks out of the spine gave M4 1.6% more capacity and left 1 track of
overflow where there had been 10, and rebuilding them on the tracks did
the same. Across the middle the spine then carries about 820 signal and
139 clock nets (guides crossing x = 205 um), against the 580 wires and no
clock wires of its derived height. The broadcast bits cross every cut of
the spine whatever the placement, since each reaches tile pins in all four
columns.

The hold buffers were not the cause: taking the 2,635 hold buffers that
end on scan inputs out of the same database changed the overflow from 10
to 15 tracks.

Each change below was judged on its own run, through the route stage's
global route and repair, and each row keeps the changes above it. The
figures are after the repair, on global routes. The placement, and with
it the overflow, moves by up to about 15 tracks between runs for small
causes, which is why the tree rule and the stacks were also judged with
the placement held, as above.

===================================  =====  ======  =============  ============  ======  ========================
Change                               First  Repair  Setup SS (ps)  Hold FF (ps)  Cells   Insertion / skew SS (ps)
===================================  =====  ======  =============  ============  ======  ========================
none (the state above)               190    164     +58.0          +10.2         19,905  511.9 / 69.9
no wide-spacing rule on the trees    14     8       +55.1          +10.0         19,755  510.8 / 70.6
M2 to M5 stacks on the tracks        25     23      +62.1          +11.0         19,985  510.1 / 67.3
routability-driven global placement  5      9       +61.7          +10.1         19,876  516.0 / 74.7
spine 120 rows (32.40 um)            1      1       +84.2          +10.5         20,224  505.3 / 62.7
spine 128 rows (34.56 um)            0      0       +65.0          +10.1         19,484  469.4 / 56.0
===================================  =====  ======  =============  ============  ======  ========================

Two more changes were each tried on the routability-driven placement with
the spine at 112 rows, and reverted:

==================================================  =====  ======  ========  =========
Change                                              First  Repair  Setup SS  Cells
==================================================  =====  ======  ========  =========
repair to the limits alone from placement on        20     45      +47.2 ps  16,670
nets between neighbouring tiles kept unbuffered     21     15      +66.9 ps  20,000
==================================================  =====  ======  ========  =========

With the placer's cures against switching neighbours off, the placement
held 2,981 of the repair's buffers in place of 7,988, and the longer
unbuffered wires took more of M4 and M6 (demand 199,094 and 123,096
against 195,015 and 114,584). Keeping the 348 nets between neighbouring
tiles unbuffered gave a result within the spread of the placement.

The spine now stands at 128 rows. The derivation leaves out the clock
wires, and at 112 and 120 rows the route still overflowed by 9 and 1
tracks. Each step of 8 rows keeps both tile rows on the M4 tracks. The
die is 397.818 x 173.880 um (2.29:1, against about 2.4:1), and the top
region 29,502 um2 at 20.7% utilization. Section 12 of the specification
and the README still give the die of 112 rows.

The floorplan check then failed on its keep-outs ("no placement blockage
over the tile row at y 2.16"), as it had on the earlier floorplan, where
the tiles stood at the same sites: lanes 3 and 4 stand one and two sites
east of the nominal row end, past its blockage. Each tile row's blockage
now reaches as far as its tiles, and the check passes. A first version
that also moved the west end of the blockage three sites east, onto the
tiles, gave 4 and 2 tracks of overflow, which is the measure of the
margin left. Its final form adds only area that the tiles cover, and the
run repeated the figures of 128 rows exactly.

The global route stage now writes an empty congestion report when
nothing overflows, as the router writes none, and the picture of the
congestion read a stale one before.

Detailed route and finish
=========================

With no overflow, setup at +65.0 ps and hold at +10.1 ps, the route stage
went on to detailed routing, in about 3 s. The router's count of
violations went 1,187, 250, 145, 75, 57 and then 0 from the sixth round
on.

.. code-block:: text

   spine: 105 rows derived, 112 rows for the M4 tracks of both tile rows, 128 rows for the clock trees, 34.56 um
   floorplan: die 397.818 x 173.880 um, 2.29:1, tile 59.886 x 67.500 um, spine 34.56 um
   route_global_first: overflow 0 tracks
   route_global: overflow 0 tracks
   [INFO GRT-9011] Tightest area (123.1, 70.7) (125.4, 73.0) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.
   route: 0 violations left by the router
   route slack at SS: setup 109.2 ps (TNS 0.0), hold 15.4 ps (TNS 0.0)
   route slack at FF: setup 261.3 ps (TNS 0.0), hold 4.1 ps (TNS 0.0)
   final: 0 design rule violations
   gds: fakeram_256x64 has no layout and stays an empty cell
   final trunk at SS: through the hierarchy 366.3 to 418.4 ps, insertion 418.4 ps, skew 52.1 ps
   final slack at SS: setup 106.5 ps (TNS 0.0), hold 8.5 ps (TNS 0.0)
   final slack at FF: setup 259.4 ps (TNS 0.0), hold 1.2 ps (TNS 0.0)

The finish stage filled the rows, found no fault in the wiring and no
design rule violation (the router's own check), and wrote the final
database, DEF, netlist, SPEF and GDS, with the tiles' GDS merged and the
SRAM as an empty cell. The picture of the routed top is
``img/dpd_actuator_route.png``. Figures are on extracted wires, with the
tile's abstract and the SRAM's typical view at SS and FF, so they are
estimates.

The figures of the two rounds are compared below.

=======================================  ==================  ==================
Figure                                   Before              After
=======================================  ==================  ==================
spine                                    30.24 um, 112 rows  34.56 um, 128 rows
die                                      397.818 x 169.560   397.818 x 173.880
overflow, first global route             190                 0
overflow after repair                    164                 0
router violations, last round            not routed          0
design rule violations at finish         not run             0
setup SS, extracted                      not run             +106.5 ps
hold FF, extracted                       not run             +1.2 ps
insertion through the hierarchy, SS      511.9 ps (est.)     418.4 ps
skew through the hierarchy, SS           69.9 ps (est.)      52.1 ps
cells                                    19,905              19,484
=======================================  ==================  ==================

Hold at FF is thinnest on the pclk register ``u_apb.u_hold`` (+1.2 ps),
fed from the APB inputs, against the 10 ps asked of the repair at global
route. Flat timing across the hierarchy,
sign-off (extraction, timing, DRC and LVS by its own decks, the grid's
drop with the stacks on the tracks, antennas) and the scan and reset
simulations of this layout were not run. The congestion picture of the
global route stage was not redrawn.

First sign-off faults
=====================

The first whole sign-off of the routed top failed three items of the
layout: equiv and rtl (macros), electrical (port_buffers) and lvs
(gds/wires).

The 21,560 objects missing from the GDS were the top's own M4 pads of the
power grid's via ``VIA45_1_2_58_58`` over the east SRAMs. The tile's GDS
holds a via cell of the same name from its own DEF, with an M4 pad of
0.104 x 0.024 um against the top's 0.120 x 0.096 um, and the merge reads
the cell GDS files with cells of a later file replacing earlier ones, so
the tile's copy replaced the top's. Of the 11 via cells in the tile's
GDS, 7 share a name with one of the top's, and this is the only one whose
shapes differ. The merge now gives each level's via cells the level's
name (``dpd_actuator_VIA_*``, ``dpd_lane_VIA_*``) before the cells are
read. Both reported points (M4 at 348.922 150.354 and 348.866 150.384 um)
lie on drawn M4 in the new GDS and on none in the old one.

A placement stage was tried that stitches chain k from scan_in[k] into
tile k, as the RTL connects it, and from the tile's scan_out through the
top's share of flops to scan_out[k]. The tile's output net, which bore the port's
name, is renamed ``u_laneK_scan_out``. Chain 8 and the shares (335 or 336
flops each, 85 in chain 8) are unchanged, and the synchronizer guard of
``scan_order`` still holds. apb_penable, in_valid and tx_on get a
BUFx4 each after the stitch, and so does each scan_out[0..7], which is
now a flop's output that also feeds logic; all eleven are dont_touch.

That placement did not route, and the placement stage was left as it was,
so the stitching into the tiles and the three port buffers stay open.
Every variant tried left an overflow at
global route, in single gcells across the middle of the spine, and setup
at SS fell from +65.0 ps to between +15.6 and +38.5 ps, on the
u_dsp_regs command to response paths. The tree's repair and the
placement itself were not changed. The overflow after the route's repair,
in tracks:

=========================================================  ======  =================
Placement variant                                          Repair  Setup SS
=========================================================  ======  =================
old stitch (the routed state)                              0       +65.0 ps
new stitch, input buffers after the incremental placement  7       +20.8 ps
input buffers before the incremental placement             11      +24.7 ps
the same, incremental placement routability-driven         16      +20.8 ps
input buffers before the first global placement            2       +18.3 ps
the same, scan stripes 5, 12, 15 and 20 um                 2 to 7  +15.9 to +38.5 ps
the same, each share ordered from the port and reversed    1       +15.6 ps
the same, stripes 8, 9 and 11 um                           3 to 5  +19.2 to +26.7 ps
reversed, input buffers after the legal placement          10      +22.1 ps
reversed, with the scan_out buffers                        5       +24.3 ps
new stitch and all eleven buffers                          5       +17.1 ps
=========================================================  ======  =================

A second global route of every net after the repair, where the
incremental one left 2 tracks, left 12, and was reverted.

Sign-off (``--only equiv,rtl,electrical,lvs,slack``, in
``build/signoff/top_fix``) ran on the old stitch with the new GDS merge,
since the new placement did not reach the finish stage:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed
           fail macros: 8 of 3565 macro inputs differ from the synthesised netlist: u_lane7/scan_in, ...
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: apb_penable, in_valid, tx_on
   OPEN  rtl          5 of 6 items passed
           fail macros: 8 of 3565 macro inputs differ from the RTL: u_lane7/scan_in, ...
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row dpd_actuator:lvs: remove the row
   PASS  slack        36 of 36 items passed

=================================  ====================  ====================
Item                               First sign-off        This round
=================================  ====================  ====================
equiv, rtl: macros                 8 tile inputs differ  unchanged (old stitch)
electrical: port_buffers           3 ports unbuffered    unchanged (old stitch)
lvs: gds/wires                     21,560 missing        pass
lvs: pending/*                     .                     fails: its row is stale
slack                              pass                  pass
router overflow, new stitch        .                     5 tracks, not routed
=================================  ====================  ====================

Every item of lvs that checks the layout passed. The item that failed
asked for the row dpd_actuator:lvs in signoff/pending to be removed, and
it was removed afterwards.

Not done: a routed top with the new stitch and buffers, and therefore its
equiv, rtl and electrical results; the chain flush in simulation of such a
layout. ``make final-lane`` reran its finish stage with the new merge and
passed.
