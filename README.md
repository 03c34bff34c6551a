# Cretonne-DPD GMP predistortion actuator

The actuator applies a generalized-memory-polynomial (GMP) predistortion to
one transmit chain of a direct-RF transmitter. It takes eight complex 12-bit
samples on every clk_dsp cycle and returns eight complex 14-bit samples per
cycle, 14 cycles later. Coefficients are written over APB on their own
clock, four sets deep, and a swap lands on one vector in all eight lanes.
Seven SRAMs capture matching input and output samples for the adaptation
processor. The block is hardened on ASAP7 at two levels: the lane tile
`dpd_lane`, placed eight times, and the top `dpd_actuator`.

It comes in four parts. Two speed grades (specification, section 15) and a
low-power revision of the 1.125 GHz part (section 16) capture 2,048 samples
in seven 256x64 SRAMs and share one outline, pin places, SRAM places,
supply grid and bump map, so that any of them drops into the chip
floorplan. The deep-capture derivative (section 17) captures 4,096 samples
in seven 256x128 SRAMs on a top of its own, with a new outline, pin places,
grid and bump map, over eight low-power tiles as released:

| Part | clk_dsp | Throughput | Capture | Power at SS, tile and top | Configurations | Verdict |
|---|---|---|---|---|---|---|
| 1.125 GHz part | 888.8 ps | 9.0 GS/s | 2,048 samples | 8.857 mW, 101.8 mW | `dpd_lane`, `dpd_actuator`, `dpd_actuator_eco` | SIGNOFF PASS at all three, whole and `--release` (release 1.5, runs/2026-12-25-release-1.5) |
| 1.2 GHz grade | 833.3 ps | 9.6 GS/s | 2,048 samples | 9.483 mW, 107.2 mW | `dpd_lane_1200`, `dpd_actuator_1200` | SIGNOFF PASS at both, whole and `--release` (release 1.5, runs/2026-12-25-release-1.5) |
| low-power revision | 888.8 ps | 9.0 GS/s | 2,048 samples | 7.968 mW, 93.31 mW | `dpd_lane_lp`, `dpd_actuator_lp` | SIGNOFF PASS at both, whole and `--release` (release 1.5, runs/2026-12-25-release-1.5) |
| deep-capture derivative | 888.8 ps | 9.0 GS/s | 4,096 samples | 7.968 mW (the low-power tile), 115.0 mW | `dpd_actuator_4k`, over `dpd_lane_lp` | SIGNOFF PASS, whole and `--release` (release 1.5, runs/2026-12-25-release-1.5) |

The low-power revision meets its targets of at most 8.0 mW in the tile
and 94.0 mW at the top, with every other target of the 1.125 GHz part
held. Its thresholds are chosen after the clock stage and raised again on
the routed levels, with RVT beside LVT and SLVT; the tile's input hold
budgets come from the launching side; and the top balances its registers
with delay cells in place of buffers (runs/2026-12-25-low-power). Its
tile passes its goal by only 0.03 mW, and the plan's judgement of power
after the route stage's repair on global routes does not hold: there the
tile stood at 8.44 mW by the own analysis over the whole run (which reads
about 1.2% above sign-off), and the thresholds raised on the routed tile
gave the rest.

The deep-capture derivative (`make GRADE=4k`) writes each pair of marked
vectors from a hold register into a 128-bit row, so that seven
`fakeram_256x128` SRAMs hold 4,096 input and 4,096 output samples, read at
0x8000 and 0xC000 (interface, section 4.1). Its RTL and testbench are
patches in `derivative/`, applied after the ECO's to a copy
(`make derivative-source`), so the released levels build from unchanged
sources. Its top is 454.356 x 191.160 um (2.377:1, 86,855 um2, 52.00% at the
start), with two SRAM columns at each end, the single SRAM at the
northwest so that the southwest corner stays free for clk_dsp and APB, and
the spine's rows kept free within 6 um of the tiles. In its working build,
and again in release 1.5 with the same DEF, it signed off with setup +24.1 ps at SS, hold +10.9 ps at FF, 115.0 mW
(its own cells 8.35 mW against their budget of 9.0 mW) and drops of
1.361% and 1.434%; flat through the tiles, setup +10.4 ps at SS and hold
+9.7 ps at FF in both modes, insertion 446.1 ps and skew 73.4 ps at SS
(runs/2026-12-25-deep-capture). Its chains of delay cells now finish each
group with BUFx2 cells: stopping half a delay cell short, as in the
low-power top, left most groups up to 27 ps early, the cause of that top's
91.3 ps of flat skew. The seven released levels rebuild with release
1.4's DEF checksums.

