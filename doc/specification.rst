.. ---------------------------------------------------------------------------
.. specification.rst : GMP predistortion actuator specification
.. ---------------------------------------------------------------------------

=====================================================
Cretonne-DPD GMP predistortion actuator specification
=====================================================

1 Design
========

The actuator applies a generalized-memory-polynomial (GMP) predistortion to
one transmit chain of a direct-RF transmitter. It accepts a vector of eight
complex 12-bit samples on every clk_dsp cycle at 1.125 GHz (9 GS/s) and
returns a vector of eight complex 14-bit samples per cycle. The block is
hardened on ASAP7 at two levels:

* ``dpd_lane`` holds the arithmetic of one sample position. It is hardened
  once and placed eight times.
* ``dpd_actuator`` is the top. It holds the input feeders and history, the
  advance enable, the coefficient banks and broadcast, the capture buffers
  with their seven SRAMs, the APB slave with its clock crossing, the reset
  synchronizers and the output stage.

The parameter ``TAPS`` gives the memory taps per lane (1 or 2). The value is
fixed at the first synthesis (section 12). Throughput is eight samples per
clock at either value.

2 Arithmetic
============

2.1 Formats
-----------

All formats below are bit-exact for the reference model and the RTL. Every
intermediate sum is exact. Rounding happens only where this table lists it.

============================  =============================  ==============================================================
Quantity                      Format                         Rule
============================  =============================  ==============================================================
sample I, Q                   signed 12-bit Q1.11            input
p2 = \|x\|^2                  unsigned 12-bit U1.11          floor((I^2 + Q^2 + 2^10) / 2^11), saturated to 4095
p4 = \|x\|^4                  unsigned 12-bit U1.11          floor((p2^2 + 2^10) / 2^11), saturated to 4095
coefficient (re, im)          signed 14-bit Q2.12            APB register
gain g_l (re, im)             signed 29-bit, 23 fraction     exact
accumulator (re, im)          signed, 40 + TAPS bits         exact, 34 fraction bits
output (re, im)               signed 14-bit Q2.12            floor(acc / 2^22 + 1/2), saturated to [-8192, 8191]
============================  =============================  ==============================================================

2.2 Function
------------

Sample n is lane k = n mod 8 of vector v = floor(n / 8). For tap l (0 to
TAPS-1) the gain is::

    g_l(n) = c0_l * 2^11 + c2_l * p2(n-l) + c4_l * p4(n-l)
           + cg_l * p2(n-l-1) + cd_l * p2(n-l+1)

where the coefficients are complex and the powers real. The output is::

    acc(n) = sum over l of g_l(n) * x(n-l)        (complex product)
    y(n)   = sat14(floor((acc(n) + 2^21) / 2^22))

so that y_re = sum(g_re x_re - g_im x_im) and y_im = sum(g_re x_im + g_im
x_re) before rounding. One tap therefore takes five complex coefficients
(c0, c2, c4, cg, cd), which are 140 bits, and the broadcast is 140 x TAPS
bits.

With the reset coefficient set (c0 = 1.0 on tap 0, every other coefficient
0) the output equals the input, scaled from Q1.11 to Q2.12.

Samples before the first vector accepted after a reset read as zero, so
every power and sample of history reads zero until real samples replace it.

2.3 Carry-save reduction
------------------------

Each gain component and each output component is computed as one carry-save
reduction of all its partial products into a single carry-propagate adder,
as in the carry-save SAD unit paper, Section III.C (Compressor-Tree
Reduction). The squarers for p2 and p4 follow the same pattern. A real
multiply of a coefficient by a power is 14 x 12 bits, and a gain by a sample
is 29 x 12 bits. A pipeline register may cut a tree between its carry-save
levels, in which case it holds the sum and carry vectors.

3 Clocks, resets and modes
==========================

The block has two clocks, two resets and two modes.

==============  ==========================================  ======================================================
Name            Kind                                        Value
==============  ==========================================  ======================================================
clk_dsp         clock port, southwest corner                888.8 ps in func, 10 ns in shift
pclk            clock port, south edge at its west end      10 ns, asynchronous to clk_dsp
rst_dsp_n       reset of the clk_dsp domain, active low     asynchronous input, synchronized in its domain
presetn         reset of the pclk domain, active low        asynchronous input, synchronized in its domain
func            mode                                        scan_en = 0, scan_mode = 0
shift           mode                                        scan_en = 1, scan_mode = 1, both clocks 10 ns
==============  ==========================================  ======================================================

Internal resets are synchronous, because no ASAP7 scan flip-flop has an
asynchronous reset. Each reset port is sampled by a two-stage synchronizer
(``sync_2ff``) in its own domain. With scan_mode high the synchronizer is
bypassed and the reset port drives the internal reset directly, so that
scan test controls it. The tile has no reset. Its registers hold data only
and are flushed by zero vectors (section 6.3).

Scan is full scan on every flip-flop of both levels. Clock gates are kit ICG
cells behind the ``clock_gate`` wrapper, whose test enable is scan_en.
Synchronizers sit behind ``sync_2ff`` and SRAMs behind ``sram_256x64``.

The tile has one chain from scan_in to scan_out. The top has nine. Chain k
(0 to 7) enters tile k from scan_in[k], as the RTL connects it, and runs
from the tile's scan_out through a share of the top's clk_dsp flip-flops,
taken by place, to scan_out[k]. Chain 8 holds the pclk flip-flops. No chain
ends on a synchronizer's first stage. The chains are stitched in the
layout, so the RTL ties scan_out[8] low and leaves scan_in[8] unread.

4 Ports
=======

The ports of both levels are listed in the Cretonne-DPD actuator interface
document, section 1, with their layout and budgets. Lane k of in_data
occupies bits [24k+23:24k] and lane k of out_data bits [28k+27:28k], with I
in the low bits.

5 Pipeline and latency
======================

5.1 Stages
----------

The datapath moves on one advance enable, ``adv``. A vector is accepted at a
rising clk_dsp edge at which in_valid and tx_on are both high. The port
register A0 captures in_data at every edge, and ``adv`` is registered at the
same edge as in_valid AND tx_on. Every later register of the datapath, the
coefficient broadcast, the history and the valid and capture marks is
clocked through a clock gate whose enable is ``adv``. All stages therefore
advance together and stand still together with their contents intact.

==========  ============  ==============================================================
Stage       Level         Work
==========  ============  ==============================================================
A0          top, west     port register of in_data, ``adv`` register
A1          top, feeders  vector register, valid bit and capture mark
A2          top, spine    distribution register, one for each tile column
T1          tile          input registers: sample and coefficients
T2, T3      tile          I^2 + Q^2 tree, round and saturate: p2 in T3
T4          tile          p2 squarer, round and saturate: p4
T5          tile          neighbor values registered
T6, T7      tile          gain trees and adders: g_l in T7
T8, T9      tile          complex multiply and tap sum tree, adder, round, saturate: y in T9
T10         tile          output register
C1          top, spine    collection register, one for each tile column
O1          top, east     output port register
==========  ============  ==============================================================

The latency L is 14 cycles. A vector taken by A0 at edge e is on out_data,
with out_valid high, after edge e + 14 when the input has no gaps. Because
A0 is not gated and A1 loads at the next edge, a vector in general leaves
after the edge that follows the 13th later acceptance. Latency is therefore
14 cycles on an unbroken stream and the same for every sample when counted
in accepted vectors. The last 13 vectors of a burst leave the block only
when the next burst starts.

A valid bit and a capture mark enter A1 with each vector and move with it on
every advance, through A2, a shift register that matches T1 to T10, C1 and
O1. out_valid is high for exactly one cycle after each edge at which O1
loads a vector whose valid bit is set.

5.2 Neighbor values
-------------------

Each tile exports its p2 from T3 and its T4 values. Every neighbor value
crosses exactly one register, the receiving tile's T5, so that all terms of a
gain belong to the same vector. The sources of every neighbor value are
listed below for lane k.

==================  ========  ===================================  ===========================================
Value at T5         TAPS      Source for 1 <= k <= 6               Lanes 0 and 7
==================  ========  ===================================  ===========================================
p2(n+1) lead        1, 2      lane k+1, T4 (nb_lead_out)            lane 7: lane 0, T3 (next vector)
p2(n-1) lag         1, 2      lane k-1, T4                          lane 0: history register of lane 7's T4
p4(n-1)             2         lane k-1, T4                          lane 0: history register of lane 7's T4
x(n-1)              2         lane k-1, T4                          lane 0: history register of lane 7's T4
p2(n-2)             2         lane k-2, T4 (k >= 2)                 lanes 0, 1: history of lane 6 or 7's T4
==================  ========  ===================================  ===========================================

