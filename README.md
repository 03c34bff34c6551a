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

Release 1.2 is commit 17438d9. `make signoff` on a clean clone of it, with
an empty HOME, beside the locked limits, rebuilt both levels to GDS, made
the ECO and the views, gave SIGNOFF PASS under `dpd_lane`, `dpd_actuator`
and `dpd_actuator_eco` in their whole runs and in the release runs
(`--release`), and passed every own check, in 96 minutes
(runs/2026-12-24-release-1.2). The drc check of the tile and of the ECO'd
top passed on two more draws of its windows there, which with the default
draw cover all 42 of the tile's windows and 269 of the top's 774.

Both levels now hold spare gates, 12 groups in each tile and 21 at the
top, and the top carries a metal-only ECO made from them: a write to STATE
with bit 6 set clears CAPTURE_DONE (interface, sections 3 to 6). The base
with spares, the tile `dpd_lane` and the top `dpd_actuator`, and the ECO'd
top `dpd_actuator_eco` each give SIGNOFF PASS in their whole runs, recorded
in runs/signoff.csv (runs/2026-12-24-spares, runs/2026-12-24-eco). The ECO
joins nine spare gates with wires and vias only. Sign-off's frozen check
finds no cell added, removed, moved or resized, and the ECO'd netlist is
proven equal to the patched RTL resynthesized. The project's own checks
pass on the ECO'd top (`make own-checks`) and on the base
(`make own-checks-base`). The hand-off views are those of the ECO'd top
and of the tile. The list of open items, `tb/pending` (the sign-off command
reads this one list once the testbench is locked), is empty.

The RTL of the base is frozen at commit cdfbf5e with two memory taps
(specification, section 13). The ECO's RTL and testbench changes are
patches in `eco/`, which `make eco-source` applies to a copy, so that make
still rebuilds the frozen base. Figures of paths through the tiles and
SRAMs in the top's own sign-off rest on the tile's Liberty views and the
SRAM's typical-only model, so they are estimates there.

Release 1.1 is commit dd5afd0 (runs/2026-12-24-release-1.1), the first
with the 2.40:1 outline, and release 1.0 is commit a5bdff1 at 2.10:1
(runs/2026-12-23-release). Neither has spare cells.

Some weak points remain. The top's global route leaves no track over the
adjusted capacity only with the spine's rows kept free at the channel
mouths, and its tightest area reaches 93% of what detailed routing can
fill. Single gcells beside pins reach full use in the spine, while its most
used gcell column takes 71.2% of M4. The spine's height rests on a cut of
1,077 nets at its centre, and its widest span now cuts 1,143. The ECO's
nets are found by simulation on random patterns, and only sign-off's
equivalence checks prove the result. The drc check judges sampled windows
only, so 505 of the top's 774 windows have not been run through the deck.

## Targets

