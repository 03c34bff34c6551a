# Cretonne-DPD GMP predistortion actuator

The actuator applies a generalized-memory-polynomial (GMP) predistortion to
one transmit chain of a direct-RF transmitter. It takes eight complex 12-bit
samples on every clk_dsp cycle at 1.125 GHz (9 GS/s) and returns eight
complex 14-bit samples per cycle, 14 cycles later. Coefficients are written
over APB on their own clock, four sets deep, and a swap lands on one vector
in all eight lanes. Seven 256x64 SRAMs capture 2,048 matching input and
output samples for the adaptation processor. The block is hardened on ASAP7
at two levels: the lane tile `dpd_lane`, placed eight times, and the top
`dpd_actuator`.

![Top level after routing](runs/img/dpd_actuator_route.png)

Release 1.1 is commit dd5afd0. `make signoff` on a clean clone of it, with
an empty HOME, beside the locked limits, rebuilt both levels to GDS with
their views, gave SIGNOFF PASS at both levels in their whole runs and in
the release runs (`--release`), and passed every own check, in 53 minutes
(runs/2026-12-24-release-1.1). The drc check of each level passed on two
more draws of its windows there as well; the three draws cover all 42 of
the tile's windows and 271 of the top's 774. Both levels pass their whole
sign-off on the layout of release 1.1: the tile `dpd_lane` reshaped to
67.392 x 59.940 um and the top `dpd_actuator` on it at 427.842 x 178.200
um, 2.40:1 (runs/2026-12-23-reshape). The project's own checks pass on the routed
levels (`make own-checks`), and the list of open items, `tb/pending` (the
sign-off command reads this one list once the testbench is locked), is
empty. The RTL is frozen at commit cdfbf5e with two memory taps
(specification, section 13). Figures of paths through the tiles and SRAMs
in the top's own sign-off rest on the tile's Liberty views and the SRAM's
typical-only model, so they are estimates there. `make views` builds every
hand-off view of both levels (integration notes, section 1).

The earlier release, 1.0, is commit a5bdff1, at 397.818 x 189.000 um, 2.10:1
(runs/2026-12-23-release). Release 1.1 closes its two open floorplan
targets: the outline is 2.40:1, and the top's global route leaves no track
over the adjusted capacity.

Some weak points remain. The tile's own global route leaves 1 track over
the adjusted capacity on M2 (0 edges short of tracks), and single gcells
beside pins reach full use in the top's spine, while its most used gcell
column takes 68.5% of M4. The spine's height rests on the largest of three
measured cuts (1,077 nets), and the cut moves with placement. The top's
hold at FF is +7.3 ps, at the APB write data into the pclk hold register.
The drc check judges sampled windows only, so 503 of the top's 774
windows have not been run through the deck.

## Targets