Lane 7's lead term belongs to the next vector, which is in lane 0's T3 while
the current vector is in T4. The history registers sit in the top beside
the feeders and load the listed T4 exports at every advance, so that they
hold the previous vector's values. They load zeros while the clk_dsp domain
is in reset.

5.3 Coefficient path
--------------------

The coefficient bank of the active set feeds the broadcast register B at the
centre of the spine. B loads at every advance, and each tile's T1
coefficient register loads from B at every advance. The gain stage takes all
its coefficients from the T1 register between T5 and T6. The products of c2,
c4, cg and cd are reduced into T6, and c0 x 2^11 is registered in T6 beside
them and added between T6 and T7. No other stage reads the T1 coefficient
register.

6 Control
=========

6.1 Coefficient banks and swap
------------------------------

The banks hold four sets (0 to 3) of 5 x TAPS complex coefficients in
clk_dsp flip-flops, clock-gated by their write enable. One set is active.
After reset the active set is 0 and every set holds the reset set.

A swap is requested by writing the target set to SWAP. It is refused with
PSLVERR, and has no effect, when a swap is already pending or when the
target is the active set. An accepted request is pending until the next
advance, at which the active set changes to the target. This advance is
called the select flip.

The first vector whose outputs use the new set is the vector accepted four
vectors before the one that enters A1 at the select flip. Vectors are
numbered from 0, the first vector accepted after the clk_dsp reset. At the
select flip, SWAP_VECTOR is loaded with the low 16 bits of V - 4, where V is
the number of the vector entering A1, or with 0 when V is less than 4. The
vectors before vector 0 are the zero vectors of the reset flush, so vector 0
is then the first to use the new set.

The offset of 4 follows from the coefficient path: the bank is read into B
at the select flip's next advance, B reaches the tile's T1 register one
advance later, and the gain stage uses it with the vector then in T5, which
entered A1 four advances before the select flip.

A write to a coefficient of the active set, or of the set that a pending
swap names, is refused with PSLVERR and has no effect.

A request is executed by the clk_dsp side at one clock edge. A swap executed
at an edge that is also an advance becomes pending there, and its select
flip is the first advance after that edge. SWAP_VECTOR reads 0 after reset
and keeps its value until the next select flip. When two swaps follow each
other within four vectors, the later set takes every vector from its own
SWAP_VECTOR on.

6.2 Capture
-----------

Capture fills the seven SRAMs with 256 matching input and output vectors. A
write to CAPTURE arms it. The capture mark then tags the next 256 vectors
that enter A1 as accepted vectors. Their input vectors are written from A1 to
rows 0 to 255 of the three input SRAMs, and their output vectors, when the
mark reaches O1, to the same rows of the four output SRAMs. Row r therefore
holds the input and output of the same 8 samples.

============  =====================================================
SRAM          Row content
============  =====================================================
input 0       in_data bits [63:0] of the vector
input 1       in_data bits [127:64]
input 2       in_data bits [191:128]
output j      lanes 2j and 2j+1 of out_data in [55:0], zero above
============  =====================================================

A capture is busy from the accepted CAPTURE write until the output row 255
has been written. While it is busy, a CAPTURE write and a read of capture
memory are refused with PSLVERR and have no effect, so that a single-port
SRAM never sees a read and a write together and a second arm never
misaligns the rows. When the capture ends, STATE.CAPTURE_DONE is set. A
capture ends only when its last marked vector has reached O1, 13 accepted
vectors after it entered A1, and only the clk_dsp reset cancels it. The
SRAMs have no reset: rows not written by a capture, and every row before the
first capture, read undefined data.

An SRAM write happens at the clock edge after the one at which A1 (or O1)
loaded the marked vector, from the address, enable and data flip-flops.
Each SRAM's clock gate and its address and enable flip-flops are enabled by
a capture write or a pending APB read, never by ``adv`` alone, so capture
memory can be read while the stream is frozen.

6.3 Advance enable and reset flush
----------------------------------

``adv`` is registered once at the top from in_valid AND tx_on and reaches
every clock-gate enable in the block at the next edge, with no multicycle
exception. It may be copied once for each tile column, every copy with the
same D input.

While the clk_dsp domain is in reset, and for 16 cycles after the
synchronized reset ends (the flush), ``adv`` is held at 1, A1 and the
history registers load zeros, and the valid bits and capture marks are 0.
The A1 load that follows the last forced advance also loads zeros, so that
no vector that was never accepted enters the pipeline. The flush moves zero
vectors through every stage, which clears the tiles, and history reads zero
afterwards. The coefficient banks load the reset set while the domain is in
reset.

7 Control interface
===================

The control interface is an APB3 slave on pclk. Every register except
STATUS lives in the clk_dsp domain and is reached through a four-phase
request and acknowledge handshake with two-stage synchronizers in each
direction. The transfers, the register map, the errors, the outcome where
requests meet, and the behaviour and windows around each reset are given in
the Cretonne-DPD actuator interface document, sections 2 to 6.

8 Memories
==========

The seven capture buffers are the kit's ``fakeram_256x64`` (16.72 x 42 um,
every pin on its left edge on M4, typical Liberty only), behind the wrapper
``sram_256x64``. Three hold input vectors (192 of 192 bits used) and four
hold output vectors (224 of 256 bits used). Each SRAM's address, data and
enables come from flip-flops and its read data goes to a flip-flop. Figures
that rest on the typical-only model are estimates.

9 Floorplan
===========

The outline is a rectangle of about 2.4:1. The tiles sit in two rows of
four, and the top owns the spine between the rows and a column along each of
the west and east edges. Lanes 0 to 3 run from west to east in the north
row, and lanes 7 to 4 from west to east in the south row, so every neighbor
pair shares a channel, lanes 3 and 4 meet across the east end, and lanes 7
and 0 meet across the west end beside the feeders. The tile has its spine
pins on its north edge, its lane+1 pins on its east edge and its lane-1 pins
on its west edge, but for the lag inputs from two tiles away, which are
spine pins. South-row tiles are placed FN and north-row tiles FS.

The three input SRAMs stand in the west column with their pins facing east,
beside the feeders. The four output SRAMs stand in the east column with their
pins facing west, beside the output stage. The feeders and A stages sit at
the spine's west end, the coefficient banks and broadcast register across
its centre with the adv register and its column copies beside them, the
collection and output registers at its east end, and the APB slave and pclk
logic at its southwest corner. Register access is fixed in the 20 um just
west of the clock trunk's H-tree root. Channels between tiles, and between
a tile and an SRAM column, are 10 um and never more than 12 um.

A level's utilization is the area of all its instances (cells and taps,
SRAMs and, at the top, the tiles) over its core, as the flow reports it.
The start is 58% in the tile and 52% at the top, and the outlines that
these give are the limits: at most 4,050 um^2 for the tile and 76,900 um^2
for the top, at 2.4:1 with the 2.16 um ring. A sparser start means a larger
outline and is not allowed. A denser start stands once the level routes
with no router violation and no gcell edge short of tracks. The top
region's own density (its cells and SRAMs over the core less the two tile
rows) is given beside the top's figure, because it is low: the spine's
height is set by its wires and the ends by the SRAM stacks.

Sample inputs are on the west edge and outputs on the east edge, on M4 and
M6, centred on the spine. APB and pclk are on the south edge at its west end,
clk_dsp at the southwest corner, and scan ports on the south edge east of
APB. The two ports of chain k stand under the column of tile k, and chain 8
and the scan controls under lane 7. Tiles route on M1 to M6 and the top on
M1 to M7. M8 and M9 carry power only.

The spine height is set by its widest cut (samples, results, coefficient
broadcast and APB traffic) at no more than 80% of the M4 and M6 tracks left
after straps and the global-route adjustment. The die stays at least 4 x 42
um plus the output pin window tall, or the output SRAMs stand as two stacks
of two. The sizes from the first synthesis are given in section 12.

The tile's outline follows from its area and the die. For a tile die of W x
H, the die is 4W + E wide, where E holds the two SRAM stacks at each end
(21.0 um columns in whole sites), five 9.99 um channels and the 2.16 um
ring, and 2H + S high, where S is the spine and the ring. The tile's core
holds its cells at 58%, so H is solved for a die of 2.4:1, rounded to a
pair of rows, and W then takes the whole sites that hold the core area.
The spine's rows in that solution are those of the measured cut rounded up
to a step of 8 rows. The floorplan check holds the die at 2.35:1 to 2.45:1
and every channel at 12 um at most.

