.. ---------------------------------------------------------------------------
.. 2026-12-23-freeze-limits.rst : both levels under the freeze limits
.. ---------------------------------------------------------------------------

================================
Sign-off under the freeze limits
================================

At the RTL freeze the limits of both levels gained the power corner and
the outlines: power and static drop are judged at SS (0.63 V, 100 C), and
the die may be at most 4,050 um2 (tile) and 76,900 um2 (top). Each level
had one whole run (``signoff run ... -j 8``, each in its own --out). The
top's drop analysis takes each tile at the power of the tile's own whole
run at SS.

Runs
====

The tile's layout is the one of runs/2026-12-23-lane-signoff. Its whole
run at SS failed only record, on the corner's new power figure, and passed
with the record renewed::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 9.2642, recorded as 10.351 (within 0.207)
    SIGNOFF PASS dpd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top is the layout of runs/2026-12-23-spine. Its first whole run at SS
failed only record on the new layout's figures. The second, with the record
renewed, passed::

    PASS  ir           2 of 2 items passed, 578 s
    PASS  goals        75188 (at most 76900)
    SIGNOFF PASS dpd_actuator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop sits at 1.954% against the top's 2.0% share, 12.3 mV at the M6
pins of u_lane6 (163.8, 33.8 um). The power of the tiles and SRAMs at the
top is only what their figures state (the tile's own run and 3 mW an
SRAM), so power and drop at the top are estimates there. The tile's SS
view gives a minimum period of 888.796 ps at its clock pin, which sign-off
holds to the 888.8 ps period (0.004 ps to spare). The view's writer takes
it from the tile's port paths, whose budgets are half the period each; its
register paths need 862.0 ps (report_clock_min_period on the routed tile
at SS).

Figures
=======

The figures of each level at SS, with the typical figures for comparison,
are listed below. The typical figures of the tile come from its whole run
at TT (runs/2026-12-23-lane-signoff, the same layout). Those of the top
come from sign-off's power and drop checks alone on a copy of the top's
configuration whose power corner is TT, with each tile at its TT power.

==========================  ===============  ===============  ===============  ===============
Figure                      Tile SS          Tile TT          Top SS           Top TT
==========================  ===============  ===============  ===============  ===============
power                       9.264 mW         10.351 mW        104.8 mW         115.3 mW
leakage                     0.420 mW         .                1.19 mW          .
drop VDD                    0.278%           .                1.954%           1.769%
drop VSS                    0.286%           .                1.713%           1.518%
drop, worse rail            0.286%           0.279%           1.954%           1.769%
setup (SS), hold (FF)       +36.2, +7.6 ps   same             +197.9, +8.3 ps  same
die area, goal              4,042, 4,050     same             75,188, 76,900   same
==========================  ===============  ===============  ===============  ===============

The top's power holds the eight tiles (9.264 mW each) and the seven SRAMs.
The drops of the two levels add per rail to 0.278 + 1.954 = 2.232% on VDD
and 0.286 + 1.713 = 1.999% on VSS at SS, against 3%. The worst points of
the two levels are not at the same place, so the sums are bounds.

Not checked
===========

The DRC deck ran on 152 of the top's 760 windows and 36 of the tile's 42,
as the command draws them, and 85,908 markers at the top in 13 rules that
stock blocks also break were not judged. The SRAM has a typical view only.
