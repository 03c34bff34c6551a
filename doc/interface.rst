.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and access rules of the actuator
.. ---------------------------------------------------------------------------

====================================
Cretonne-DPD actuator interface
====================================

The actuator has a 192-bit sample input and a 224-bit sample output on
clk_dsp, and an APB3 control port on pclk. The stream ports, their data
layout and their latency are given in the Cretonne-DPD GMP predistortion
actuator specification (sections 4 and 5). This document holds every port
and register, the access rules, the outcome where requests meet, and the
behaviour around each reset.

The part comes in two speed grades (specification, section 15): clk_dsp
at 1.125 GHz and at 1.2 GHz, and in a low-power revision of the 1.125 GHz
part (section 16). Ports, registers, access rules and latency in clk_dsp
cycles are the same in all three. The 1.2 GHz and low-power tops behave as
the 1.125 GHz top after its metal-only ECO, the top that is handed off:
their RTL is the same patched copy, so a write to STATE with bit 6 set clears
CAPTURE_DONE as sections 3 to 6 describe, and only the base of the 1.125
GHz part refuses that write. Times given in clk_dsp cycles scale with the
grade's period.

The deep-capture derivative of the 1.125 GHz part (specification, section
17) has the ports, access rules, latency and STATE clear of the low-power
top, and captures 4,096 samples in place of 2,048. Its register map differs
in the two capture rows (section 4.1).

1 Ports
=======

1.1 Top
-------

The top's ports are listed below. Budgets count from the mean clock arrival
at the registers.

==================  =====  =====  =======  =====================================
Port                Dir    Width  Clock    Budget
==================  =====  =====  =======  =====================================
clk_dsp             in     1      .        .
rst_dsp_n           in     1      async    .
in_data             in     192    clk_dsp  356 ps input delay
in_valid            in     1      clk_dsp  356 ps input delay
tx_on               in     1      clk_dsp  356 ps input delay
out_data            out    224    clk_dsp  445 ps output delay
out_valid           out    1      clk_dsp  445 ps output delay
pclk                in     1      .        .
presetn             in     1      async    .
apb_paddr           in     16     pclk     4.5 ns
apb_psel            in     1      pclk     4.5 ns
apb_penable         in     1      pclk     4.5 ns
apb_pwrite          in     1      pclk     4.5 ns
apb_pwdata          in     32     pclk     4.5 ns
apb_prdata          out    32     pclk     4.5 ns
apb_pready          out    1      pclk     4.5 ns
apb_pslverr         out    1      pclk     4.5 ns
scan_en             in     1      static   held in func, set in shift
scan_mode           in     1      static   held in func, set in shift
scan_in             in     9      shift    chains 0 to 7 on clk_dsp, chain 8 on pclk
scan_out            out    9      shift    as scan_in
==================  =====  =====  =======  =====================================

Lane k of in_data occupies bits [24k+23:24k], with I in the low 12 bits and
Q in the high 12. Lane k of out_data occupies bits [28k+27:28k], with I in
the low 14 bits. Scan outputs are tied low in the RTL until the chains are
stitched.

1.2 Tile
--------

The tile's ports are grouped by prefix. ``NB_W`` = 12 + 36 x (TAPS-1) and
``NB_LAG_W`` = NB_W + 12 x (TAPS-1). Every port other than clk_dsp, adv_in
and the scan ports leaves a register or enters one, so no combinational path
crosses a partition edge.

================  =====  ===============  ================================================================
Port              Dir    Width            Content
================  =====  ===============  ================================================================
clk_dsp           in     1                clock
adv_in            in     1                advance enable, straight to every clock gate's enable
x_in              in     24               own sample from the top's A2, I in [11:0], Q in [23:12]
coef_in           in     140 x TAPS       active coefficient set from the broadcast register
y_out             out    28               result from T10, I in [13:0], Q in [27:14]
nb_p2_t3_out      out    12               p2 at T3 (lead term of lane 7, from lane 0)
nb_t4_out         out    NB_W             p2 at T4; at TAPS = 2 also p4 [23:12] and the sample [47:24]
nb_lead_out       out    12               p2 at T4, the lead term of lane k-1
nb_lead_in        in     12               p2(n+1)
nb_lag_in         in     NB_LAG_W         p2(n-1); at TAPS = 2 also p4(n-1), x(n-1) and p2(n-2)
scan_en           in     1                scan shift enable, test enable of the clock gates
scan_in           in     1                scan chain input
scan_out          out    1                scan chain output
================  =====  ===============  ================================================================

