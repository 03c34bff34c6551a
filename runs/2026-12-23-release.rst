.. ---------------------------------------------------------------------------
.. 2026-12-23-release.rst : release 1.0 from a clean clone
.. ---------------------------------------------------------------------------

===========
Release 1.0
===========

Release 1.0 is commit a5bdff1. ``make signoff THREADS=8`` ran on a fresh
clone of it, with an empty HOME, and took 2,960 s (49 min). It synthesized
and rebuilt both levels to GDS, built every hand-off view, ran the whole
sign-off of the tile and then the top, the project's own checks, and the
release bars of each level (``signoff run ... --release``, each in a folder
of its own). The clone stood beside the locked limits, so the lock check
compared them. Every step passed and make ended with exit 0.

Verdicts
========

The verdict lines of the four runs are listed below::

    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-checks: all passed
    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (--release)

Report excerpts
===============

A few lines of the top's whole run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 226 s
    PASS  ir           2 of 2 items passed, 459 s
    PASS  drc          3 of 3 items passed, 860 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The figures of both levels, equal in the whole run and the release run of
each, are listed below.

====================  =============  ===============
Figure                dpd_lane       dpd_actuator
====================  =============  ===============
setup at SS           +36.2 ps       +197.9 ps
hold at FF            +7.6 ps        +8.3 ps
power at SS           9.264 mW       104.8 mW
drop at SS, worse     0.286%         1.954%
die area              4,042 um2      75,188 um2
====================  =============  ===============

The routed DEFs and the merged GDS of both levels were byte-identical to
those of the working build from which runs/2026-12-23-freeze-limits and
runs/2026-12-23-spine were made, and record passed at both levels against
runs/signoff.csv.

Not checked
===========

The DRC deck ran on the windows that the command draws (152 of 760 at the
top, 36 of 42 in the tile), and markers of rules that stock blocks also
break were not judged. The SRAM has no layout and a typical view only, so
its cell is empty in the GDS and paths through it are estimates. The
global route of the top leaves one track over the adjusted capacity beside
a tile's coefficient pins, as recorded in runs/2026-12-23-spine. CI
(``.ci/run``) passed on a clean clone of the same commit in 536 s.
