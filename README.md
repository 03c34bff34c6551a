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

Both levels pass their whole sign-off: the tile `dpd_lane` gives SIGNOFF
PASS (runs/2026-12-23-lane-signoff) and the top `dpd_actuator` gives
SIGNOFF PASS on it (runs/2026-12-23-top-scan-eco), and the project's own
checks pass on the routed top (`make own-checks`). `signoff/pending` is
empty. The RTL is frozen at commit cdfbf5e with two memory taps
(specification, section 13). The sign-off figures of paths through the
tiles and SRAMs rest on the tile's Liberty views and the SRAM's
typical-only model, so they are estimates there. `make signoff THREADS=8`
on a clean clone of commit b897218 rebuilt both levels to GDS in 24.5
minutes, gave SIGNOFF PASS at both levels with their figures within 2% of
`runs/signoff.csv`, and passed every own check. The clone stood where no
locked limits lie beside it, so the lock check was not applicable there.

## Targets

The targets of the requirements are listed below against the latest
measured figure, with the run or check that made it. Records of the runs are
under `runs/`, and `runs/runs.rst` holds their table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 8 samples per clock | 8.000, 9.0009 GS/s | workload run, top sign-off, runs/2026-12-23-top-scan-eco |
| Latency | at most 18 cycles, equal for every sample | 14 on every sample of an unbroken stream | testbench workload run |
| Output bit-exact with random gaps and transmit-off slots | bit-exact | 12 of 12 runs pass, RTL and netlists | sign-off bench and gatesim at both levels |
| clk_dsp setup at SS (tile) | 888.8 ps, 27 ps uncertainty, 5% OCV | +36.2 ps | tile sign-off, runs/2026-12-23-lane-signoff |
| Hold at FF (tile) | 8 ps uncertainty | +7.6 ps | same run |
| Setup at SS (top, tile views) | as above, pclk 10 ns | +158.5 ps | top sign-off, runs/2026-12-23-top-scan-eco |
| Hold at FF (top, tile views) | 8 ps uncertainty | +8.9 ps | same run |
| Setup and hold, flat through both levels | as above, SS and FF, both modes | setup +26.8 ps at SS, hold +7.8 ps at FF | `make check-flat`, runs/2026-12-23-top-scan-eco |
| Clock insertion delay | at most 595 ps through the hierarchy | 442.7 ps, flat at SS with derates | `make check-flat`, same run |
| Clock skew | at most 100 ps through the hierarchy | 73.1 ps at SS, 46.1 ps at FF, flat with derates | `make check-flat`, same run |
| Flops behind clock gates | at least 85% | 98.22% through the hierarchy (tile 100%, top 91.69%) | `make check-gated`, same run |
| SLVT cells | at most 32% | 24.90% through the hierarchy (tile 28.28%) | `make check-slvt`, same run |
| Static IR drop | 3% per rail: 1.0% tile, 2.0% top | tile 0.281%; top 1.836% (VDD), 1.569% (VSS) at the bump map | tile and top sign-off |
| Tile utilization at start | 58% | 58.0% at floorplan, 64.6% routed | `make check-utilization` |
| Top region utilization at start | 52% | 20.7% at floorplan, 24.7% routed (spine set by its wires) | `make check-utilization` |
| Outline | about 2.4:1 | 397.818 x 173.880 um, 2.29:1 (spine set by 959 nets at its centre) | runs/2026-12-23-top-route |
| Channels | at most 12 um | 9.99 um | runs/2026-12-23-floorplan |
| Scan | full scan, chains flushed | 9 chains, 12,912 flops, 0 bits wrong on the routed netlists | `make check-scan` |
| Four-state reset | no unknown control output | 0 unknown, 3 seeds | `make check-reset` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF PASS | runs/signoff.csv |

The cell counts of the plan are estimates. The tile synthesized to 15,538
cells at two memory taps (8,553 at one tap), and the top's own logic to
6,653 cells (runs/2026-12-23-synthesis-taps). Routed, the tile has 18,052
cells and the top 19,919 of its own.

## Use

The project needs the `signoff` command, the sign-off tool of the
project, which judges every level. The tools that build it are listed with
their versions in `tools/README.rst`. The test command is

    make check

It runs the reference model's tests, the sign-off command's lock, design,
testbench and mutant checks at both levels, the flow of the tile through
placement with its equivalence check, the early constraint checks of both
levels, and the floorplan check. CI runs it through `.ci/run`.

The main targets are `make final-lane` and `make views-lane` for the tile,
`make place-top`, `make cts-top`, `make route-top`, `make eco-top` and
`make final-top` for the top, `make bump-map` for the top's feed points, `make
bench` for the testbench in the simulator, `make own-checks` for the
project's own sign-off scripts, and `make signoff`, which rebuilds every
level to GDS and runs the sign-off command and those scripts.

## Documents

- `doc/specification.rst`: the design, arithmetic, pipeline, floorplan,
  clocking and budgets.
- `doc/interface.rst`: ports, registers, access rules and resets.
- `doc/design_review.rst`: the findings against the plan and the runs
  that cover them.
- `doc/integration.rst`: hand-off views, stream and control use, and the
  enable and broadcast closure.
- `tb/README.rst`: the testbench runs. `scripts/README.rst`: the own checks.