The coefficient word ``coef_in`` holds, for each tap l, the ten 14-bit
fields in the order c0_re, c0_im, c2_re, c2_im, c4_re, c4_im, cg_re, cg_im,
cd_re, cd_im from the least significant bit up, starting at bit 140 x l.

At TAPS = 2 the lag input holds p2(n-1) in [11:0], p4(n-1) in [23:12],
x(n-1) in [47:24] and p2(n-2) in [59:48]. A sample in the exports and the
lag input has the layout of x_in (I in the low 12 bits).

nb_t4_out and nb_lead_out carry the same T4 p2 register to the east and
west edges, so that each neighbour link runs straight across its channel.
The lag input's p2(n-2) bits [59:48] come along the spine from two tiles
away and stand on the north edge with the other spine pins.

The tile is instantiated at the top without a parameter override, as a
hardened block is. TAPS is therefore set in both ``dpd_lane`` and
``dpd_actuator``, and the two defaults must be equal. A difference shows as
a width mismatch on coef_in. TAPS is 2 (specification, section 12).

2 APB transfers
===============

The slave is APB3 on pclk. An access to STATUS is served in the pclk
domain. Every other access crosses to the clk_dsp domain through a
four-phase request and acknowledge handshake, with a two-stage synchronizer
in each direction, and returns with wait states. A clk_dsp access ends
after 3 wait states, or 4 when its setup phase directly follows the end of
another clk_dsp access. The address, write data and direction are held in
pclk registers while the request is high, and the read data and error in
clk_dsp registers while the acknowledge is high.

The slave takes a transfer at the first pclk edge at which apb_psel is high
and it is idle and out of reset. It is idle at every edge after the one that
ends its previous transfer. It does not need to have seen the setup phase,
so an access phase that is held through a reset is decoded when the reset
ends. apb_pready is high in the cycle that ends the transfer and low in
reset. apb_pslverr and apb_prdata are valid in that cycle and zero
otherwise. A transfer served in the pclk domain completes in the cycle after
the slave takes it, which gives no wait state after a setup phase.

A clk_dsp access raises its request at the edge at which it is taken, or,
while the acknowledge of the previous one is still seen high, at the first
edge at which it is seen low, which is one edge later for a transfer whose
setup phase follows the previous transfer directly.

3 Errors
========

A transfer ends with PSLVERR, and has no effect, in each of these cases:

* the clk_dsp domain is not ready (STATUS.DSP_READY is 0), for any address
  but STATUS;
* the address is not mapped;
* a write to a read-only register or a read of a write-only register;
* the conditions of the specification, section 6 (write to the active or
  pending set, swap while one is pending or to the active set, arm or
  capture read while a capture is busy).

STATE is not read-only, and while the clk_dsp domain is ready a write to
it ends with OKAY whatever its data (section 4). The base design, before
the metal-only ECO of the specification's section 14, refuses every write
to STATE with PSLVERR.

4 Register map
==============

The map uses byte addresses. apb_paddr[1:0] are ignored. Fields not listed
read as zero and are ignored on writes.

==============================  ==============  =========  ====  =============================================================
Address                         Register        Domain     Acc   Fields
==============================  ==============  =========  ====  =============================================================
0x0000                          STATUS          pclk       RO    [0] DSP_READY
0x0004                          STATE           clk_dsp    RW    [1:0] ACTIVE_SET, [2] SWAP_PENDING, [4:3] PENDING_SET,
                                                                 [5] CAPTURE_BUSY, [6] CAPTURE_DONE (write 1 to clear)