The targets of the requirements are listed below against the latest
measured figure, with the run or check that made it. Records of the runs are
under `runs/`, and `runs/runs.rst` holds their table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 8 samples per clock | 8.000, 9.0009 GS/s | workload run, top sign-off, runs/2026-12-24-spares |
| Latency | at most 18 cycles, equal for every sample | 14 on every sample of an unbroken stream | testbench workload run |
| Output bit-exact with random gaps and transmit-off slots | bit-exact | every run passes on RTL and netlists | sign-off bench and gatesim at every configuration, runs/2026-12-24-spares and runs/2026-12-24-eco |
| clk_dsp setup at SS (tile) | 888.8 ps, 27 ps uncertainty, 5% OCV | +48.0 ps | tile sign-off, runs/2026-12-24-spares |
| Hold at FF (tile) | 8 ps uncertainty | +8.5 ps | same run |
| Setup at SS (top, tile views) | as above, pclk 10 ns | base +140.6 ps, ECO'd top +140.4 ps | top sign-off, runs/2026-12-24-spares and runs/2026-12-24-eco |
| Hold at FF (top, tile views) | 8 ps uncertainty | base +12.8 ps, ECO'd top +12.8 ps | same runs |
| Setup and hold, flat through both levels | as above, SS and FF, both modes | setup +36.3 ps at SS, hold +8.5 ps at FF, on the base and the ECO'd top | `make check-flat`, runs/2026-12-24-eco |
| Clock insertion delay | at most 595 ps through the hierarchy | 442.9 ps, flat at SS with derates | `make check-flat`, same run |
| Clock skew | at most 100 ps through the hierarchy | 68.7 ps at SS, 38.4 ps at FF, flat with derates | `make check-flat`, same run |
| Flops behind clock gates | at least 85% | 98.22% through the hierarchy (tile 100%, top 91.69%), the same with spares | `make check-gated`, same run |
| SLVT cells | at most 32% | 17.09% through the hierarchy (tile 19.37%), 16.96% with spares | `make check-slvt`, same run |
| Static IR drop at SS | 3% per rail: 1.0% tile, 2.0% top; top at most 1.80% | tile 0.457% (VDD), 0.310% (VSS); top 1.497% (VDD), 1.595% (VSS), the same after the ECO; sums 1.95% and 1.91% | tile and top sign-off, runs/2026-12-24-spares |
| Power at SS | none, reported | tile 8.857 mW, top 101.8 mW with its tiles and SRAMs | same runs |
| Tile outline | at most 4,050 um2 | 4,039.5 um2 (67.392 x 59.940 um), 58.49% of the core at the floorplan (58% start), 58.80% with spares | tile sign-off goal, `make check-utilization` |
| Top outline | at most 76,900 um2 | 76,241 um2, 52.53% of the core at the floorplan (52% start), 52.56% with spares | top sign-off goal, `make check-utilization` |
| Outline | 2.35:1 to 2.45:1 | 427.842 x 178.200 um, 2.401:1 | `make check-floorplan-top` (in CI), runs/2026-12-24-spares |
| Spine gcell use | at most 90% in the most used gcell column of each horizontal layer | M2 48.6%, M4 71.2%, M6 64.9%; single gcells up to full | `make spine-top`, runs/2026-12-24-spares |
| Overflow after global route | 0 tracks over the adjusted capacity, 0 edges short | top: 0 tracks, 0 edges short; tile: 0 tracks on both global routes, 0 edges short | route stage logs, runs/2026-12-24-spares |
| Channels | at most 12 um | 9.94 um between tiles, 10.2 um to an SRAM column | `make check-floorplan-top` (in CI) |
| Spare cells | about 12 groups in the tile; about 20 at the top and one in the register-access window; complete, tied, on no chain | 12 groups (132 cells, 0.51% of the tile's cells); 20 and 1 (231 cells, 0.84% of the top's own cells); every group complete, tied, FIXED, on no chain | `make check-floorplan`, `make check-floorplan-top` (in CI), runs/2026-12-24-spares |
| ECO cells | 0 added, removed, moved or resized | 0, 0, 0, 0; 9 spare gates joined, 20 nets rerouted | `dpd_actuator_eco` goals and frozen check, runs/2026-12-24-eco |
| ECO function | every case of the interface's STATE clear | every case passes on the patched RTL and the ECO'd netlist; equivalence with the patched RTL resynthesized | patched testbench, equiv and rtl, runs/2026-12-24-eco |
| Scan | full scan, chains flushed | 9 chains, 12,912 flops, 0 bits wrong on the routed netlists | `make check-scan` |
| Four-state reset | no unknown control output | 0 unknown, 3 seeds, frozen and patched RTL | `make check-reset` |
| Enable and broadcast | single cycle, no exception | worst setup +230.8 ps, hold +69.1 ps, flat; in_valid and tx_on into the adv copies +226.4 ps | `make closure-figures`, integration notes section 4 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of the tile and the ECO'd top | all built; every view check passes | `make views`, `make check-views` |
| Sign-off | SIGNOFF PASS under `dpd_lane`, `dpd_actuator` and `dpd_actuator_eco` | SIGNOFF PASS at all three, whole and with --release | runs/signoff.csv, runs/2026-12-24-release-1.2 |

The cell counts of the plan are estimates. The tile synthesized to 15,538
cells at two memory taps (8,553 at one tap), and the top's own logic to
6,653 cells (runs/2026-12-23-synthesis-taps). Routed, the tile has 18,158
cells and the top 19,799 of its own, spares apart (runs/2026-12-24-spares).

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
check-floorplan-fail`). CI runs it through `.ci/run`.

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
rebuilds every level to GDS, makes the ECO and the views, runs the sign-off
command under `dpd_lane`, `dpd_actuator` and `dpd_actuator_eco`, those
scripts, and the release bars of each configuration (`make release`).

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