Release 1.5 is commit 1ded187. `make signoff` on a clean clone of it, with
an empty HOME, beside the locked limits, rebuilt both levels of the three
parts and the derivative's top to GDS, made the 1.125 GHz part's ECO and
every hand-off view, gave SIGNOFF PASS under all eight configurations in
their whole runs and in their release runs (`--release`), and passed every
own check on the ECO'd top, the base, the 1.2 GHz top, the low-power top
and the derivative's top, in 194 minutes (runs/2026-12-25-release-1.5).
The seven released levels came out with release 1.4's DEF checksums, and
the derivative's top with that of its working build. The drc check of the
derivative's top passed on two more draws of its windows, which with the
default draw cover about 283 of its 920 windows, with no violation.
Nothing is open: the four parts are signed off, and `tb/pending` is empty.

Since release 1.5 the locked testbench holds rst_dsp_n low for 3 pclk
cycles, the minimum that the interface now gives (section 6.1), and checks
accesses across the whole window of that reset. The RTL and layouts are
unchanged. On it every testbench run passes on the base and ECO'd RTL at
888.8 and 833.3 ps and on the derivative's RTL, and the four-state reset
check passes on all three (runs/2026-12-26-reset-length). Release 1.5's
sign-off verdicts, gatesim on the netlists included, were made with the
earlier testbench and have not been repeated with this one.

Earlier releases: release 1.4 is commit 91fd377
(runs/2026-12-25-release-1.4), the three parts with the low-power
revision, whose drc draws cover all 42 of the low-power tile's windows and
450 of its top's 774; release 1.3 is commit a12f753
(runs/2026-12-24-release-1.3), the 1.125 GHz part and the 1.2 GHz grade;
release 1.2 commit 17438d9 (runs/2026-12-24-release-1.2), the 1.125 GHz
part with spares and its ECO; release 1.1 commit dd5afd0
(runs/2026-12-24-release-1.1), the first with the 2.40:1 outline; and
release 1.0 commit a5bdff1 at 2.10:1 (runs/2026-12-23-release).

`make TARGET` builds the 1.125 GHz part, `make GRADE=1200 TARGET` the
1.2 GHz grade, `make GRADE=lp TARGET` the low-power revision and `make
GRADE=4k TARGET` the deep-capture derivative's top, from the same
constraints and scripts, with the settings that differ in `grades.mk`. The 1.125 GHz part's finished DEFs rebuild with
release 1.2's checksums, so its metal-only ECO stays metal-only against the
released masks.

![Top level after routing](runs/img/dpd_actuator_route.png)