0x0008                          SWAP            clk_dsp    WO    [1:0] target set
0x000C                          SWAP_VECTOR     clk_dsp    RO    [15:0] first vector on the new set
0x0010                          CAPTURE         clk_dsp    WO    any write arms a capture
0x0100 + 0x40 s + 0x20 l + 4 j  COEF            clk_dsp    RW    [13:0] re, [29:16] im; set s, tap l, coefficient j
0x8000 + 4 i                    CAPTURE_IN      clk_dsp    RO    [11:0] I, [27:16] Q of input sample i (0 to 2047)
0xA000 + 4 i                    CAPTURE_OUT     clk_dsp    RO    [13:0] I, [29:16] Q of output sample i (0 to 2047)
==============================  ==============  =========  ====  =============================================================

Coefficient index j is 0 for c0, 1 for c2, 2 for c4, 3 for cg and 4 for cd.
Indices j of 5 to 7, and taps l at or above TAPS, are not mapped. Sample
index i is 8 r + k for row r and lane k. Coefficient reads return the fields
without sign extension. STATE.PENDING_SET reads 0 while no swap is pending.
A transfer that ends with PSLVERR returns zero read data.

STATE.CAPTURE_DONE is set when a capture ends. It is cleared by a write to
STATE with bit 6 set (a clear), by the next accepted CAPTURE write and by
the clk_dsp reset. A write to STATE ignores every other bit, so a write
with bit 6 clear changes nothing. A clear arms no capture.

4.1 Deep-capture derivative
---------------------------

The deep-capture derivative maps its capture memory as listed below. Every
other row of the map is as above.

==============================  ==============  =========  ====  =============================================================
Address                         Register        Domain     Acc   Fields
==============================  ==============  =========  ====  =============================================================
0x8000 + 4 i                    CAPTURE_IN      clk_dsp    RO    [11:0] I, [27:16] Q of input sample i (0 to 4095)
0xC000 + 4 i                    CAPTURE_OUT     clk_dsp    RO    [13:0] I, [29:16] Q of output sample i (0 to 4095)
==============================  ==============  =========  ====  =============================================================

Sample index i is 16 r + 8 h + k for row r, half h and lane k, which is
lane i mod 8 of marked vector floor(i / 8) (specification, section 17.1).
In the derivative a read of 0xA000 to 0xBFFC returns input samples 2,048 to
4,095, not output samples. The two rows fill the address space from 0x8000
up, so no address there is unmapped.

5 Requests that meet
====================

Requests can meet on one address or resource in the cases below. Each row
gives the outcome. APB transfers are served one at a time, so two transfers
never meet inside the block.

============================================  ==============================================================
Requests                                      Outcome
============================================  ==============================================================
SWAP while a swap is pending                  Refused with PSLVERR. The pending swap is unchanged.
SWAP to the active set                        Refused with PSLVERR.
COEF write to the active set                  Refused with PSLVERR. The bank is unchanged.
COEF write to the set a pending swap names    Refused with PSLVERR, so a set never changes between its
                                              swap request and its select flip.
COEF write to another set during a swap       Accepted. The broadcast reads only the active set.
SWAP executed at an advance edge              Pending from that edge. The select flip is the next advance.
SWAP while the stream is frozen               Pending until the next advance. SWAP_VECTOR is then the
                                              first vector accepted after the freeze, minus 4.
CAPTURE while a capture is busy               Refused with PSLVERR. The running capture is unchanged.
CAPTURE_IN or CAPTURE_OUT read while busy     Refused with PSLVERR, so an SRAM never sees a read and a
                                              write together.
STATE clear and capture end at one edge       CAPTURE_DONE is set after that clk_dsp edge. The end
                                              wins.
STATE clear after a capture end               CAPTURE_DONE is cleared, and CAPTURE_BUSY and CAPTURE_DONE
                                              both read 0. CAPTURE_BUSY low shows that the capture has
                                              ended.
STATE clear while a capture is busy           No effect. CAPTURE_DONE is already 0, and the end sets it.
Capture read while the stream is frozen       Served. The SRAM clock gates follow the read, not adv.
Swap during a capture                         Both proceed. The captured outputs change to the new set at
                                              one row, in all eight lanes. No register gives the vector
                                              number of row 0.
STATE read at a select flip or capture end    Returns the state at the edge at which the clk_dsp side
                                              executes the read. The order is free.