The tile has its spine pins, among them the 12 lag inputs that come from
two tiles away, spread over its north edge. Those lag inputs once stood on
the west edge, where their wires turned down into the channel from the
spine beside the coefficient wires that run along the tile row to the
tiles' pins, and that channel mouth was the gcell left over the adjusted
capacity. The global route that the detailed route starts from must leave
no track over the adjusted capacity and no edge short of tracks. The spine
report lists the nets of any gcell over the capacity by kind, driver, sinks
and the pins nearest to it.

With spares in the spine the top's global route came within a track of
full at the mouths of the channels between tile columns 0 and 1, where the
coefficient wires to the west tiles pass along the tile rows while the
wires of the tile ends turn to their pins, and one to three gcell edges
there ended a track over the adjusted capacity. The spine's rows within 3
um of each tile row are therefore kept free of cells at every channel
mouth, from 3 um inside one tile to 3 um inside the next, so that cells
there add no pins of their own. The tightest area then fell from 98% to 93%
of what detailed routing can fill, with no track over the adjusted
capacity (runs/2026-12-24-spares).

In release 1.1 the tile's own global route left one M2 track over the
adjusted capacity, where 11 nets met in the middle of the tile. The tile is
now placed with routability-driven global placement, and its route stage
stops on any track over the adjusted capacity after repair, as the top's
does. Both the first global route and the one after repair now leave no
track over it (runs/2026-12-24-spares).

9.1 Spare cells
---------------

Both levels hold groups of spare cells, so that a later change of logic can
be made in metal alone. A group holds the combinational cells listed below,
all of the main threshold voltage (the kit's LVT cells). Every input is tied
to the group's own tie-low cell and every output is left open.

==========  =======  =====  ===========
Cell        Role     Count  Width (um)
==========  =======  =====  ===========
TIELOx1     tie      1      0.162
NAND2x1     nand2    2      0.324
NOR2x1      nor2     2      0.324
INVx1       inv      2      0.162
AOI21x1     aoi21    1      0.432
OAI21x1     oai21    1      0.432
XOR2x1      xor2     1      0.648
BUFx2       buf      1      0.270
==========  =======  =====  ===========

The eleven cells stand side by side in one row, 3.564 um wide with the tie
cell (0.962 um^2), and are named ``spare_NN_`` with their role and index
(``spare_05_nand2_1``). The tie net is ``spare_NN_low``. A group holds no
flip-flop. A spare flop kept by dont_touch stops the clock tree builder, a
free one with its clock tied breaks full scan, and a register connected
later would add a sink to the clock tree that an ECO must keep.

The place stage of each level inserts the groups right after the first
global placement, while the cells can still make room, and before the scan
chains are stitched. Every spare cell is FIRM (FIXED in the DEF) and
dont_touch, so repair and cell removal leave it in place.

The groups stand on a grid found from the core and the rows, not on fixed
coordinates. For a pitch p the core is cut into ceil(core width / p)
columns and ceil(core height / p) rows of equal grid cells, so that no grid
cell is wider or taller than p. A group is placed at the middle of each
grid cell that falls on a placement row, in the nearest free span of that
row, and a span more than p / 4 from the middle is not taken. A point on a
macro, a halo or a blockage gets no group, so the groups follow the
standard-cell area. The grid of each level is derived in the table below.

=========================  ========================  ========================
Item                       dpd_lane                  dpd_actuator
=========================  ========================  ========================
core                       65.232 x 57.780 um        423.522 x 173.880 um
pitch                      20 um                     40 um
grid                       4 x 3                     11 x 5
grid cell                  16.3 x 19.3 um            38.5 x 34.8 um
grid points on rows        12                        20 of 55
groups in the window       0                         1
groups                     12                        21
spare cells                132                       231
spare area                 11.5 um^2                 20.2 um^2
=========================  ========================  ========================

In the tile no point is more than 8.2 um along the rows and 9.7 um across
them from a grid point, and each group stands within 5 um of its point. At
the top the 35 points that get no group fall on the tiles, the SRAMs, their
halos and the channels. A 20 um grid at the top would have given about 77
groups, 3.6% of the top's own cell area, so the top takes 40 um and adds
one group inside the register-access window of ``u_dsp_regs``. A change of
the register block then finds its gates beside it, while the capture flops
and the rest of the spine are served by the grid. The top's floorplan keeps
the west end of the window's middle row free for that group.

At placement the tile's spares are 0.51% of its standard-cell area (2,257.7
um^2), and the top's 0.84% of its own standard-cell area
(runs/2026-12-24-spares). The utilization start of
section 11 (58% in the tile, 52% at the top) is judged at the floorplan,
before spares exist, and the figure with spares is reported beside it. Over
the cores of the table above, the spares add 0.3 points of utilization in
the tile and less than 0.1 point at the top. Spare cells serve only ECOs.
Every figure of the project's own checks that counts cells, gated flops or
the SLVT share counts the spares apart and reports both figures.

The floorplan check in CI holds the spares of each placed level: 12 groups
in the tile and 21 at the top, each group complete, every input on its tie
net, every output open, every cell FIXED, no spare on a scan chain, and at
the top one group inside the register-access window. A tile DEF with one
spare input taken off its tie net is seen to fail it in every CI run.

10 Clock structure and power grid
=================================

clk_dsp is distributed by a designed trunk from the corner pin up the west
channel to the spine, then along the spine as a balanced H-tree with one tap
for each tile column. Each tap feeds the clock pin at the middle of the spine
edge of the north and south tile, and leaf taps feed the top's own registers.
Trunk wires use M6 along the spine and M7 across it, at double width and
spacing. The tile's tree starts at its clock pin, with the clock gates at
the leaves, each driving at most about 32 flip-flops.

Insertion delay is budgeted at 520 ps without derates (330 ps from the pin to
the farthest tile pin, 190 ps inside a tile), 546 ps derated against the
limit of 595 ps. Skew is budgeted at 30 ps inside a tile, 25 ps between tile
pins and 34 ps of derate on unshared branches, 89 ps against the limit of
100 ps. Skew through the hierarchy is measured on the clock pins of every
register and SRAM of both levels at the rising edge, on which all of them
capture, as the latest arrival with the late derate less the earliest with
the early derate, less the derate difference
on the stem that all of them share. Clock-gate clock pins are not sinks and
do not count.

Each tile has M1 rails, M2 followers and M5 and M6 straps, and its supply
pins are its M6 straps, 0.288 um wide every 5.4 um. The top adds M5 and M6
straps over its own rows and over each SRAM, M7 straps across the whole
core every 5.4 um (0.544 um wide), and an M8 and M9 mesh every 21.6 um
(1.6 um wide) over the whole block. The drop analysis feeds each tile's
current at one point of its pins near its middle, so the tile's drop at the
top is set by the M6 pin between that point and the nearest M7 straps. At
an M7 pitch of 10.8 um the worst tile of the 2.4:1 die read 2.22% of VDD,
with M7 straps of twice the width 1.97%, and at 5.4 um 1.66%. The static drop limit of 3% per rail is shared as 1.0%
inside a tile and 2.0% from the bumps to the tile pins and top cells. Each
capture SRAM counts as 3 mW. Power and drop are judged at SS (0.63 V,
100 C), where leakage is several times the typical figure. At the top the
tiles are macros, so each tile counts with the power measured in its own
run on the sustained workload at the same corner, drawn at its M6 supply
pins. A top-level drop analysis that has no power figure for a tile is not
a valid result.

The top is fed at bumps on M9. The bump map below is the one that the drop
analysis assumes, and the chip's bump plan must give each rail at least as
many bumps at no greater spacing.

==================  ==============================================================
Item                Value
==================  ==============================================================
columns             one for each pair of M9 straps, 21.6 um apart
rows                four, 43.2 um apart, centred on the die
rails               VDD and VSS alternating along each row and each column
bumps               40 for VDD and 40 for VSS (20 columns)
pads                16 um, each over its rail's M9 strap
feed points         on the strap under each pad, 1 um apart
==================  ==============================================================

The power and drop of each level on the sustained workload are listed
below, from the whole runs of the routed levels (runs/2026-12-23-reshape).
The top's power holds its eight tiles and seven SRAMs. The two levels'
drops add to 2.00% on VDD and 1.89% on VSS at SS, against 3%.

