.. ---------------------------------------------------------------------------
.. 2026-12-23-synthesis-taps.rst : tile synthesis at one and two taps
.. ---------------------------------------------------------------------------

===================================
Tile synthesis at one and two taps
===================================

The lane tile ``dpd_lane`` was synthesized at both values of ``TAPS`` that
the specification allows, to choose the one whose cell count comes nearest
the planned 28,000. Both runs used the slow corner with LVT and SLVT cells,
the flow constraints of the tile and scan flops kept out of synthesis.

The counts are below, from the synthesis summary of each run. The third row
is the RTL of today, with ``TAPS`` at 2 by default and the new port
``nb_lead_out``, built by ``make synth-lane``.

=========================  =======  =========  ===========  ============================
Run                        Cells    Registers  Area (um2)   Clock estimate at 888.8 ps
=========================  =======  =========  ===========  ============================
TAPS = 1                   8,553    826        1,218.0      missed by 4 ps
TAPS = 2                   15,407   1,238      2,199.4      missed by 8 ps
TAPS = 2, nb_lead_out      15,538   1,268      2,093.4      met with 3 ps to spare
=========================  =======  =========  ===========  ============================

::

    [FLOW-040] 8553 cells, 826 of them registers, area 1218.0; the clock of 889 ps is missed by 4 ps
    [FLOW-040] 15407 cells, 1238 of them registers, area 2199.4; the clock of 889 ps is missed by 8 ps
    [FLOW-040] 15538 cells, 1268 of them registers, area 2093.4; the clock of 889 ps is met with 3 ps to spare

TAPS = 2 is nearer 28,000 and is the design's value from now on. It is far
inside the size check, which allows synthesis 84,000 cells against the
setting of 56,000. Throughput stays at eight samples per clock. The top
synthesized at TAPS = 2 to 6,658 cells, 2,768 of them registers.

The clock figures in the table are synthesis's own estimates, before
layout. Equivalence of the new tile netlist was not run with these runs,
and the TAPS = 1 tile was not placed again.
