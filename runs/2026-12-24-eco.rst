.. ---------------------------------------------------------------------------
.. 2026-12-24-eco.rst : metal-only ECO, STATE write clears CAPTURE_DONE
.. ---------------------------------------------------------------------------

=====================================
Metal-only ECO: CAPTURE_DONE clearing
=====================================

The adaptation processor must clear STATE.CAPTURE_DONE without arming a
new capture. The change makes a STATE write with bit 6 set clear it, with
the end of a capture winning at the same clk_dsp edge (interface, sections
3 to 6). It was made as a metal-only ECO on the finished base top of
runs/2026-12-24-spares, from the spare gates that the base holds
(specification, section 14). The run below is ``make eco-layout`` at 8
threads.

Change
======

The patched RTL (eco/capture_done_clear_rtl.patch) drops the refusal of a
STATE write and adds the clear to the done flop's next state::

    done_next = ~reset & ~arm & (capture_end | (done & ~clear))
    clear     = execute & is_state & write & data[6]

In the base netlist the done flop's next state comes from an AOI21 whose
first term holds the flop, ~((~done & ~capture_end) | (reset | arm)), and
the response error flop's next state is ~memory_data & refused. The ECO
puts (~done | clear) on that first term and ANDs the error flop's next
state with ~is_state. The nets were found by function in the base's routed
netlist (scripts/eco_nets.py), on 8,192 patterns from the register
outputs:

===================  ===========  =========================================
Role                 Net          Function
===================  ===========  =========================================
address_high_zero    _04985_      command address [13:3] == 0
address_state_low    _05044_      command address [2:0] == 1
sequence0            _04966_      state[0]
sequence1            _05152_      state[1]
command_write        _04967_      command write bit
data_clear_n         _01678_      QN of command data bit 6
done_n               net11077     A1 of _11389_ (AOI21), ~done
error_before         _06011_      D of the response error flop
===================  ===========  =========================================

The done flop's D is driven through a hold buffer in this base, so the
script follows buffers back to the AOI21. Its first version took the
flop's driver as the gate and stopped with "the next state of
u_capture.done comes from BUFx2_ASAP7_75t_L, not an AOI21".

Spare gates
===========

Each gate took the free spare of its kind nearest to the middle of its
pins. Group 20 stands in the register-access window, groups 08 and 09 on
the spine's grid west and east of it.

==========  =====  ===================  ==============  =========================
Gate        Kind   Spare                From its pins   Output
==========  =====  ===================  ==============  =========================
not_state   NAND2  spare_09_nand2_0     9.7 um          eco_not_state
state       INV    spare_09_inv_0       1.2 um          eco_state
error_keep  NAND2  spare_09_nand2_1     5.9 um          eco_error_keep_n
error       INV    spare_20_inv_1       9.3 um          eco_error_next (error D)
data_idle   NOR2   spare_09_nor2_0      7.8 um          eco_data_idle
clear_low   NAND2  spare_20_nand2_1     20.1 um         eco_clear_low_n
clear_high  NAND2  spare_20_nand2_0     15.7 um         eco_clear_high_n
done        INV    spare_08_inv_1       12.8 um         eco_done
done_first  OAI21  spare_20_oai21       11.8 um         eco_done_first (A1)
==========  =====  ===================  ==============  =========================

Nine gates of three groups were used. No cell was added, removed, moved or
resized, and 20 nets were routed again (the 9 new ones, 8 of the base whose
pins changed and the tie nets of the three groups). Their wire lengths after
the detailed route are listed below.

==================  ===========  ==================  ===========
Net                 Length (um)  Net                 Length (um)
==================  ===========  ==================  ===========
eco_not_state       1.03         _04985_             14.00
eco_state           22.22        _05044_             23.69
eco_error_keep_n    19.65        _04966_             18.51
eco_error_next      0.97         _04967_             20.83
eco_data_idle       20.98        _05152_             14.19
eco_clear_low_n     1.64         _01678_             9.55
eco_clear_high_n    1.96         net11077            31.84
eco_done            20.95        _06011_             11.30
eco_done_first      23.15        spare_*_low         3.3 to 4.1
==================  ===========  ==================  ===========

The stage's log::

    eco: 9 spare gates connected, 20 nets to route
    eco: 0 violations left by the router
    eco: 0 cells removed, moved or resized, 0 added
    eco: 0 design rule violations

Timing of the changed paths
===========================

The worst paths through the two new flop inputs, on the ECO's extracted
wires, are listed below.

=================  ==============  ============  ============
Through            Corner          Setup (ps)    Hold (ps)
=================  ==============  ============  ============
eco_error_next     SS              +363.7        +147.4
eco_done_first     SS              +366.4        +135.4
eco_error_next     FF              +602.3        +68.9
eco_done_first     FF              +603.9        +60.8
=================  ==============  ============  ============

In the stage's own timing the top's worst slacks are setup +142.3 ps at SS
and hold +13.0 ps at FF, against +143.4 ps and +13.0 ps on the base.

.. image:: img/dpd_actuator_eco.png

The picture shows the register-access cells, the spare groups around them
and the done flop, with the gates in use in a colour of their own.

Sign-off
========

The whole run of ``dpd_actuator_eco`` (with ``--record``) ended in SIGNOFF
PASS, with its frozen check and goals as below::

    PASS  frozen       13 of 13 items passed, 177 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 20
    SIGNOFF PASS dpd_actuator_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every item of the frozen table had 0 changes: ports, pins, pin order,
outline, placement, base layers, clock tree, and the wires and vias of V6,
M7, V7, M8, V8 and M9. Equivalence with the patched RTL resynthesized
proved 2,775 of 2,775 registers' next states and 259 outputs. The rtl check
proved 2,777 of 2,779 registers against the patched RTL, and the other two
(bits 30 and 31 of the response register, which are always zero) rest on 64
random runs of 20,000 cycles with no difference, as they did on the base.
The patched testbench passed its 12 runs on the RTL and the netlists, and
its mutants caught 30 of 30 and 20 of 20 in control logic.

The figures against the base top are listed below.

====================  ==================  ==================
Figure                dpd_actuator        dpd_actuator_eco
====================  ==================  ==================
setup at SS           +140.6 ps           +140.4 ps
hold at FF            +12.8 ps            +12.8 ps
drop at SS, VDD       1.497%              1.497%
drop at SS, VSS       1.595%              1.595%
power at SS           101.8 mW            101.8 mW
wire length           455,391 um          455,577 um
synthesized cells     6,640               6,688
====================  ==================  ==================

The project's own checks pass on the ECO'd top (``make own-checks``): gated
flops 98.22%, SLVT share 17.09% (16.96% with spares), flat timing setup
+36.3 ps at SS and hold +8.5 ps at FF, insertion 442.9 ps, skew 68.7 ps at
SS and 38.4 ps at FF, 9 scan chains of 12,912 flops with 0 bits wrong, no
unknown control output after reset in 3 seeds on the patched RTL, and the
hand-off views and their checks.

What failed on the way
======================

- The frozen table first listed the layers that the ECO changes under
  ``layers``. The sign-off command compares the wires of the layers listed
  there, so M1 to M6 failed with the ECO's own nets. The table now lists the
  layers that stay (V6 to M9) and names the changed ones in its reason.
- The net search stopped on the hold buffer ahead of the done flop, as
  above.

Not checked
===========

The net search rests on random patterns, and the equivalence checks of
sign-off prove the result. The ECO stage's timing is the flow's own, on
its extraction; sign-off's figures are those of its slack check.