==============  ==========  ===============  ===============
Level           Power SS    Drop SS, VDD     Drop SS, VSS
==============  ==========  ===============  ===============
dpd_lane        8.995 mW    0.481% of 1.0%   0.273% of 1.0%
dpd_actuator    102.8 mW    1.520% of 2.0%   1.619% of 2.0%
==============  ==========  ===============  ===============

11 Budgets
==========

Every path that leaves a partition gets half the period on each side, less
the uncertainty: (888.8 - 27) / 2 = 430.9 ps for the setup of a tile port.
CDC paths between pclk and clk_dsp are bounded by set_max_delay of one
clk_dsp period, 888.8 ps.

The coefficient broadcast leaves one register set at the spine's centre and
reaches eight tile input registers in one cycle. ``adv`` leaves its register
at the top and reaches every clock gate in the block in one cycle.

==============  =============  ==============  ===================  ===================  ========
Level           Cells planned  Cells setting   Synthesized at most  Utilization start    IR drop
==============  =============  ==============  ===================  ===================  ========
dpd_lane        28,000         56,000          84,000               58%                  1.0%
dpd_actuator    12,000         24,000          36,000               52%                  2.0%
==============  =============  ==============  ===================  ===================  ========

12 Sizes from the first synthesis
=================================

The first synthesis set TAPS to 2. The tile then had 15,538 cells, 1,268 of
them flip-flops, and 2,093 um^2 of cells, against 8,553 cells at TAPS = 1,
so TAPS = 2 is the nearer to the planned 28,000. The cell counts of the plan
are estimates, and the design is neither padded nor cut to meet them. The
sizes that follow from the tile are given below.

==================  ==============================================================
Item                Size
==================  ==============================================================
tile core           65.232 x 57.780 um, 2,186 um^2 of cells with scan flops at 58.0%
tile die            67.392 x 59.940 um, 4,039.5 um^2
spine               54.00 um (200 rows), from the measured cut
channels            9.99 um between tiles, 10.2 um from a tile to an SRAM column
SRAM columns        21.0 um, two stacks at each end
die                 427.842 x 178.200 um, 2.40:1, 76,241 um^2
utilization         52.5% of the core at the floorplan (all instances)
top region          37,753 um^2, 16.6% at the floorplan
==================  ==============================================================

The widest cut of the spine is beside the broadcast register at its centre:
4 x 24 sample, 4 x 28 result and 280 coefficient wires, about 80 of APB
traffic and 12 of control, 580 in all. M4 gives 20.8 tracks per um and M6
15.6, of which the M6 strap pairs (2 x (0.288 + 0.096) um in every 5.4 um)
take 14.2%. After the global-route adjustment of 0.25 there are (20.8 +
13.4) x 0.75 = 25.7 tracks per um. At 80% the spine needs 580 / (0.8 x
25.7) = 28.2 um, which is 28.35 um (105 rows) in whole rows. The spine is
then grown to 112 rows (30.24 um), because the tile's pins lie on its own
track grid and a tile flipped in y needs another track offset than one that
is not. With both tile rows on the placement rows, their M4 pins are all on
the top's tracks only when the spine is a multiple of 8 rows. The die margin
of 2.16 um is a whole number of sites, rows and M4 and M5 pitches for the
same reason.

The routed top showed that the cut carries more than the estimate. On the
global route that the detailed route starts from, the line through the
clock trunk's H-tree root is crossed by the 96 sample and 114 result nets,
about 50 neighbour nets, 600 to 710 coefficient nets, 57 to 78 APB and SRAM
nets, and a few advance, scan and clock nets. The coefficient count holds
the 280 broadcast wires and the nets between the banks and their two
multiplexers, since the register-read multiplexer takes words of both taps
in its first gates. Each clock gate drives flops of one tile column only,
and each SRAM has its own clock gate, so the clock nets across the centre
are the trunk's and leaves with a flop on the line. The count moves with
placement: three layouts of the 2.4:1 outline gave 949, 960 and 1,077 nets,
most of the change in the coefficient banks' logic. The spine takes the
largest. At 80% of the adjusted M4 and M6 tracks it needs 1,077 / (0.8 x
25.7) = 52.4 um, which is 200 rows (54.00 um) in steps of 8 rows from the
aligned 112. On the final layout 967 nets cross, and the most used gcell
column takes 47.9% of the adjusted M2 tracks, 68.5% of M4 and 64.0% of M6
(runs/2026-12-23-reshape).

The tile's outline is then solved as in section 9 with the spine's 200
rows: H = 59.94 um and W = 67.392 um, and the die is 4 x 67.392 + 158.27 =
427.842 um wide and 2 x 59.94 + 58.32 = 178.2 um high, 2.40:1.

The die is lower than four SRAMs and the output pin window (222.0 um), so
the output SRAMs stand as two stacks of two and the three input SRAMs as a
stack of two and one more. Each SRAM sits flush with the north or south edge
of the core, so that the spine's band stays free for the sample pins. The
top region, the core less the two tile rows, holds 1,364 um^2 of cells and
4,916 um^2 of SRAMs at the floorplan. Over its 37,753 um^2 that is 16.6%,
because the spine's height is set by its wires and not by its cells. Over
the whole core, with the tiles, the top starts at 52.5% against its 52%,
and the tile at 58.5% against 58%.

13 RTL freeze
=============

The RTL is frozen at commit cdfbf5e, the last commit that changed rtl/,
with TAPS = 2. The frozen design's sizes and outlines are listed below.
Later RTL changes need a reason from a report, a review or a failing test,
given in the commit message. A change of function after the freeze is made
as a metal-only ECO on the routed base (section 14).

========================  ==========================================================
Item                      Value
========================  ==========================================================
tile cells, synthesis     15,538, of which 1,268 flip-flops
tile cells, routed        18,052
top cells, synthesis      6,653, of which 2,768 flip-flops, without the tiles
top cells, routed         19,075, without the tiles
tile outline              59.886 x 67.500 um (4,042 um^2), 58.5% of the core at the floorplan
top outline               397.818 x 189.000 um (75,188 um^2), 2.10:1, spine 49.68 um (184 rows)
top utilization           53.3% of the core at the floorplan, top region 17.3%
========================  ==========================================================

14 Metal-only ECO
=================

14.1 Change
-----------

The adaptation processor polls STATE.CAPTURE_DONE and must clear it without
arming a new capture. The change makes STATE writable: a write with bit 6
set clears CAPTURE_DONE, and a write to STATE is no longer refused. The
register and the outcome of every request that meets a clear are given in
the Cretonne-DPD actuator interface document, sections 3 to 6. The change
is made as a metal-only ECO on the routed top of the base, which is release
1.1 with spare cells added (section 9.1). The tile is not changed.

14.2 Frozen base and patches
----------------------------

The RTL, the testbench and the layout scripts of the base stay as they are,
so that make rebuilds the base layout. The RTL and testbench changes are
patches in eco/. ``make eco-source`` applies them to a copy in
build/eco/source, with a design file that names the patched sources.
``make eco-bench`` runs the testbench on the patched RTL, and ``make
eco-synth`` synthesizes the patched RTL as the top is synthesized, for the
equivalence check of the ECO's netlist.

In the patched RTL a clear is an executed write to STATE with bit 6 of its
data set. The done flop takes its next value as::

    done_next = ~reset & ~arm & (capture_end | (done & ~clear))

so a capture end at the same clk_dsp edge wins over the clear.

14.3 ECO stage
--------------

``make eco-layout`` runs the ECO stage on the base's finished top, after fill,
and writes its results to build/dpd_actuator_eco. It adds, removes, moves
and resizes no cell, and changes only connections, wires and vias.

The nets that the change needs are found by their logic function in the
base's routed netlist, not by name, because synthesis and repair rename and
buffer them. The netlist is simulated with 8,192 random patterns from the
register outputs, with the command address drawn so that every decode of
its high bits sees both values, and each wanted function is matched against
every net. Where several nets match, the gate's own output is taken ahead
of the repair buffers behind it. The nets are listed below.

===================  ============================================================
Net                  Function
===================  ============================================================
address_high_zero    command address [13:3] == 0
address_state_low    command address [2:0] == 1
sequence0            state[0] of the register sequence
sequence1            state[1] of the register sequence
command_write        write bit of the command register
data_clear_n         inverted output of command data bit 6
done_n               input of the done flop's AOI21 that holds the flop (~done)
error_before         D input of the response error flop
===================  ============================================================

