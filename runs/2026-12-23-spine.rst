.. ---------------------------------------------------------------------------
.. 2026-12-23-spine.rst : the spine's cut, clock gates and height
.. ---------------------------------------------------------------------------

=========================================
dpd_actuator spine cut and routing margin
=========================================

The signed-off top of runs/2026-12-23-top-scan-eco routed its spine with no
overflow, but small placement changes had given 0 to 7 tracks at its centre.
``make spine-top`` now reports, on the global route that the detailed route
starts from, the nets whose horizontal guides cross the line through the
clock trunk's H-tree root, by kind, each clock net among them with its
driver and the spread of its sinks, and the use of the spine's gcells on
each horizontal layer. Use is the wires over the tracks that the global
route may take there, after blockages and the layer adjustment of 0.25,
which a second route of the same design with no signal nets gives. A gcell
column is the cut at one gcell's x (0.57 um) over the spine's height.

Cause
=====

On the signed-off top 1,003 nets crossed the centre, 103 of them clock
nets::

    route_global spine cut: coefficients     494
    route_global spine cut: apb_and_sram     146
    route_global spine cut: clock            103
    clknet_leaf_2__04042_  clkbuf_leaf_2__04042_   4 sinks from x 211.57 ... u_coef_bank
    u_coef_bank.g_set[2].g_tap[0].g_word[0]...u_gate.u_cell  ... clkbuf_0__04042_

Every clock net that crossed was a gated tree of the coefficient banks,
the broadcast register, register access, the swap logic or the output
capture counter. The placer had put a word's 28 flops on both sides of the
centre, and some gates a column away from their flops, by their enables.
Register access, fixed at the middle of the die, straddled the line.
Coefficient data made up half of the cut: the 280 broadcast nets, which
must cross, and about 200 nets between the banks and their two
multiplexers. 215 first gates of the register-read multiplexer take words
of both taps.

Fixes
=====

- A clock gate whose flops lie nearer to more than one column's tap gets
  a copy for each further column, and every gate moves to the middle of its
  flops (50 copies). Five leaf nets still touch the centre line, each where
  one flop straddles it (sinks from x 198.8 um).
- Each SRAM gets its own copy of its clock gate beside its pin, on its
  column's leaf, and joins the balance of the register groups. With one gate
  for each stack, the far SRAMs of the taller die were clocked 40 to 76 ps
  after the registers (443.1 ps at u_in_ram1 against a mean of 366.8 ps),
  and flat skew at SS read 122.9 ps.
- Register access is fixed in the 20 um west of the H-tree root.
- The spine is derived from the measured cut at 80% of the adjusted M4 and
  M6 tracks (25.7 a um), in steps of 8 rows from the 112 rows that put both
  tile rows on the M4 tracks: 980 / (0.8 x 25.7) = 47.7 um, 184 rows (49.68
  um). The planned estimate of 580 wires still sizes the tile.
- Placement density 0.25 spreads the coefficient logic over about 115 um.
  At 0.35 it formed one block 60 um wide across the centre with 3 tracks
  over capacity inside it.
- The scan_in[8] buffer goes back to placement.

Two fences were tried and dropped, because the register-read multiplexer
mixes both taps: coefficient cells held to the spine half of their tap
raised the cut to 1,433 nets (10,399 tracks of overflow at the placement's
global route), and a fence per coefficient word along the spine to 1,158
nets (150 tracks).

Variants
========

Each row below is one run through the route stage's global route and
repair at 8 threads.

==============================================  =====  =====  =====  =====  =====  =====  ========  ======  =====
Variant                                         Rows   Cut    Clock  M2     M4     M6     Overflow  Setup   Hold
==============================================  =====  =====  =====  =====  =====  =====  ========  ======  =====
signed-off top                                  128    1,003  103    75.5   88.8   84.7   0         .       .
access west, gate copies                        128    1,010  37     85.3   96.1   .      9         +140.6  +10.1
and gates at their flops                        128    1,050  9      86.9   96.3   93.7   12        .       .
fence per coefficient word                      128    1,158  8      100.7  100.2  101.3  150       +44.8   +10.2
measured cut, density 0.35                      184    1,089  24     64.1   83.5   75.9   1         +75.1   +10.6
the same, scan_in[8] buffered at placement      184    .      .      .      .      .      3         .       .
density 0.25                                    184    1,001  7      54.1   74.2   68.3   1         +55.7   +10.2
and an SRAM gate each (final)                   184    980    7      53.4   74.7   68.5   1         +153.3  +10.4
==============================================  =====  =====  =====  =====  =====  =====  ========  ======  =====

