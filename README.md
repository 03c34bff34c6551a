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

The design is **not signed off**. The tile `dpd_lane` passes its whole
sign-off (SIGNOFF PASS, runs/2026-12-23-lane-signoff). The top is routed
with no overflow and no router violation (runs/2026-12-23-top-route), and
its whole sign-off has not passed yet. The items still open are listed in
`signoff/pending` and below.

## Targets

The targets of the requirements are listed below against the latest
measured figure, with the run or check that made it. Records of the runs are
under `runs/`, and `runs/runs.rst` holds their table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 8 samples per clock | 8.000 | testbench workload run, `signoff --only bench` |
| Latency | at most 18 cycles, equal for every sample | 14 on every sample of an unbroken stream | testbench workload run |
| Output bit-exact with random gaps and transmit-off slots | bit-exact | 12 of 12 runs pass | `signoff --only bench` at both levels |
| clk_dsp setup at SS (tile) | 888.8 ps, 27 ps uncertainty, 5% OCV | +36.2 ps after routing | tile sign-off, runs/2026-12-23-lane-signoff |
| Hold at FF (tile) | 8 ps uncertainty | +7.6 ps after routing | same run |
| clk_dsp and pclk setup at SS (top) | as above, pclk 10 ns | +106.5 ps after routing and extraction | runs/2026-12-23-top-route |
| Hold at FF (top) | 8 ps uncertainty | +1.2 ps after routing and extraction | runs/2026-12-23-top-route |
| Clock insertion delay | at most 595 ps through the hierarchy | 438.8 ps, flat across both levels at SS with derates | `make check-flat`, runs/2026-12-23-top-signoff |
| Clock skew | at most 100 ps through the hierarchy | **168.5 ps, missed**: flat, on setup paths at SS with derates, arrivals spread over 99.2 ps (the flow's own figure was 52.1 ps) | `make check-flat`, runs/2026-12-23-top-signoff |
| Flops behind clock gates | at least 85% | 97.3% (8,430 of 8,660, RTL count) | RTL count; netlist script pending |
| SLVT cells | at most 32% | tile 28.3% after routing | tile route stage |
| Static IR drop | 1.0% tile, 2.0% top (3% per rail) | tile 0.279%; top not routed | tile sign-off |
| Tile utilization at start | 58% | 58.0% at floorplan, 65.2% routed | runs/2026-12-23-floorplan |
| Top region utilization at start | 52% | 22.5% at floorplan (spine set by its wires) | runs/2026-12-23-floorplan |
| Outline | about 2.4:1 | 397.818 x 173.880 um, 2.29:1 (spine set by 959 nets at its centre) | runs/2026-12-23-top-route |
| Channels | at most 12 um | 9.99 um | runs/2026-12-23-floorplan |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: not run whole | runs/2026-12-23-lane-signoff, `signoff/pending` |

The cell counts of the plan are estimates. The tile synthesized to 15,538
cells at two memory taps (8,553 at one tap), and the top's own logic to
6,658 cells (runs/2026-12-23-synthesis-taps).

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
`make place-top`, `make cts-top` and `make route-top` for the top, `make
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