A write to STATE executes with the sequence in EXECUTE (state 1) and the
command address 1. The ECO builds the logic below from nine spare gates,
and then moves two pins: the response error flop's D input onto
eco_error_next and the done flop's AOI21 input onto eco_done_first.

===========  =====  =========================================================  ================
Gate         Spare  Inputs                                                     Output
===========  =====  =========================================================  ================
not_state    NAND2  address_high_zero, address_state_low                       eco_not_state
state        INV    eco_not_state                                              eco_state
error_keep   NAND2  error_before, eco_not_state                                eco_error_keep_n
error        INV    eco_error_keep_n                                           eco_error_next
data_idle    NOR2   data_clear_n, sequence1                                    eco_data_idle
clear_low    NAND2  eco_data_idle, eco_state                                   eco_clear_low_n
clear_high   NAND2  sequence0, command_write                                   eco_clear_high_n
done         INV    done_n                                                     eco_done
done_first   OAI21  eco_clear_high_n (A1), eco_clear_low_n (A2), eco_done (B)  eco_done_first
===========  =====  =========================================================  ================

With is_state = (address[13:3] == 0) & (address[2:0] == 1), the error
flop's next value becomes its old next value AND NOT is_state, so the
clk_dsp side no longer refuses a STATE access. The clear is state[0] &
~state[1] & write & data[6] & is_state, and the first input of the done
flop's AOI21 becomes (~done | clear), which gives done_next above.

Each gate is the nearest free spare of its kind to the middle of its pins,
measured from the drivers of its input nets (for a new net, the spare that
drives it) and, for the two gates that drive a moved pin, from that pin.
The gates in use and their tie nets lose dont_touch for the edits, and the
tie nets get it back. Every net whose pins changed loses its wires and is
routed again, by an incremental global route and a detailed route. No
other net is touched.

The stage then stops on any of the following:

* a router violation after the detailed route;
* any instance added or removed, or changed in master, location or
  orientation;
* a placement, supply or routed-wiring fault;
* a design-rule violation of the whole top in the router's check.

It writes the routed database, DEF, netlist, GDS and SPEF, the wire length
of every changed net, and the setup and hold slack at SS and FF through
eco_error_next and eco_done_first.

On the base of release 1.2 the stage took four gates from the group in the
register-access window (group 20) and five from the nearest grid groups
(four from group 09 east of the window and one from group 08 west of it).
The longest new net is 23.2 um (eco_done_first), and the longest net of the
change 31.8 um (the done flop's inverted output, which now also reaches
group 08). Through eco_error_next and eco_done_first the worst setup slack
is +363.7 ps at SS and the worst hold slack +60.8 ps at FF
(runs/2026-12-24-eco).

14.4 Sign-off configuration
---------------------------

The ECO'd top has its own sign-off configuration, ``dpd_actuator_eco``. Its
locked limits are equal to the top's, and it shares every other setting of
the top (modes, port budgets, crossings, macros, scan, tile power and bump
map). Its RTL and testbench are the patched copy, so the rtl and bench
checks run on the patched RTL, and equivalence is proven against the
patched RTL resynthesized (``make eco-synth``).

Its frozen table starts from the base's finished top DEF, written after
fill, so that fill is compared as well. It keeps the ports, pins, pin
order, outline, placement, base layers and clock tree, and compares the
wires and vias of V6 to M9, which the ECO leaves alone. The ECO changes
wires and vias of M1 to M6 (V1 to V5), which the table's reason names. Its goals are
the four listed below.

=================  =====
Figure             Max
=================  =====
cells_added        0
cells_removed      0
cells_moved        0
cells_resized      0
=================  =====

14.5 Release
------------

Release 1.2 is the base with spare cells and its ECO. ``make signoff``
rebuilds both levels to GDS, makes the ECO on the finished base top and
synthesizes the patched RTL, and writes the views. The sign-off command
then judges ``dpd_lane``, ``dpd_actuator`` and ``dpd_actuator_eco`` in that
order, and the project's own checks run on the ECO'd top, with the patched
RTL, and on the base. The hand-off views of the top are those of the ECO'd
top.

15 Speed grades
===============

The actuator comes in two speed grades of clk_dsp in the functional mode.
The 1.2 GHz grade is a layout of its own of both levels that replaces the
1.125 GHz part without a change of the chip floorplan. The 1.125 GHz part
stays as released in 1.2.

15.1 The grades
---------------

Latency is 14 cycles in both grades, and every sample of the testbench
comes out bit-exact in both. The figures below are sign-off's, at SS on
the sustained workload, with the run that made them.

==================  ==========================  ==========================
Item                1.125 GHz part              1.2 GHz grade
==================  ==========================  ==========================
clk_dsp period      888.8 ps                    833.3 ps
throughput          9.0 GS/s, 8 samples/clock   9.6 GS/s, 8 samples/clock
latency             14 cycles                   14 cycles
tile power          8.857 mW                    9.483 mW
top power           101.8 mW                    107.2 mW
tile drop, VDD/VSS  0.457% / 0.310%             0.452% / 0.390%
top drop, VDD/VSS   1.497% / 1.595%             1.602% / 1.705%
configurations      ``dpd_lane``,               ``dpd_lane_1200``,
                    ``dpd_actuator``,           ``dpd_actuator_1200``
                    ``dpd_actuator_eco``
runs                runs/2026-12-24-spares      runs/2026-12-24-grade-1200
==================  ==========================  ==========================

15.2 What stays
---------------

Function. The tile is the frozen RTL (section 13). The 1.2 GHz top is the
frozen RTL with the STATE clear of section 14 folded in, the patched copy
that ``make eco-source`` writes and that ``dpd_actuator_eco`` signs off,
built as it is with no ECO after it. The testbench is the locked one with
the ECO's patch, and sign-off runs it at the grade's period.

Drop-in. The 1.2 GHz levels take the die, the core and every pin of the
1.125 GHz part's floorplans (flow/common/reference.tcl): the tile reads its
die and core from that floorplan DEF, the top solves its own from the same
terms and must come to the same die, and both place their pins as the
1.125 GHz pins stand. The top then places its tiles and SRAMs, keep-outs,
taps, grid and spare groups with the scripts of the 1.125 GHz part.
``make GRADE=1200 check-dropin`` compares the finished levels with the
1.125 GHz part's: die, rows, tracks and pins of both levels, the tiles' and
SRAMs' places and orientations, the supply grid wire by wire, and both
abstracts' size and pins. The bump map is the committed one, which
``make GRADE=1200 check-bumps`` holds to the 1.2 GHz top's M9 straps.

The 1.125 GHz part. Its settings, scripts and results stay: built from
the same constraints and scripts with its own grade settings, its finished
DEFs of the tile, the base top and the ECO'd top come out with the same
content as release 1.2's (checksums in runs/2026-12-24-release-1.3), so
that the ECO of section 14 stays metal-only against the released masks.

15.3 What changes
-----------------

Both grades are built by the same constraints and stage scripts. The
period of clk_dsp comes from one variable, ``CLK_DSP_PERIOD_PS``, which
the constraint files read (888.8 ps when it is unset) and which the
Makefile gives every tool. Each make call builds one grade: ``make
TARGET`` the 1.125 GHz part, ``make GRADE=1200 TARGET`` the 1.2 GHz grade,
in build folders of its own (build/dpd_lane_1200, build/dpd_actuator_1200,
build/checks_1200). Every setting that differs between the grades stands in
grades.mk with its reason, and they are the ones below.

========================  ===============  ======================================================
Setting                   1.2 GHz grade    Reason
========================  ===============  ======================================================
CLK_DSP_PERIOD_PS         833.3            the grade
floorplan reference       1.125 GHz DEFs   drop-in: same die, core and pins (15.2)
top RTL                   patched copy     a new layout has no reason to refuse the STATE write
SLVT on cones             margin 10 ps     synthesis at 833.3 ps maps 41.5% of the tile's cells
                                           to SLVT, against 32% for the hierarchy (15.4)
neighbour buffers         rebuilt          one track over at a channel mouth (15.5)
start band                one point        the outline is fixed: 57% to 59%, 51% to 53%
========================  ===============  ======================================================

Synthesis keeps the release's settings, with only the period changed.

15.4 SLVT on the cones that need it
-----------------------------------