![Deep-capture derivative's top after routing, SRAMs named](runs/img/dpd_actuator_4k_route.png)

The 1.125 GHz part holds spare gates, 12 groups in each tile and 21 at the
top, and its handed-off top carries a metal-only ECO made from them: a
write to STATE with bit 6 set clears CAPTURE_DONE (interface, sections 3
to 6). The ECO joins nine spare gates with wires and vias only, and its
netlist is proven equal to the patched RTL resynthesized
(runs/2026-12-24-eco). The 1.2 GHz top is built from that patched RTL and
behaves as the ECO'd top. Its tile keeps SLVT to the cones that need it, 10.9%
of its cells after placement and 19.5% routed, and its top takes out the
buffer chains that placement strings on the tiles' neighbour nets, which
had filled a channel mouth (runs/2026-12-24-grade-1200). The project's own
checks pass on the ECO'd top and its base (`make own-checks`, `make
own-checks-base`) and on the 1.2 GHz top (`make GRADE=1200 own-checks`),
and `make GRADE=1200 check-dropin` finds both 1.2 GHz levels equal to the
1.125 GHz part in die, rows, tracks, pins, macro places, supply grid and
abstracts. The list of open items, `tb/pending` (the sign-off command reads
this one list once the testbench is locked), is empty.

The RTL of the base is frozen at commit cdfbf5e with two memory taps
(specification, section 13). The ECO's RTL and testbench changes are
patches in `eco/`, which `make eco-source` applies to a copy, so that make
still rebuilds the frozen base. Figures of paths through the tiles and
SRAMs in a top's own sign-off rest on the tile's Liberty views and the
SRAM's typical-only model, so they are estimates there.

Some weak points remain. Both tops' global routes leave no track over the
adjusted capacity only with the spine's rows kept free at the channel
mouths, and single gcells beside pins reach full use in the spine. The 1.2
GHz top's spine is fuller: its centre cut is 1,304 nets against 904 at
1.125 GHz, its widest span cuts 1,284 against the 1,077 the spine was
sized from, and its most used gcell column takes 78.3% of M4. The ECO's
nets are found by simulation on random patterns, and only sign-off's
equivalence checks prove the result. The drc check judges sampled windows
only: 498 of the 1.2 GHz top's 774 windows, 505 of the ECO'd 1.125
GHz top's and 324 of the low-power top's have not been run through the
deck. In the low-power revision,
flat skew at SS rose to 91.3 ps against the limit of 100 ps (68.7 ps in the
1.125 GHz part), the tile's setup at SS is +25.8 ps against +20 ps and flat
setup +20.0 ps, and the proof that top mutant 101 changes no output holds
scan_en low. In the deep-capture derivative, flat setup at SS has 10.4 ps
in hand, the top's own cells stood 0.085 mW over their budget of 9.0 mW
after the route stage's repair and came under it only with the thresholds
raised on the routed top, the drc check's default draw covers 184 of its
920 windows, and its 256x128 SRAMs, like the 256x64 ones, have no layout
and a typical view only.

## Targets

The targets of the requirements are listed below against the latest
measured figure of each part, with the run or check that made it. Records
of the runs are under `runs/`, and `runs/runs.rst` holds their table. The
1.125 GHz column is release 1.2's layout, which rebuilds unchanged. The
low-power column comes from the sign-off runs recorded in runs/signoff.csv
and the own checks on its top, all in runs/2026-12-25-low-power. The
derivative's column comes from its working build: the whole sign-off run
of `dpd_actuator_4k` recorded in runs/signoff.csv, the own checks on its
top and the own power analysis at TT, all in runs/2026-12-25-deep-capture;
its tile figures are the low-power tile's own run.

| Target | Limit | 1.125 GHz part | 1.2 GHz grade | Low-power revision | Deep-capture derivative | Source |
|---|---|---|---|---|---|---|
| clk_dsp period | 888.8 ps and 833.3 ps at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty; pclk and shift 100 MHz | 888.8 ps | 833.3 ps | 888.8 ps | 888.8 ps | sign-off of each configuration |
| Throughput | 8 samples per clock; 9.6 GS/s for the 1.2 GHz grade | 8.000, 9.0009 GS/s | 8.000, 9.6004 GS/s | 8.000, 9.0009 GS/s | 8.000, 9.0009 GS/s | workload run, top sign-off, runs/2026-12-24-spares, runs/2026-12-24-grade-1200 |
| Latency | at most 18 cycles, equal for every sample | 14 on every sample | 14 on every sample | 14 on every sample | 14 on every sample | testbench workload run |
| Output bit-exact with random gaps and transmit-off slots | bit-exact | every run passes on RTL and netlists | every run passes on RTL and netlists at 833.3 ps | every run passes on RTL and netlists | every run passes on RTL and netlists, with 4,096 input and output samples read back | sign-off bench and gatesim of each configuration (release 1.5); RTL runs again in runs/2026-12-26-reset-length |
| Setup at SS, tile | 0; the 1.2 GHz and low-power tiles at least +20 ps | +48.0 ps | +45.8 ps | +25.8 ps | +25.8 ps (the low-power tile) | tile sign-off, runs/2026-12-24-spares, runs/2026-12-24-grade-1200 |
| Hold at FF, tile | 0 | +8.5 ps | +8.5 ps | +9.4 ps | +9.4 ps (the low-power tile) | same runs |
| Setup at SS, top (tile views) | 0 | base +140.6 ps, ECO'd top +140.4 ps | +35.1 ps | +26.6 ps | +24.1 ps | top sign-off, runs/2026-12-24-spares, runs/2026-12-24-eco, runs/2026-12-24-grade-1200 |
| Hold at FF, top (tile views) | 0 | +12.8 ps | +11.5 ps | +14.4 ps | +10.9 ps | same runs |
| Setup and hold, flat through both levels | no violation, SS and FF, both modes | setup +36.3 ps at SS, hold +8.5 ps at FF | setup +38.2 ps at SS, hold +9.5 ps at FF | setup +20.0 ps at SS, hold +9.7 ps at FF | setup +10.4 ps at SS, hold +9.7 ps at FF | `make check-flat`, runs/2026-12-24-eco, runs/2026-12-24-grade-1200 |
| Clock insertion delay | at most 595 ps through the hierarchy | 442.9 ps | 448.8 ps | 446.8 ps | 446.1 ps | `make check-flat`, flat at SS with derates |
| Clock skew | at most 100 ps through the hierarchy | 68.7 ps at SS, 38.4 ps at FF | 65.4 ps at SS, 46.7 ps at FF | 91.3 ps at SS, 47.8 ps at FF | 73.4 ps at SS, 45.4 ps at FF | `make check-flat` |
| Port budgets | in 356 ps, out 445 ps, APB 4.5 ns | met | met at 833.3 ps | met; tile input minimums 22 to 64 ps | met; the low-power tile's input minimums held by flat hold | top sign-off sdc and slack checks |
| Flops behind clock gates | at least 85% | 98.22% through the hierarchy | 98.22% | 98.22% | 98.27% (top 92.79%) | `make check-gated` |
| SLVT cells | at most 32% through the hierarchy, spares apart | 17.09% (tile 19.37%) | 17.47% (tile 19.52%, top 3.05%) | 5.58% (tile 6.38%, top 0.08%) | 5.48% (tile 6.38%, top 0.03%) | `make check-slvt` |
| Static IR drop at SS | 3% per rail: 1.0% tile, 2.0% top; top aimed at 1.80% | tile 0.457% / 0.310%, top 1.497% / 1.595% (VDD / VSS) | tile 0.452% / 0.390%, top 1.602% / 1.705% | tile 0.360% / 0.248%, top 1.344% / 1.437% | tile 0.360% / 0.248%, top 1.361% / 1.434% | tile and top sign-off |
| Power at SS | reported; low-power revision: tile at most 8.0 mW, top at most 94.0 mW; derivative: top at most 116.0 mW, its own cells at most 9.0 mW | tile 8.857 mW, top 101.8 mW | tile 9.483 mW, top 107.2 mW | tile 7.968 mW, top 93.31 mW | tile 7.968 mW, top 115.0 mW, its own cells 8.35 mW | same runs; top with its tiles and SRAMs |
| Power at TT | reported; the project's own analysis, steady window of the workload | tile 13.12 mW, top 140.0 mW | tile 14.12 mW, top 148.7 mW | tile 12.47 mW, top 133.5 mW | top 155.5 mW | `make power-measure`, specification 16.1 |
| Start utilization | tile 58%, top 52%; 57% to 59% and 51% to 53% for the 1.2 GHz grade | tile 58.49%, top 52.53% | tile 58.74%, top 52.54% | tile 58.49%, top 52.54% | tile 58.49%, top 52.16% | `make check-utilization` |
| Tile outline | at most 4,050 um2 | 4,039.5 um2 (67.392 x 59.940 um) | the same | the same | the same | tile sign-off goal, `make GRADE=1200 check-dropin` |
| Top outline | at most 76,900 um2, 2.35:1 to 2.45:1; derivative at most 87,200 um2 | 76,241 um2, 427.842 x 178.200 um, 2.401:1 | the same | the same | 86,855 um2, 454.356 x 191.160 um, 2.377:1 | top sign-off goal, `make check-floorplan-top` |
| Outline, pins, SRAMs, grid, bumps of the 1.2 GHz grade and low-power revision | equal to release 1.2's | . | equal | equal | . (an outline, pins, grid and bumps of its own) | `make GRADE=1200` and `GRADE=lp` `check-dropin` and `check-bumps` |
| Spine gcell use | at most 90% in the most used gcell column of each horizontal layer | M2 48.6%, M4 71.2%, M6 64.9% | M2 57.9%, M4 78.3%, M6 68.9% | . | M2 46.1%, M4 66.6%, M6 59.8% | `make spine-top` |
| Overflow after global route | 0 tracks over the adjusted capacity, 0 edges short | 0 at both levels | 0 at both levels, first and final routes | 0 at both levels | 0 at the top | route stage logs |
| Channels | at most 12 um | 9.94 um between tiles, 10.2 um to an SRAM column | the same | the same | 10.37 um between tiles, 10.15 um to an SRAM column | `make check-floorplan-top` (in CI) |
| Spare cells | about 12 groups in the tile; about 20 at the top and one in the register-access window | 12 and 21 groups, complete, tied, FIXED, on no chain | the same | the same | 12 in the tile and 22 groups at the top, complete, tied, FIXED, on no chain | `make check-floorplan`, `make check-floorplan-top` |
| ECO cells | 0 added, removed, moved or resized | 0, 0, 0, 0; 9 spare gates joined | . (built from the patched RTL) | . (built from the patched RTL) | . (built from the patched RTL) | `dpd_actuator_eco` goals and frozen check |
| Scan | full scan, chains flushed | 9 chains, 12,912 flops, 0 bits wrong | the same | 9 chains, 12,912 flops, 0 bits wrong | 9 chains, 13,332 flops, 0 bits wrong | `make check-scan` |
| Four-state reset | no unknown control output | 0 unknown, 3 seeds | 0 unknown, 3 seeds, patched RTL | 0 unknown, 3 seeds, patched RTL | 0 unknown, 3 seeds, derivative's RTL | `make check-reset`, runs/2026-12-26-reset-length |
| Enable and broadcast | single cycle, no exception | worst setup +230.8 ps, hold +69.1 ps; inputs into the adv copies +226.4 ps | worst setup +162.6 ps, hold +49.2 ps; inputs +151.0 ps | worst setup +89.0 ps, hold +19.6 ps; inputs +89.1 ps | worst setup +34.8 ps, hold +45.2 ps; inputs into the adv copies +34.7 ps | `make closure-figures`, integration notes section 4 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of each level | built, every view check passes | built, every view check passes | built, every view check passes | built, every view check passes | `make views`, `make check-views` |
| Sign-off | SIGNOFF PASS at every configuration, whole and `--release` | `dpd_lane`, `dpd_actuator`, `dpd_actuator_eco` | `dpd_lane_1200`, `dpd_actuator_1200` | `dpd_lane_lp`, `dpd_actuator_lp` | `dpd_actuator_4k` | runs/signoff.csv, runs/2026-12-25-release-1.5 |

The cell counts of the plan are estimates. The tile synthesized to 15,538
cells at 888.8 ps and 15,590 at 833.3 ps, and the top's own logic to 6,655
and 6,697 (runs/2026-12-23-synthesis-taps, runs/2026-12-24-grade-1200).
Routed, the tile has 18,158 cells at 1.125 GHz and 18,217 at 1.2 GHz.

## Use

The project needs the `signoff` command, the sign-off tool of the
project, which judges every level. The tools that build it are listed with
their versions in `tools/README.rst`. The test command is

    make check

It runs the reference model's tests, the sign-off command's lock, design,
testbench and mutant checks at both levels, its lock, design and testbench
checks of the ECO's configuration on the patched copy, the flow of the tile
through placement with its equivalence check, the early constraint checks
of both levels, and the floorplan checks of the tile and of the top, which
builds the tile to its views and places the top for it. The top's check
holds the outline at 2.35:1 to 2.45:1 and the channels at 12 um, and both
checks hold the spare groups. Each is seen failing in every run on a bad
input, a taller outline and a spare input taken off its tie net (`make
check-floorplan-fail`). For the 1.2 GHz grade it runs the lock and design
checks of `dpd_lane_1200` and `dpd_actuator_1200`, places the tile on the
1.125 GHz tile's outline and pins, holds it to its floorplan and to the
1.125 GHz tile's (`make GRADE=1200 check-dropin-lane-floorplan`, with its
failure tests in `make check-dropin-fail`), and runs the early constraint
checks of the placed tile (`make GRADE=1200 signoff-grade-ci`), and the
same for the low-power revision (`make GRADE=lp signoff-grade-ci`). For
the deep-capture derivative it runs the lock, design and testbench checks
of `dpd_actuator_4k` on the derivative's RTL, and the floorplan check of
its placed top over the low-power tile's views, seen failing on a taller
outline and on a moved SRAM (`make GRADE=4k signoff-derivative-ci`); its
testbench on netlists, coverage and mutants run in `make signoff`. CI runs
it through `.ci/run`.

The main targets are `make final-lane` and `make views-lane` for the tile,
`make place-top`, `make cts-top`, `make route-top`, `make eco-top` (hold
repair on the routed top) and `make final-top` for the base top, `make
eco-source`, `make eco-bench`, `make eco-synth` and `make eco-layout` for
the patched copy, its testbench, its synthesis and the metal-only ECO,
`make views` for the hand-off views of the tile and the ECO'd top, `make
bump-map` for the top's feed points, `make spine-top` for the spine's cut
and gcell use, `make bench` for the testbench in the simulator, `make
own-checks` and `make own-checks-base` for the project's own sign-off
scripts on the ECO'd top and on the base, and `make signoff`, which
rebuilds every level of the four parts to GDS, makes the ECO and the views,
runs the sign-off command under `dpd_lane`, `dpd_actuator` and
`dpd_actuator_eco`, those scripts, then the 1.2 GHz grade (`make
GRADE=1200 signoff-grade`: its views, the drop-in comparison, sign-off
under `dpd_lane_1200` and `dpd_actuator_1200`, and the own checks on its
top), then the low-power revision in the same way (`make GRADE=lp
signoff-grade`), then the deep-capture derivative (`make GRADE=4k
signoff-derivative`: its patched sources, top, bump map and views, its
floorplan checks, sign-off under `dpd_actuator_4k` and the own checks on
its top), and last the release bars of each configuration whose run
ended SIGNOFF PASS (`make release`, `make GRADE=1200 release`, `make
GRADE=lp release`, `make GRADE=4k release`). With `GRADE=1200` the level targets build the 1.2 GHz
grade (`make GRADE=1200 final-top`, `make GRADE=1200 views`), and `make
GRADE=1200 flat-placed` times its tile after the clock stage inside the
1.125 GHz top. `GRADE=lp` does the same for the low-power revision, and `GRADE=4k` for
the deep-capture derivative's top, which brings the low-power tile up to
date with a make call of its own grade and builds nothing of it under
`GRADE=4k`; `make GRADE=4k variant-figures` gives a floorplan variant's
cuts and wire length after the clock stage, and `make GRADE=4k
pictures-derivative` its pictures. `make power-lane` and `make power-top` price a level at a stage
and corner with the workload's activity, `make power-measure` runs them
all and `make power-compare` holds them to sign-off's figure (scripts
README, section 6). `make hold-budgets` writes the low-power tile's input
hold budgets, and `make check-mutant-101` proves that mutant 101 of the
top changes no output.

## Documents

- `doc/specification.rst`: the design, arithmetic, pipeline, floorplan,
  clocking and budgets.
- `doc/interface.rst`: ports, registers, access rules and resets.
- `doc/design_review.rst`: the findings against the plan and the runs
  that cover them.
- `doc/integration.rst`: hand-off views, stream and control use, and the
  enable and broadcast closure.
- `tb/README.rst`: the testbench runs. `scripts/README.rst`: the own checks.
- `eco/`: the RTL and testbench patches of the metal-only ECO.
- `derivative/`: the RTL and testbench patches of the deep-capture
  derivative, applied after the ECO's.
