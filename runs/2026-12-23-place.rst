.. ---------------------------------------------------------------------------
.. 2026-12-23-place.rst : placement of the tile and the top at two taps
.. ---------------------------------------------------------------------------

=======================================
Placement of the tile and the top
=======================================

Both levels were placed at TAPS = 2 on the floorplans of the floorplan
record, the top on the placed tile's abstract and early timing view. The
place stage runs global placement, the scan stitch, repair of slew, load and
fanout, and legal placement. It repairs no setup or hold, which waits for
the clock tree. Timing is at SS with ideal clocks and placement parasitics.
Top figures rest on the tile's abstract and on the SRAM's typical-only
model, so they are estimates.

Tile
====

::

    place timing at SS:
    worst slack max 47.0
    tns max 0.0
    worst slack min -10.5
    tns min -1988.5
    SLVT cells: 5067 of 16282, 31.1%

The worst setup endpoint is a T8 register (u_t8.g_group[0].stored[8]). The
worst hold endpoints are T1 input registers, fed from ports whose input
delay is 0, against the 8 ps hold uncertainty with ideal clocks. An earlier placement of the RTL without
nb_lead_out missed setup by 21.2 ps, on a T1 coefficient bit that fanned out
through one INVx2 to booth rows 30 um apart. That netlist is gone, and
that path was not repaired.

Top
===

The first placement on the new floorplan missed setup by 109.1 ps (TNS
-883.6 ps), on the read path of the capture SRAMs. The worst path leaves
``u_dsp_regs.state[1]`` at x = 127.5 um, reaches the output SRAMs' read
multiplexer at x = 365 um and comes back to
``u_dsp_regs.u_response`` at x = 118.3 um, so it crosses the die twice in
one cycle.

::

    u_dsp_regs.state[1]$_DFFE_PP_          QN  (127.548, 77.22)
    _08893_                                Y   (273.564, 75.87)
    _09359_                                Y   (365.04, 76.14)
    u_dsp_regs.u_response...stored[17]     D   (118.26, 75.87)    -109.14 slack (VIOLATED)

A fence round ``u_dsp_regs`` at the middle of the spine met setup (+15.2 ps)
but overflowed the global route by 698 tracks, all at the fence's edges.
The picture showed why: the fence held only the named registers, and the
gates that feed them were pushed into a wall along its edges. Without any
guide the register access went anywhere between the west end and the
middle from one run to the next, and setup after global route moved between
-0.4 and -84.9 ps.

Two changes were kept. The 86 register access cells are fixed by the
floorplan in the rows nearest the middle of the spine, with nothing round
them, so their gates can sit among them. The placement density falls from
0.60 to 0.35, since the top's cells fill about an eighth of its free rows
and at 0.60 the coefficient banks and the broadcast registers packed into
about 80 um of the spine's middle. The runs are compared below.

=======================================  ========  =======  =============  ===============  ==========
Run                                      Guide     Density  Place WNS ps   Route WNS ps     Overflow
=======================================  ========  =======  =============  ===============  ==========
first, new floorplan                     none      0.60     -109.1         not run          not run
fence                                    fence     0.60     +15.2          -7.3             698
no guide, 4 threads                      none      0.60     +5.7           -72.4            82
fence, 4 threads                         fence     0.35     +58.6          +28.5            31
no guide, 4 threads                      none      0.35     +35.5          -0.4             8
no guide                                 none      0.35     -14.9          -84.9            21
fixed registers                          fixed     0.35     +47.1          +30.6            29
fixed registers, RTL with nb_lead_out    fixed     0.35     +23.3          +34.1            22
=======================================  ========  =======  =============  ===============  ==========

All rows but the last are from the RTL without nb_lead_out. The runs on 4
threads were trials on a copy of the grid database, and the router's
results change with the thread count. The last row is the flow's result.

::

    place timing at SS:
    worst slack max 23.3
    tns max 0.0
    worst slack min -7.2
    tns min -635.5
    place: top region 27894 um2, cells 2225 um2, SRAMs 4916 um2, utilization 25.6% against the 52% start

The worst setup endpoint is still the response register (+23.3 ps), and
the read of the east SRAMs in one cycle remains the top's tightest path. A
register on the SRAM read data at each end would take it off the critical
list, and is a change to the RTL. The worst hold paths are in_data into A0
(-7.2 ps), against an input delay of 0 with ideal clocks.

Two warnings stay in the top's place log. STA-3792 says that the tile's
view cannot know that a tile's scan_in and one of its coef_in bits switch
together: the chains enter lanes 5 and 6 from the output of a broadcast
register, which also drives that bit. RSZ-9918 says that 16 tie cells,
named after the output SRAMs, hold too many pins or too much wire and were
left so. Neither was acted on.

Placement added 61.9% to the top's cell area in buffers and sizes for long
wires (GPL-1014), and repair added 59 buffers in 40 nets. The early sign-off run on
the placed top DEF passed its tap rule (SIGNOFF PARTIAL, 5 of 5 checks).
Hold, the clock tree and the tile's flat timing with the top were not run.