Synthesized for 833.3 ps, the tile grows by 52 cells and 9.3 um^2 of cell
area (15,590 cells, 2,102.7 um^2), and starts at 58.74% of its core, inside
the band, but 41.5% of its placed cells are SLVT. An SLVT cell has the
footprint of its LVT twin, so its threshold can be chosen again after
placement at no cost in area (flow/common/threshold.tcl). After the
placement's repair every SLVT cell but the spares becomes LVT, and then,
round by round, each path that misses a setup margin of 10 ps gets SLVT on
its slowest cells, the fewest whose gain, taken as a quarter of each cell's
delay, covers its miss. In the tile this ended after 12 rounds with 10.9%
of the cells SLVT (runs/img/dpd_lane_1200_slvt.png). The clock stage's
and the route stage's repairs go on from there as in the 1.125 GHz part,
and the routed tile has 19.5% SLVT. On its worst path, from a T5 register
through a NAND2, a buffer, an AND2 and a Booth select AO32 into a column
of full adders to a T6 register, the AND2 and the seven adders are SLVT,
and the registers, the NAND2, the buffer and the select LVT
(runs/2026-12-24-grade-1200).

15.5 Neighbour nets
-------------------

The tiles' neighbour nets (T4 export, lead and lane 0's T3 export) have
no budget at the top, since each tile takes half of what the period leaves
on its side. Timing-driven placement strings up to six buffers on each of
them, 885 on 576 nets, and since the channels hold no cells the chains run
down into the spine and back up through the channel mouths. With the 1.2
GHz top's netlist the mouth between columns 0 and 1 came to one track over
the adjusted capacity. In the 1.2 GHz grade the top's placement takes those
buffers out after its first global placement, and repair after the
incremental placement builds the nets again from the cells' places, for
slew, load and length. The global route then has no track over the
adjusted capacity (runs/2026-12-24-grade-1200).

15.6 Sign-off
-------------

``dpd_lane_1200`` and ``dpd_actuator_1200`` include their locked limits,
equal to the 1.125 GHz levels' but for the clk_dsp period (0.8333 ns) and a
throughput goal of at least 9.6 GS/s at the top. Their modes give the
constraints ``CLK_DSP_PERIOD_PS = 833.3``, their port budgets follow the
period ((833.3 - 27) / 2 = 403.15 ps across a tile edge), and their design
files are written by ``make GRADE=1200 grade-designs`` with the grade's
period. The top's tile entry names the 1.2 GHz tile's views and its own
sign-off report. ``make signoff`` builds and signs off all five
configurations, the own checks run on the 1.2 GHz top as on the ECO'd
1.125 GHz top, and the release bars run for each configuration whose run
ended SIGNOFF PASS. The verdicts are per grade: an item of the 1.2 GHz
grade left open stands in tb/pending under its configurations' names
alone, which then end SIGNOFF OPEN, and the 1.125 GHz part stays signed
off.

16 Low-power revision
=====================

The low-power revision of the 1.125 GHz part has the function, clocks,
outline, pins, SRAM places, bump map, supply grid and spare groups of
release 1.2, with less power at SS on the sustained workload: at most
8.0 mW in the tile and 94.0 mW at the top. The top's target follows from
eight tiles at 8.0 mW, the SRAMs' 21.9 mW and about 8 mW of its own cells
(DR-26). It is a layout of its own of both levels beside the released
ones, built by ``make GRADE=lp`` into build/dpd_lane_lp,
build/dpd_actuator_lp and build/checks_lp.

16.1 Power by revision and grade
--------------------------------

The table gives sign-off's figures at SS over the whole workload run, and
the project's own analysis (scripts/README.rst, section 6) at SS and TT
over the steady window of the workload, in which the stream is unbroken.
The own analysis reads 1.0% to 1.3% above sign-off, from the flow's
extraction. TT power is reported and not judged.

======================  ============  ============  ============
Level                   1.125 GHz     1.2 GHz       low-power
======================  ============  ============  ============
tile, sign-off SS       8.857 mW      9.483 mW      7.968 mW
top, sign-off SS        101.8 mW      107.2 mW      93.31 mW
tile, steady SS         11.43 mW      12.41 mW      10.32 mW
tile, steady TT         13.12 mW      14.12 mW      12.47 mW
top, steady SS          124.3 mW      132.8 mW      113.9 mW
top, steady TT          140.0 mW      148.7 mW      133.5 mW
======================  ============  ============  ============

16.2 What stays
---------------

The tile is the frozen RTL and the top the patched copy of section 14, as
in the 1.2 GHz grade, with latency 14 and the locked testbench with the
ECO's patch at 888.8 ps. Both levels read die, core and pins from the
1.125 GHz part's floorplans, and ``make GRADE=lp check-dropin`` compares
them with it as in section 15.2. Every target of the 1.125 GHz part holds:
the tile's own setup at least +20 ps at SS, flat setup and hold with no
violation at SS and FF in both modes, insertion at most 595 ps and skew at
most 100 ps flat, the start band of one point, the top's locked port
budgets with their minimums of 0. The top's registers stay balanced into
the tiles' window (DR-27).

Every setting of the revision stands in grades.mk under ``GRADE=lp`` with
its reason and has no effect in the released parts (DR-30), which rebuild
with release 1.3's DEF checksums.

16.3 Thresholds
---------------

RVT cells join LVT and SLVT in every tool session of the revision. The
kit's RVT XOR2 and XNOR2 views lack their A to Y arcs at FF, so those
cells are barred. Thresholds are chosen in three places
(flow/common/threshold.tcl):

1. After the tile's clock tree, on propagated clocks with global-route
   parasitics: every SLVT data cell becomes LVT, SLVT goes to the cones
   that miss a setup margin of 15 ps, and RVT to the cells whose slack
   stays wide, in steps from 400 ps down to 15 ps over the margin, with
   RVT taken back from any path that falls under it. Placement keeps RVT
   out and makes the clock gates LVT.
2. In the tile's route stage, repair on global routes swaps no threshold.
   RVT then goes back to LVT on paths under 30 ps, and at most 300 cells
   may become SLVT, each counted (DR-28).
3. On the routed level, with extracted parasitics, data cells go one
   threshold higher (SLVT to LVT, then LVT to RVT), one at a time from the
   widest slack down, and keep it if their slack stays above the margin,
   20 ps in the tile and 30 ps at the top. A cell on a net over its slew or
   capacitance limit takes its threshold back. The thresholds share their
   layout but for the implant, so the wiring stays. At the top this runs
   ahead of the hold repair on extracted wires.

The finished tile has 6.4% SLVT, 42.6% LVT and 51.0% RVT cells, and the top
0.08% SLVT and 92.8% RVT (runs/img/dpd_lane_lp_vt.png and
dpd_actuator_lp_vt.png, SLVT green, LVT yellow, RVT cyan).

16.4 Tile port hold budgets
---------------------------

Each tile input's minimum delay is taken from the launching side: the
earliest arrival at the tile pin over its bus, the eight tiles and both
modes, after the early clock at that tile's reference register, measured
flat at FF with early derates on release 1.3's layouts, less 15 ps
(constraints/dpd_lane/port_hold_lp.sdc, written by ``make
hold-budgets``). The margin covers the most by which the tile alone read
better than flat, 5.2 ps on those layouts and 12.6 ps on the 1.2 GHz
grade's, where both levels were built again.

========================  ============  ===========
Input                     Arrival (ps)  Budget (ps)
========================  ============  ===========
adv_in                    56.04         41
coef_in                   49.88         34
nb_lag_in                 37.74         22
nb_lead_in                79.74         64
x_in                      52.42         37
========================  ============  ===========

Shift mode takes the same budgets, since the scan flops time their data
inputs there too and its flat arrivals were measured equal. The tile's
constraints source the file only when ``FLOW_PORT_HOLD_BUDGETS`` names it,
which ``make GRADE=lp`` and the modes of ``dpd_lane_lp`` do. Inputs that
hold repair leaves with no buffer get one. The top's port minimums stay 0,
and its SRAM and feeder hold buffers stay (DR-29). Flat hold at FF in both
modes proves the budgets on the revision's layout.

16.5 Clock
----------

The tile's leaf buffers are built from BUFx2 to BUFx6f. The top's balance
chains are HB2xp67 RVT delay cells, finished by BUFx2 once less than one
delay cell is missing, which keeps the port registers within sign-off's
port skew: 280 cells in place of 538. With the LVT delay cell the top's
global route was one track over.

16.6 Sign-off
-------------

