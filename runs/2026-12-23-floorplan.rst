.. ---------------------------------------------------------------------------
.. 2026-12-23-floorplan.rst : tile and top floorplans and the top's grid
.. ---------------------------------------------------------------------------

============================================
Tile and top floorplans at two taps
============================================

Both floorplans were rebuilt at TAPS = 2 by ``make groute-lane groute-top
THREADS=8``. The sizes come from the synthesized netlists and the tile's
abstract by query, and the floorplan stage of each level prints them.

Tile
====

The tile's core had been sized before the scan swap, so the 58% start held
for the synthesized flops and placement began at 60.7%. The swap now comes
first and the scan flops count in the start. The aspect ratio is still
chosen to make the top 2.4:1.

::

    floorplan: cells 2185.8 um2 with scan flops, core 57.726 x 65.340 um, 58.0%, die 59.886 x 67.500 um
    floorplan: top about 395.7 x 165.5 um, 2.39:1, SRAM stacks 2 west and 2 east, 2 SRAMs each

The spine pins (x_in, coef_in, adv_in, y_out and scan) are on the north
edge with clk_dsp at its middle. nb_t4_out and nb_lead_in are on the east
edge. nb_lag_in, nb_lead_out and nb_p2_t3_out are on the west edge, and
each bit of nb_t4_out and nb_lead_in faces the same bit of nb_lag_in and
nb_lead_out. The pin script finds these ports by name, so it placed the
tile the same way before and after nb_lead_out was added.

Top
===

The spine height is derived from the widest cut, beside the broadcast
register at the centre, as the design review asks (DR-04).

::

    spine: 580 wires across the centre, M4 20.8 and M6 15.6 tracks/um, 25.7 after straps and adjustment
    spine: 580 / (0.80 x 25.7) = 28.2 um, 28.35 um in whole rows
    floorplan: die 395.658 x 165.510 um, 2.39:1, tile 59.886 x 67.500 um, spine 28.35 um
    floorplan: die height 165.5 um against 4 SRAMs and the pin window 196.3 um, 2 SRAMs a stack, stacks 2 west and 2 east
    floorplan: top region 27894 um2, cells 1364 um2, SRAMs 4916 um2, utilization 22.5% against the 52% start

A tile row (67.5 um) holds one 42 um SRAM beside it, and the die is lower
than four SRAMs and the pin window, so the output SRAMs stand in two stacks
of two at the east end. The three input SRAMs stand in two stacks at the
west end, two in the stack next to the tiles and one in the outer stack.
Each stack has one SRAM flush with the south edge of the core and one flush
with the north edge, so the spine's band stays free at both ends for the
sample pins. Input SRAMs stand FN with their pins facing east, output SRAMs
N with their pins facing west. Channels are 9.99 um (185 sites).

Each tile row, with the channels between its tiles, carries a placement
blockage, and each SRAM has a halo of 2.16 um. The register access
registers (86 cells of ``u_dsp_regs``) are fixed in the rows at the middle
of the spine, for the reason given in the placement record.

Power grid
==========

The top's grid had 385 PDN-0110 warnings in this run, all between M4 and
M5 on VDD, at the same place in every SRAM.

::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (48.7080, 9.9120) - (48.7480, 10.0080) on VDD
    110 M4-M5 x=370.3860 VDD
    110 M4-M5 x=401.3820 VDD

The SRAM grid's M5 straps repeated every 2.7 um from 0.24 um, so its last
VDD strap lay at 16.632 to 16.752 um, over the end of the SRAM's M4 stripes
at 16.672 um, with too little overlap for a via. The straps now start
0.94 um in and repeat every 2.4 um, and the last pair ends at 15.652 um.
The M6 to M7 connections take a cut pitch of 0.078 um in place of 0.34 by
0.08, which gives 4 x 7 cuts on each crossing of a tile's M6 pin.

The run before and after the fixes compares as follows.

======================================  ==================  ==================
Figure                                  Before              After
======================================  ==================  ==================
tile die (um)                           59.724 x 68.040     59.886 x 67.500
tile utilization at placement start     60.7%               58.3%
top die (um)                            395.010 x 166.320   395.658 x 165.510
spine (um)                              28.1, fixed         28.35, derived
top region utilization at floorplan     not reported        22.5%
PDN-0110 warnings                       385                 0
======================================  ==================  ==================

The tile figures before the fixes are from the RTL without nb_lead_out,
those after from the RTL with it. The grid was checked by
``check_power_grid`` (both nets joined) and not by a drop analysis, which
needs the tiles' power. The vias' spacing at sign-off was not checked.