The targets of the requirements are listed below against the latest
measured figure, with the run or check that made it. Records of the runs are
under `runs/`, and `runs/runs.rst` holds their table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 8 samples per clock | 8.000, 9.0009 GS/s | workload run, top sign-off, runs/2026-12-23-reshape |
| Latency | at most 18 cycles, equal for every sample | 14 on every sample of an unbroken stream | testbench workload run |
| Output bit-exact with random gaps and transmit-off slots | bit-exact | every run passes on RTL and netlists | sign-off bench and gatesim at both levels, runs/2026-12-23-reshape |
| clk_dsp setup at SS (tile) | 888.8 ps, 27 ps uncertainty, 5% OCV | +48.7 ps | tile sign-off, runs/2026-12-23-reshape |
| Hold at FF (tile) | 8 ps uncertainty | +8.4 ps | same run |
| Setup at SS (top, tile views) | as above, pclk 10 ns | +159.6 ps | top sign-off, runs/2026-12-23-reshape |
| Hold at FF (top, tile views) | 8 ps uncertainty | +7.3 ps | same run |
| Setup and hold, flat through both levels | as above, SS and FF, both modes | setup +39.7 ps at SS, hold +8.2 ps at FF | `make check-flat`, runs/2026-12-23-reshape |
| Clock insertion delay | at most 595 ps through the hierarchy | 428.9 ps, flat at SS with derates | `make check-flat`, same run |
| Clock skew | at most 100 ps through the hierarchy | 66.7 ps at SS, 38.2 ps at FF, flat with derates | `make check-flat`, same run |
| Flops behind clock gates | at least 85% | 98.22% through the hierarchy (tile 100%, top 91.69%) | `make check-gated`, same run |
| SLVT cells | at most 32% | 21.08% through the hierarchy (tile 23.92%) | `make check-slvt`, same run |
| Static IR drop at SS | 3% per rail: 1.0% tile, 2.0% top; top at most 1.80% | tile 0.481% (VDD), 0.273% (VSS); top 1.520% (VDD), 1.619% (VSS); sums 2.00% and 1.89% | tile and top sign-off, runs/2026-12-23-reshape |
| Power at SS | none, reported | tile 8.995 mW, top 102.8 mW with its tiles and SRAMs | same runs |
| Tile outline | at most 4,050 um2 | 4,039.5 um2 (67.392 x 59.940 um), 58.5% of the core at the floorplan (58% start) | tile sign-off goal, `make check-utilization` |
| Top outline | at most 76,900 um2 | 76,241 um2, 52.5% of the core at the floorplan (52% start); top region 16.6% | top sign-off goal, `make check-utilization` |
| Outline | 2.35:1 to 2.45:1 | 427.842 x 178.200 um, 2.401:1 | `make check-floorplan-top` (in CI), runs/2026-12-23-reshape |
| Spine gcell use | at most 90% in the most used gcell column of each horizontal layer | M2 47.9%, M4 68.5%, M6 64.0%; single gcells up to full | `make spine-top`, runs/2026-12-23-reshape |
| Overflow after global route | 0 tracks over the adjusted capacity, 0 edges short | top: 0 tracks, 0 edges short; tile: 1 track on M2, 0 edges short | route stage logs, runs/2026-12-23-reshape |
| Channels | at most 12 um | 9.94 um between tiles, 10.2 um to an SRAM column | `make check-floorplan-top` (in CI) |
| Scan | full scan, chains flushed | 9 chains, 12,912 flops, 0 bits wrong on the routed netlists | `make check-scan` |
| Four-state reset | no unknown control output | 0 unknown, 3 seeds | `make check-reset` |
| Enable and broadcast | single cycle, no exception | worst setup +259.0 ps, hold +58.7 ps, flat; in_valid and tx_on into the adv copies +209.2 ps | `make closure-figures`, integration notes section 4 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | all built; every view check passes | `make views`, `make check-views` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF PASS; both again with --release | runs/signoff.csv, runs/2026-12-24-release-1.1 |

The cell counts of the plan are estimates. The tile synthesized to 15,538
cells at two memory taps (8,553 at one tap), and the top's own logic to
6,653 cells (runs/2026-12-23-synthesis-taps). Routed, the tile has 18,035
cells and the top 19,763 of its own (runs/2026-12-23-reshape).

## Use

The project needs the `signoff` command, the sign-off tool of the
project, which judges every level. The tools that build it are listed with
their versions in `tools/README.rst`. The test command is

    make check

It runs the reference model's tests, the sign-off command's lock, design,
testbench and mutant checks at both levels, the flow of the tile through
placement with its equivalence check, the early constraint checks of both
levels, and the floorplan checks of the tile and of the top, which builds
the tile to its views and places the top for it. The top's check holds
the outline at 2.35:1 to 2.45:1 and the channels at 12 um, and is seen
failing on a bad outline in every run (`make check-floorplan-fail`). CI
runs it through `.ci/run`.

The main targets are `make final-lane` and `make views-lane` for the tile,
`make place-top`, `make cts-top`, `make route-top`, `make eco-top` and
`make final-top` for the top, `make views` for the hand-off views of both
levels, `make bump-map` for the top's feed points, `make spine-top` for the
spine's cut and gcell use, `make bench` for the testbench in the simulator,
`make own-checks` for the project's own sign-off scripts, and `make
signoff`, which rebuilds every level to GDS with its views, runs the
sign-off command at each level, those scripts, and the release bars of
each level (`make release`).

## Documents

- `doc/specification.rst`: the design, arithmetic, pipeline, floorplan,
  clocking and budgets.
- `doc/interface.rst`: ports, registers, access rules and resets.
- `doc/design_review.rst`: the findings against the plan and the runs
  that cover them.
- `doc/integration.rst`: hand-off views, stream and control use, and the
  enable and broadcast closure.
- `tb/README.rst`: the testbench runs. `scripts/README.rst`: the own checks.