``dpd_lane_lp`` and ``dpd_actuator_lp`` include their locked limits,
equal to the 1.125 GHz levels' with a power goal of at most 8.0 mW and
94.0 mW and, at the top, a throughput goal of at least 9.0 GS/s. The
tile's modes name the port hold budgets and its port entries carry them as
minimums ahead of the entries for every port. The top's tile entry names
the low-power tile's views and run, with the tile's power from that run.
``make signoff`` builds and signs off all seven configurations, and a
missed target of the revision would stand in tb/pending under its names
alone.

17 Deep-capture derivative
==========================

The deep-capture derivative of the 1.125 GHz part captures 4,096 input and
output samples in place of 2,048, for adaptation over longer records. Its
seven capture SRAMs hold rows of 128 bits in place of 64, and its top is a
new layout on a new outline over eight low-power tiles as released in 1.4.
It is built by ``make GRADE=4k`` into build/dpd_actuator_4k and signed off
as ``dpd_actuator_4k``. Every setting of the derivative stands in grades.mk
under ``GRADE=4k`` with its reason and has no effect in the released parts.

17.1 Function
-------------

A write to CAPTURE arms a capture, and the capture mark then tags the next
512 vectors that enter A1 as accepted vectors. They are written in pairs.
The first vector of each pair waits in a hold register, 192 bits wide for
the input vector after A1 and 224 bits wide for the output vector after O1.
Row r is written with vectors 2r and 2r+1 when the second of them arrives,
so a single-port SRAM sees at most one write in every two accepted vectors.
The hold register loads from A1 (or O1) at the edge after the one at which
the first vector entered, and the row is written at the edge after the one
at which the second vector entered, from the address, enable and data
flip-flops of section 6.2.

Each row holds the two vectors of its pair as listed below.

=================  ==========================================  ==========================================
SRAM               Bits [63:0]                                 Bits [127:64]
=================  ==========================================  ==========================================
input j (0 to 2)   in_data bits [64j+63:64j] of vector 2r      the same bits of vector 2r+1
output j (0 to 3)  lanes 2j and 2j+1 of vector 2r in [55:0],   lanes 2j and 2j+1 of vector 2r+1 in
                   zero in [63:56]                             [119:64], zero in [127:120]
=================  ==========================================  ==========================================

A capture is busy from the accepted CAPTURE write until output row 255 has
been written, that is until the 512th marked vector has reached O1, 13
accepted vectors after it entered A1, and has been written with its pair.
The busy rules, the refusals with PSLVERR and the STATE clear of section 14
are unchanged.

A clk_dsp reset during a capture cancels it, as in section 6.2. A first
vector that waits in a hold register is dropped and never written, marks
still in the pipeline write nothing, and CAPTURE_BUSY and CAPTURE_DONE read
0. The next arm starts again at row 0 with the first vector of a new pair.

Sample i of a capture is lane k of half h of row r, with i = 16 r + 8 h +
k, where half 0 is bits [63:0]. It is lane i mod 8 of the marked vector
floor(i / 8), counted from 0. CAPTURE_IN reads sample i at 0x8000 + 4 i
and CAPTURE_OUT at 0xC000 + 4 i, for i from 0 to 4095, which fills the
16-bit APB address space from 0x8000 up (Cretonne-DPD actuator interface,
section 4.1).

Every other register, the ports and their widths, the latency of 14 cycles,
the throughput and the stream function are those of the patched RTL of
section 14, which the 1.2 GHz grade and the low-power revision sign off.
The derivative's RTL change and testbench change are patches in
derivative/, applied after the ECO's patches to a copy in
build/derivative/source (``make derivative-source``), so the released
levels build from unchanged sources. ``make derivative-bench`` runs every
testbench run on that copy at 888.8 ps. The reference model and the
testbench take the capture depth as a setting.

17.2 What stays
---------------

The tile is ``dpd_lane_lp`` as released in 1.4 (DEF checksum
179641520840658793313b6348048eec in the record of release 1.4), with its
abstract, timing views and sign-off run. It is placed as a hard macro
without change, and no stage of the tile runs under ``GRADE=4k``.

The targets of the low-power revision stay for the derivative:

* clocks, modes, port names and prefixes, and port budgets with their
  minimums of 0 at the top;
* uncertainty, OCV, insertion at most 595 ps and skew at most 100 ps
  through the hierarchy;
* at least 85% of flops gated and at most 32% SLVT cells;
* the top routed on M1 to M7, with M8 and M9 for power, and channels of
  at most 12 um;
* the enable and the broadcast in one cycle with no exception;
* a global route with no track over the adjusted capacity;
* the scan and reset checks, and spare groups at the top with one in the
  register-access window.

The top is built with the low-power revision's flow. RVT cells join LVT and
SLVT, the neighbour nets are rebuilt after the first global placement, the
registers are balanced into the tiles' insertion window by HB2xp67 RVT
delay cells, and thresholds are raised on the routed top ahead of the hold
repair, with a margin of 30 ps.

The tile's input hold budgets (section 16.4) were measured on release
1.3's top. The derivative's top launches into the tiles from new places,
so flat hold at FF in both modes on the derivative is their proof. A
budget that it breaks is mended at the top, on the launch side, never in
the reused tile.

The seven released configurations stay as released, and their levels
rebuild from unchanged sources with release 1.4's DEF checksums.

17.3 Memories
-------------

The seven capture buffers are the kit's ``fakeram_256x128`` (16.72 x 84
um, every pin on its left edge on M4, no write mask, typical Liberty only),
behind the wrapper ``sram_256x128``. The three input SRAMs use all 128 bits
of a row and the four output SRAMs 112 of 128. The macro's abstract
obstructs M1 to M4 only, so the top's wires may cross it on M5 to M7. The
seven SRAMs cover 9,831 um^2, twice the released ones, and their Liberty
gives 128.9 uW of leakage each, 0.90 mW for the seven. Figures that rest on
the typical-only model are estimates.

17.4 Floorplan
--------------

The tiles keep two rows of four with the spine between them, in the lane
order and orientations of section 9. The three input SRAMs stand at the
west end beside the feeders, pins facing east (FN), and the four output
SRAMs at the east end beside the output stage, pins facing west (N). The
outline stays about 2.4:1, and the floorplan check holds it at 2.35:1 to
2.45:1 (DR-32).

At the released height of 178.2 um two 84 um SRAMs stacked at one end
leave 5.9 um between them, and one row of SRAMs along an edge makes the die
about 2.75:1. The die therefore grows in height, which the tile rows leave
to the spine. The core must hold two tiles and the spine, and at each end
two stacked SRAMs and the band between them::

    core height = 2 x tile height + spine >= 2 x SRAM height + band

The spine starts from the rows of the measured cut (section 12), is grown
to the first count that puts both tile rows on the M4 tracks, and then
grows in steps of 8 rows until the band is at least 18 um. The width
follows from the 52% start over all instances at that height. The outline
is derived below, with the instances as the floorplan reads them.