rst_dsp_n during a transfer                   See section 6. The transfer ends with OKAY or PSLVERR, and
                                              every clk_dsp register holds its reset value afterwards.
presetn during a transfer                     See section 6. The transfer has taken effect if the slave had
                                              raised its request (section 6). A held access phase is
                                              decoded again afterwards, so a write can take effect twice
                                              (a repeated SWAP or CAPTURE is then refused, and STATE shows
                                              the first). A repeated STATE clear ends with OKAY and clears
                                              CAPTURE_DONE again, which also clears a capture end that
                                              fell between the two.
Both resets together                          Each domain resets. The block is ready when STATUS.DSP_READY
                                              reads 1.
============================================  ==============================================================

6 Resets and the handshake
==========================

Each reset acts on its own domain only. rst_dsp_n alone leaves the pclk
registers intact, and presetn alone leaves the datapath running on its
coefficients.

Each reset port passes through a two-stage synchronizer, so a domain acts on
a change of its reset port at the third rising edge of its clock after the
change, and at the first two edges it still acts as before. The table below
gives what follows each change.

========================  ===================================================================
Event                     Behaviour
========================  ===================================================================
rst_dsp_n low             From the third clk_dsp edge every clk_dsp register is in reset and
                          DSP_READY is low. An in-flight or new access to a clk_dsp register
                          ends with PSLVERR once the pclk side has seen DSP_READY low. A new
                          access ends with PSLVERR and no wait state while the pclk side sees
                          DSP_READY low, and one still waiting for its acknowledge ends with
                          PSLVERR in the cycle after the pclk side's copy of DSP_READY falls.
rst_dsp_n high            The reset ends at the third edge, the flush runs for 16 cycles, and
                          DSP_READY rises at the next edge at which the request is low. The
                          pclk side sees it 2 to 3 pclk edges later.
presetn low               From the third pclk edge the slave is in reset: apb_pready,
                          apb_pslverr and apb_prdata are low, and the request is low.
                          STATUS.DSP_READY keeps its value.
presetn high              From the third pclk edge the slave takes transfers again, including
                          an access phase held through the reset. A clk_dsp access waits until
                          the acknowledge of a cut transfer has been seen low. The master may
                          hold an access phase through the reset or drop it.
========================  ===================================================================

The clk_dsp side accepts a request only while DSP_READY is 1, and DSP_READY
rises only while the request is low. A request that was raised before a
clk_dsp reset is therefore never executed after it.

A transfer cut by either reset has taken effect if the clk_dsp half sampled
its request before that half was reset, and has had no effect otherwise.
Because the clk_dsp reset returns every clk_dsp register to its reset
value, the effect of a transfer cut by rst_dsp_n is not visible afterwards.
A transfer cut by presetn has taken effect when the slave had raised its
request at a pclk edge before the third edge after presetn fell, and has had
no effect otherwise. The request then stays high for at least one pclk
cycle, and the clk_dsp side samples it within 3 clk_dsp cycles. Software
reads STATUS after a reset and repeats what it needs.

CAPTURE_DONE is a clk_dsp register, so rst_dsp_n clears it and presetn
leaves it. Software that repeats a clear after presetn reads CAPTURE_BUSY
to learn whether a capture has ended.

6.1 Reset lengths and windows
-----------------------------

presetn's minimum is set by its synchronizer. rst_dsp_n must be low for 3
pclk cycles, so that the pclk side has seen DSP_READY low before the clk_dsp
side can be ready again.

==========  ==============================  ==========================================================
Reset       Minimum low time                Access window
==========  ==============================  ==========================================================
rst_dsp_n   3 pclk cycles                   From the falling edge until DSP_READY is seen: accesses to
                                            clk_dsp registers end with PSLVERR or complete as before
                                            the reset. DSP_READY is seen at most 8 pclk cycles after
                                            the rising edge.
presetn     3 pclk cycles                   From the third pclk edge after the falling edge until the
                                            second edge after the rising edge the slave takes no
                                            transfer, and apb_pready is low.
==========  ==============================  ==========================================================

Both resets may be asserted together in any order. The block is ready when
STATUS.DSP_READY reads 1.
