.. ---------------------------------------------------------------------------
.. 2026-12-24-release-1.1.rst : release 1.1 from a clean clone
.. ---------------------------------------------------------------------------

===========
Release 1.1
===========

Release 1.1 is commit dd5afd0, the reshaped layout of
runs/2026-12-23-reshape at 427.842 x 178.200 um, 2.40:1. ``make signoff
THREADS=8`` ran on a fresh clone of it on 2026-12-24, on a machine whose
build cache started empty, with an empty HOME, beside the locked limits,
and took 3,170 s (53 min). It rebuilt both levels to GDS with every
hand-off view, ran the whole sign-off of the tile and then the top, the
project's own checks and the release bars of each level (``signoff run
... --release``, each in a folder of its own). Every step passed and make
ended with exit 0. Every figure of both whole runs equals the committed
runs/signoff.csv to the digits printed there, and the record check of
each level passed. An earlier run of the same command on the same commit,
on 2026-12-23, also ended with exit 0 and the same verdicts (3,553 s);
its build was lost with that machine before the third DRC draw of the top
was read, so the DRC draws below are all from the run of 2026-12-24.

Verdicts
========

The verdict lines of the four runs are listed below::

    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-checks: all passed
    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (--release)

A few lines of the top's whole run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 223 s
    PASS  ir           2 of 2 items passed, 596 s
    PASS  drc          3 of 3 items passed, 953 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The figures of both levels, equal in the whole run and the release run of
each, are listed below.

====================  =============  ===============
Figure                dpd_lane       dpd_actuator
====================  =============  ===============
setup at SS           +48.7 ps       +159.6 ps
hold at FF            +8.4 ps        +7.3 ps
power at SS           8.995 mW       102.8 mW
drop at SS, VDD       0.481%         1.520%
drop at SS, VSS       0.273%         1.619%
die area              4,039.5 um2    76,241 um2
====================  =============  ===============

DRC windows
===========

The drc check runs the deck on a draw of 10 um windows: 36 of the tile's
42 and 155 of the top's 774. In the same clone the drc check of each level
was run twice more alone, with ``--seed 1`` and ``--seed 2``, each with a
folder of its own (``-j 4``). A window was told by the 10 um cell that
holds the median centre of its shapes narrower than 20 um, a count made
outside the project's scripts by reading each window's GDS.

============  =========  ========  ====================  ============  ==========================
Level         Draw       Windows   Shared with default   Violations    Stock markers (not judged)
============  =========  ========  ====================  ============  ==========================
dpd_lane      default    36        36                    0             18,381
dpd_lane      seed 1     36        33                    0             18,185
dpd_lane      seed 2     36        31                    0             18,072
dpd_actuator  default    155       155                   0             113,828
dpd_actuator  seed 1     155       79                    0             112,606
dpd_actuator  seed 2     155       90                    0             113,098
============  =========  ========  ====================  ============  ==========================

The three draws of the tile together cover all 42 of its windows. The
three draws of the top cover 271 of its 774. The default draw of the
release run of each level was the same as that of its whole run.

Not checked
===========

The top's DRC covered only the windows above (271 of 774), and markers
of the rules that stock blocks also break were not judged. The SRAM has no layout and a
typical view only, so its cell is empty in the GDS and paths through it are
estimates. The weak points of runs/2026-12-23-reshape stand: the tile's own
global route leaves 1 track over the adjusted capacity on M2, and the
spine's height rests on the largest of three measured cuts. CI
(``.ci/run``) passed on a clean clone of the same commit in 601 s on
2026-12-23.