======================  ===================================================================
Item                    Value
======================  ===================================================================
measured cut            1,077 wires, 195 rows
aligned spine           200 rows (54.00 um)
SRAM height             312 rows (84.24 um)
spine                   248 rows (66.96 um), 200 + 6 x 8
core height             2 x 59.94 + 66.96 = 186.84 um, against 2 x 84.24 + 18 = 186.48 um
instances               43,720 um^2 (tiles 32,316, SRAMs 9,831, the top's cells 1,573)
core width              43,720 / (0.52 x 186.84) = 450.036 um in whole sites
die                     454.356 x 191.160 um, 2.377:1, 86,855 um^2
start                   52.00% of the 84,085 um^2 core
tile span               4 x 67.392 + 3 x 9.99 = 299.538 um
each end                75.22 um, two 27.00 um SRAM columns and a 9.99 um channel
top region              48,170 um^2, 23.7% at the floorplan
======================  ===================================================================

At 240 rows the core would be 184.68 um, 1.8 um short of the stacks. The
two SRAM columns and the channel take 63.99 um of each end and leave 11.23
um at the die edge for the port buffers. Each column is an SRAM and the
wiring strip on its pin side, and each SRAM keeps a halo of 2.16 um.

A full column holds one SRAM flush with the south edge of the core and one
as high at the north edge as the M4 tracks allow. The north SRAMs stand 4
rows below the core's top, where their pins meet the tracks, so the band
between the stacks is 17.52 um (86.16 to 103.68 um). The SRAMs are placed
in the columns listed below, each column given by its west edge.

============  ========  ====================  ===================================
Column        x (um)    North                 South
============  ========  ====================  ===================================
west outer    13.39     ``u_in_ram2``         free for the clock trunk and APB
west inner    40.39     ``u_in_ram1``         ``u_in_ram0``
east inner    386.91    ``u_out_ram1``        ``u_out_ram2``
east outer    413.91    ``u_out_ram0``        ``u_out_ram3``
============  ========  ====================  ===================================

Two settings choose the arrangement: the west column that holds the single
SRAM (outer or inner), and the least band between stacked SRAMs, which sets
the spine's height. The derivative takes the outer column and 18 um. The
variants are compared after the clock stage (section 17.5).

The pins are placed as listed below. The scan ports stand under the tile
columns as in the released top, chain 8 and the scan controls under lane 7.

==============================  =====  ==========================  ========
Ports                           Edge   Place (um)                  Layers
==============================  =====  ==========================  ========
in_data, in_valid, tx_on        west   81.42 to 127.40, the spine  M4, M6
out_data, out_valid             east   87.16 to 102.68, the band   M4, M6
apb_*, pclk, presetn            south  13.39 to 34.40              M5, M7
clk_dsp                         south  36.37                       M7
rst_dsp_n                       south  38.41                       M5
==============================  =====  ==========================  ========

The APB ports and pclk stand under the free south of the single SRAM's
column, and clk_dsp and rst_dsp_n at its east side, so that the clock trunk
climbs that column to the spine. The output pins take the band between the
east stacks, 225 pins in 15.5 um.

The tile rows and the channels between their tiles are blocked. At every
channel mouth the spine's rows within 3 um of the tile row are kept free
from 3 um inside one tile to 3 um inside the next, as in the released top
(section 9). On this outline the rows within 6 um of each tile row are kept
free along its whole length as well. The repair buffers of the coefficient
broadcast lined up in the first rows under the tiles' coef_in pins, chained
from tile to tile, and with the mouths alone, or with a 3 um edge, the
route stage left one track over under lanes 0 and 1. The depth is the
setting ``TOP_TILE_EDGE`` (6.0 um, 0 for the mouths alone). The spine is
12.96 um taller than its measured cut needs, so the 6 um edges cost no
room. The
mouths and edges are hard blockages, laid row by row around the taps,
because a whole blockage over a fixed tap fails the placement check. A soft
blockage let repair put 170 to 320 buffers there, and the global route
then ran one or two tracks over at the mouths.

The 86 cells of the register access (``u_dsp_regs``) are fixed in the 20 um
just west of the clock trunk's H-tree root, in the rows nearest the middle
of the spine, because a register read reaches the SRAMs at both ends in one
cycle. The west end of the middle row is kept free for a spare group.

The spare groups of section 9.1 stand on a 36 um grid of 13 x 6 points
over the core. The 40 um grid of the released tops gives 13 groups on this
outline, since the SRAM columns fill most of the ends, and 36 um gives 21.
With the group in the register-access window the top holds 22 groups,
which the floorplan check counts.

The die-area limit is 87,200 um^2, the 52% outline of the 43,857 um^2 of
instances estimated before synthesis, at 2.4:1 with the 2.16 um ring. A
sparser start is not allowed (DR-35). A denser one stands once the top
routes with no router violation and no gcell edge short of tracks. The
floorplan check also holds the SRAMs to their columns and the single SRAM
to its side.

17.5 Clock
----------

clk_dsp is distributed by the trunk of section 10, from the corner pin up
the free south of the west outer column to the spine, and along the spine
as a balanced H-tree with one tap for each tile column. The taller spine and
the wider ends lengthen it, and the limits of 595 ps insertion and 100 ps
skew through the hierarchy stay. Insertion and skew are flat figures after
the clock stage, because the clocks are ideal at placement. The floorplan
variants are therefore taken through the clock stage, with the trunk,
H-tree and balance cells built, and compared by flat insertion and skew at
SS and FF, the end and spine cuts with M5 to M7 over the SRAMs counted,
wire length and timing (``make GRADE=4k variant-figures``, DR-34).

Two settings of the top's clock stage differ from the low-power top. They
are listed below.

======================  =====  ==============================================================
Setting                 Value  Effect
======================  =====  ==============================================================
TOP_BALANCE_FINISH      1      a balance chain stops within half a step of the cell that
                               would go next, and BUFx2 cells finish a group left short
                               by less than a delay cell
TOP_TREE_NO_WAIT        1      no clock tree waits for a later one to spare hold buffers
======================  =====  ==============================================================

The balance chains of the low-power top stopped within half the delay
cell's step of their target. That left 103 of its 151 groups up to 27 ps
early at SS, which made up most of its flat skew of 91.3 ps at SS. The
derivative finishes each such group with BUFx2 cells.

The input hold registers load straight from A1. On an earlier floorplan of
the derivative, with the tree builder's wait for hold, the tree of one of
their groups was built 48 ps late, and the balance then passed that on to
every group, with 80 ps more insertion and 942 delay cells in place of 529.
No tree waits in the derivative, and hold repair mends those short paths
with data buffers. On the final floorplan the clock stage gives the same
layout with or without the setting, which stays as a guard.

17.6 Power and drop
-------------------

Power is judged at SS on the sustained workload, as in section 10. Each
``fakeram_256x128`` counts as 6 mW, the 3 mW of a 256x64 macro scaled by
its word width, because the rows are the same and an access drives twice
the bit lines and sense amplifiers. The limit of 116.0 mW is shared as
listed below.

==================  ===============  ==============================================================
Group               Budget           Basis
==================  ===============  ==============================================================
eight tiles         63.74 mW         8 x 7.9676 mW from the tile's own run, fixed by the layout
seven SRAMs         42.90 mW         7 x 6 mW and 0.90 mW of Liberty leakage, fixed
the top's cells     at most 9.0 mW   7.67 mW in the low-power top, with the hold registers and
                                     the longer ends
reserve             0.36 mW          .
limit               116.0 mW         power goal of ``dpd_actuator_4k``
==================  ===============  ==============================================================

The tiles and SRAMs are fixed, so the whole reserve lies in the top's own
cells. They are priced from the power table by group after the clock stage
of each variant and after the route stage's repair on global routes, before
detailed routing (DR-33).

The static drop limit of 3% per rail is shared as in section 10, 1.0%
inside the reused tile and 2.0% per rail at the top, with each tile drawing
its own run's power at its M6 supply pins. The SRAMs at the ends draw twice
the current of the released ones. The supply grid is the released top's,
laid on the new outline, with M5 straps across each SRAM's supply stripes.
The bump map follows the rule of section 10 and is generated from the
derivative's own M9 straps into signoff/dpd_actuator_4k_bumps.toml (``make
GRADE=4k bump-map``). On this outline it has 21 columns, 42 bumps for VDD
and 42 for VSS. ``make GRADE=4k check-bumps`` fails when the routed top's
straps would give other feed points.

The routed derivative's power, drop, timing and skew are recorded in the
run record of the deep-capture derivative.

17.7 Sign-off
-------------

``dpd_actuator_4k`` includes its locked limits, its own bump map and the
settings common to the tops. The limits are those of ``dpd_actuator_lp``
with the 6 mW SRAM figure, a die area of at most 87,200 um^2, power of at
most 116.0 mW and a cell setting of 26,000. Its design file is the
derivative's copy, written by ``make GRADE=4k grade-designs``, so the rtl
and bench checks run on the patched RTL and on the locked testbench with
the ECO's patch and the derivative's capture patch. Its modes are func and
shift, with the top's constraints, and the scan ports take 430.9 ps in
func. Its macro entries are listed below.

===================  ==========================================================  ==========
Macro                Views                                                       Power
===================  ==========================================================  ==========
dpd_lane             the low-power tile's LEF, GDS and SS, TT and FF Liberty     7.9676 mW
                     views as released, with its sign-off report for the
                     levels check
fakeram_256x128      the kit's views                                             6.0 mW
===================  ==========================================================  ==========

``make signoff`` rebuilds and signs off all eight configurations. For the
derivative it builds the top over the low-power tile's finished run,
writes its views, holds the committed bump map to the routed top's M9
straps and runs the sign-off command on ``dpd_actuator_4k``. The seven
released DEFs must keep release 1.4's checksums. A target of the
derivative that is missed after three different, well-founded attempts
stands in the pending list under ``dpd_actuator_4k`` alone, with its best
figure and cause, and the released configurations stay signed off.
