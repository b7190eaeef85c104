# Bentonite-SSM engine

Bentonite-SSM is a chunked state-space scan engine for one HBM3E channel
of an inference accelerator, hardened on ASAP7 at 1.0 GHz. It runs
selective state-space layers in chunks of 64 tokens, one head at a time
(head dimension 64, state size 16), on 128 BF16 multiply-accumulate lanes
in eight identical hardened tiles (`ssm_tile`), with an FP32 scan lane, a
512-bit AXI4 manager, command and completion streams, and eleven SRAM
macros in an L-shaped top level (`ssm_engine`).

![Routed tile](doc/pictures/ssm_tile.png)

The routed tile, 111.5 um square, from run tile-route-1.

## Targets and results

**The engine is not signed off.** The tile is signed off: its whole
sign-off run gave SIGNOFF PASS (run tile-signoff-1, commit 7580b23). The
top has been placed but not routed, so it has had no whole sign-off run. The table below gives each target against its
latest measurement, with the run (records in `runs/`, table in
`runs/runs.csv`) and the commit of its inputs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | tile-signoff-1, 7580b23 |
| Tile setup at SS, routed (OCV 5%, 30 ps) | >= 0 ps | +27.8 ps | tile-signoff-1, 7580b23 |
| Tile hold, routed, all corners | >= 0 ps | +8.3 ps | tile-signoff-1, 7580b23 |
| Accumulate loops, 128 lanes, SS | >= 0 ps | 42.2 ps worst, placed | tile-place-2, 3cf6887 |
| Tile IR drop, workload activity | <= 0.5% | 0.30% | tile-signoff-1, 7580b23 |
| Tile DRC and LVS | no error | pass | tile-signoff-1, 7580b23 |
| Top setup at SS, placed | >= -50 ps (trial) | -158.4 ps (open) | top-place-2-8, ea20d7a |
| Cycles a chunk x columns, latency 128 | <= 14,600 | 3,588 x 4 = 14,352 | bench workload, fbcbcef |
| Cycles a chunk, latency 160 | <= 3,650 | 3,593 | bench latency, fbcbcef |
| Operand bound, buffer read to lane | 6 cycles | 6, asserted in every run | bench, fbcbcef |
| Tile cells, synthesis (planned 26,000) | <= 78,000 | 40,565 | tile-place-2, 3cf6887 |
| Top's own cells, synthesis (planned 17,000) | <= 51,000 | 77,895 (open) | top-synth-2, 36ce86b |
| SLVT share | <= 25% | 0.4% at synthesis | top-synth-2, 36ce86b |
| Tile utilization | 58% | 57.9% | tile-place-2, 3cf6887 |
| Channels between tiles | <= 12 um | 11.6 um | top-place-16, 97dd823 |
| Line and branch coverage | >= 90% | 99.9% and 99.4% (engine) | bench, fbcbcef |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 (engine) | mutants-engine-2, 12118c6 |

## Status

Closed:
- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and
  the integration notes (`doc/integration.rst`).
- The reference model (`model/`, 72 unit tests) and the full RTL of both
  levels, 4 columns a tile, all eleven macros.
- The testbench, written from the specification, with six runs that pass
  (`doc/verification.rst`), coverage and the mutant bars.
- The tile from synthesis to GDS and views, signed off with SIGNOFF PASS
  (`runs/tile-signoff-1.rst`, figures in `runs/signoff.csv`).

Open, each with its figure in `signoff/pending`:
- The top's placed setup slack is -158.4 ps, and the top is not routed,
  so it has had no whole sign-off run, no flat timing and no scan flush.
- The top's own logic is 77,895 cells, above the 51,000 that the size
  check allows for its planned 17,000.
- The column count stays 4, although 3 would come nearer the planned tile
  size (`runs/tile-synth-1.rst`).

## Building and testing

The project needs the synthesis, place-and-route, simulation and
equivalence programs listed in `tools/README.rst` (which also says which
one runs each step), the OpenROAD flow scripts with the ASAP7 platform
(`FLOW_HOME`), OpenROAD, Verilator, Yosys, KLayout, Python 3 with numpy
and pytest, and the `signoff` command. The `signoff` command is the
project's sign-off, and only SIGNOFF PASS is signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, `signoff run --only lock,design,bench,mutants`
at both levels, the tile's flow through global placement with its checks,
the equivalence of that netlist with the RTL, `signoff run --early` at
both levels and the floorplan check. It took 22 minutes in a clean clone
with an empty HOME, a little over the 20 that CI aims at, of which the
mutants check took about 10.

`make views-ssm_tile` builds the tile to GDS and its views. `make signoff`
builds the tile to GDS and runs its whole sign-off, then places the top
and runs the top's sign-off, which fails on the missing routed database
until the top's layout stages exist. The project's own checks
(`doc/verification.rst`) are not yet part of it. `build/` holds every
result and is not committed.