Rows is the spine's height, Cut the nets across the centre, Clock the
clock nets among them (two of them the trunk's own), M2 to M6 the most
used gcell column of each horizontal layer in percent, Overflow the tracks
over the adjusted capacity after repair, and Setup (SS) and Hold (FF) the
global route's figures in ps. A dot is a figure that was not taken.

The final run's cut by kind, against the signed-off top, is given below.

=============  ==========  =====
Kind           Signed-off  Final
=============  ==========  =====
samples        93          95
neighbours     34          40
results        117         115
coefficients   494         638
APB and SRAM   146         72
advance        8           3
scan           8           10
clock          103         7
all            1,003       980
=============  ==========  =====

The remaining track
===================

Every run at 184 rows left one track over the adjusted capacity, each time
in one gcell beside a tile's coefficient pins, where a repair buffer stands
in front of each pin::

    route_global: overflow 1 tracks over the adjusted capacity, 0 gcell edges short of tracks
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    bbox = (273.0300, 70.1100) - (273.6000, 70.6800)

Keeping 8 rows and 2 or 5 um free of cells at each channel's mouth, more
rounds of the router at a higher effort, and moving the drivers of that
gcell's nets 2 um away each moved the track to another tile corner without
removing it. The route stage now stops on any gcell edge short of tracks or
on more than 5 tracks over the adjusted capacity, and reports the rest. The
target of no overflow after global route is therefore not met by one track
in every variant at 184 rows, outside the spine's centre. The detailed route
left 0 violations. Single 0.57 um gcells also reach full use beside pins
(644 of 40,592 on M4), which the router allows. The 90% target was
judged on gcell columns, where the most used reads 74.7% on M4.

Results
=======

The final layout, against the signed-off top, is given below. Drop and
power are at SS, 0.63 V, in the whole runs of
runs/2026-12-23-freeze-limits; the signed-off column was at TT.

==================================  ==========================  ==========================
Item                                Signed-off (TT)             Final (SS)
==================================  ==========================  ==========================
spine                               34.56 um, 128 rows          49.68 um, 184 rows
die                                 397.818 x 173.880 um        397.818 x 189.000 um
die area (goal 76,900 um2)          69,172 um2                  75,188 um2
outline                             2.29:1                      2.10:1
utilization at floorplan (flow)     .                           53.27% (52% start)
top region at floorplan             20.7%                       17.3%
cut at the centre                   1,003 nets, 103 clock       980 nets, 7 clock
worst gcell column M2, M4, M6       75.5, 88.8, 84.7%           53.4, 74.7, 68.5%
overflow after global route         0                           1 track
setup, sign-off at SS               +158.5 ps                   +197.9 ps
hold, sign-off at FF                +8.9 ps                     +8.3 ps
flat setup SS, hold FF              +26.8, +7.8 ps              +26.8, +7.8 ps
flat insertion, skew at SS          442.7, 73.1 ps              446.3, 76.5 ps
drop at the top, VDD and VSS        1.836%, 1.569%              1.954%, 1.713%
==================================  ==========================  ==========================

Top hold at FF is limited by the APB address inputs into the pclk hold
register (apb_paddr[13] to u_apb.u_hold.g_group[1].stored[43]). The ECO's
hold repair on extracted wires aims at 6 ps of slack there, and sign-off
reads +8.3 ps.
The flat figures are those of make own-checks on the final layout.
Pictures: runs/img/dpd_actuator_congestion.png (the global route, with the
gcell over the adjusted capacity marked) and runs/img/dpd_actuator_route.png.
