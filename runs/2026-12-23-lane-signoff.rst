.. ---------------------------------------------------------------------------
.. 2026-12-23-lane-signoff.rst : first whole sign-off of the lane tile
.. ---------------------------------------------------------------------------

===================================
First whole sign-off of the tile
===================================

The routed tile (``make final-lane``, TAPS = 2) was judged by a whole run
of the sign-off command, ``signoff run signoff/dpd_lane.toml -j 6
--record``, on the RTL and flow of commit decf1bf. The verdict is SIGNOFF
PASS. An earlier whole run on the same layout failed only the record
check, because runs/signoff.csv did not exist yet, and the run above
wrote it.

The main figures are below, as the run printed them.

=====================  ===============  ============================================
Figure                 Value            Note
=====================  ===============  ============================================
setup slack            +36.2 ps         func, SS, extracted, 5% derates
hold slack             +7.6 ps          func, FF
power                  10.25 mW         sustained workload, TT
IR drop                0.279%           against the tile's share of 1.0%
synthesized cells      15,538           against 84,000 allowed
cell area              2,437 um^2       core 3,772 um^2, 64.6%
wire length            90,996 um
=====================  ===============  ============================================

The lines of the report that carry notes are these::

    PASS  equiv        5 of 5 items passed
            note: compared only with scan_en = 0
    PASS  crossings    2 of 2 items passed
            note: mode shift only shifts scan chains, and was not searched
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 42 windows; --seed draws others
            note: 17146 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      1 of 1 items passed
            note: control was not judged: the design has none beyond the first draw
    SIGNOFF PASS dpd_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

What this run does not cover is stated by its notes. The scan chain was not
shifted (the project's scan shift simulation does that), the shift mode
was not searched for crossings, the DRC deck ran on 36 of 42 windows, and
the tile was timed alone, not flat in the top. Hold at FF is +7.6 ps inside
the tile alone, and flat timing across the hierarchy has not been run, so
the 4 to 6 ps that flat timing can cost a block is not yet known here.

Second run
==========

The GDS merge was then mended so that each level's via cells keep their
own names, which wrote the tile's GDS again, and the testbench gained the
checks that closed three mutants. A second whole run on that GDS and
testbench, ``signoff run signoff/dpd_lane.toml -j 6 --record``, gave SIGNOFF
PASS again, with the same slacks and wire length. Power moved from 10.247
to 10.351 mW, since the workload run of the changed testbench starts its
stream about 100 ns earlier, and runs/signoff.csv was recorded again.

======================  ==========  ==========
Figure                  First run   Second run
======================  ==========  ==========
setup slack             +36.2 ps    +36.2 ps
hold slack              +7.6 ps     +7.6 ps
power                   10.247 mW   10.351 mW
cell area               2,437 um^2  2,437 um^2
======================  ==========  ==========
