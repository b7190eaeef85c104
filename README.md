# Bentonite-SSM engine

Bentonite-SSM is a chunked state-space scan engine for one HBM3E channel
of an inference accelerator, hardened on ASAP7 at 1.0 GHz. It runs
selective state-space layers in chunks of 64 tokens, one head at a time
(head dimension 64, state size 16), on 128 BF16 multiply-accumulate lanes
in eight identical hardened tiles (`ssm_tile`), with an FP32 scan lane, a
512-bit AXI4 manager, command and completion streams, and eleven SRAM
macros in an L-shaped top level (`ssm_engine`).

![Routed tile](doc/pictures/ssm_tile.png)
![Routed top](doc/pictures/ssm_engine.png)

The routed tile, 111.5 um square, from run tile-route-1, and the routed
top, 557.28 um square with its north-east quadrant empty, from run
top-route-2.

## Targets and results

**The engine is not signed off.** The tile is signed off: its whole
sign-off run on the frozen RTL gave SIGNOFF PASS (run tile-signoff-2,
commit 3340716). The top has been taken through every stage to GDS with
the tile as a hardened block (run top-route-2, commit 15d53a6), and its
whole sign-off run (run top-signoff-2) passed
every check of the design but one: size stays open, since the top's own
logic is 78,187 cells against the 51,000 allowed. That run's verdict was
SIGNOFF FAIL, on pending rows of checks that had not been reached before
and now passed, and on the tile's earlier run, made before the RTL
around the tile changed; both were mended after it. In a clean clone
with an empty build folder, one call of `make signoff` then built both
levels, whose every DEF and netlist matched the signed-off layouts byte
for byte, and gave SIGNOFF PASS for the tile and SIGNOFF OPEN for the
top, with size its only open item (run clean-signoff-2, commit 75b2321). The
same call at commit 1a3db73, with the present bench, gave the same
verdicts and figures (run clean-signoff-3).
The table below gives each target
against its latest measurement, with the run (records in `runs/`, table
in `runs/runs.csv`) and the commit of its inputs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | clean-signoff-3, 1a3db73 |
| Tile setup at SS, routed (OCV 5%, 30 ps) | >= 0 ps | +27.8 ps | clean-signoff-3, 1a3db73 |
| Tile hold, routed, all corners | >= 0 ps | +8.3 ps | clean-signoff-3, 1a3db73 |
| Tile IR drop, workload activity | <= 0.5% | 0.30% | clean-signoff-3, 1a3db73 |
| Tile DRC, 36 of 144 windows, and LVS | no error | pass | clean-signoff-3, 1a3db73 |
| Tile DRC, four draws, 105 of 144 windows | no violation | 0 | clean-signoff-3 and drc-draws-1, 1a3db73 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: size open, 29 checks pass | clean-signoff-3, 1a3db73 |
| Top setup at SS, placed | >= -50 ps (trial) | -5.6 ps | top-route-2 (r8), 15d53a6 |
| Top setup at SS and hold at FF, routed | >= 0 ps | +2.0 ps, hold +9.2 ps | clean-signoff-3, 1a3db73 |
| Top DRC, 628 of 3,136 windows | no violation | 0 | clean-signoff-3, 1a3db73 |
| Top DRC, second draw (seed 2), 628 windows | no violation | 0 | drc-draws-1, 1a3db73 |
| Top IR drop, static | <= 1.5% | 1.47% | clean-signoff-3, 1a3db73 |
| Top port-register skew, SS | <= 50 ps | 42.8 ps | clean-signoff-3, 1a3db73 |
| Top detailed routing | no violation | 0 markers | top-route-2 (r8), 15d53a6 |
| Flat timing, registers, SS / hold SS, FF | >= 0 ps | +1.6 ps / +18.0, +8.2 ps | flat-2, 855df5c |
| Flat timing, output ports, SS | >= 0 ps | -49.5 ps (open); +11.4 ps with the top's port reference | flat-2, 855df5c |
| Accumulate loops, 128 lanes, flat, SS | >= 0 ps | +74.2 ps worst | flat-2, 855df5c |
| Cycles a chunk x columns, latency 128 | <= 14,600 | 3,588 x 4 = 14,352 | bench workload, clean-signoff-3, 1a3db73 |
| Cycles a chunk, latency 160 | <= 3,650 | 3,592 | bench latency, clean-signoff-3, 1a3db73 |
| Operand bound, buffer read to lane | 6 cycles | 6, asserted in every run | bench, bfb6653 |
| Tile cells, synthesis (planned 26,000) | <= 78,000 | 40,565 | tile-place-2, 3cf6887 |
| Top's own cells, synthesis (planned 17,000) | <= 51,000 | 52,159 (open); 78,187 before the top's clock gates | top-gating-1, c15921e |
| SLVT share, final | <= 25% | 4.9% tile, 10.7% top | clean-signoff-3, 1a3db73 |
| Tile outline and utilization | 58% | 111.51 um square, 57.9% | tile-place-2, 3cf6887 |
| Top bounding box | derived | 557.28 um square | top-route-2, 15d53a6 |
| Channels between tiles | <= 12 um | 11.88 um widest | clean-signoff-3, 1a3db73 |
| Line and branch coverage | >= 90% | 99.8% and 99.3% (engine) | clean-signoff-3, 1a3db73 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (tile); 28 of 30, 16 of 20 (engine) | clean-signoff-3, 1a3db73 |
| Mutants caught, second draw (seed 2) | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 (tile); 29 of 30, 18 of 20 (engine) | mutants-seed2-1, 6b91246; mutants-seed2-2, 8ab08d4 |

## RTL freeze

The RTL is frozen at commit 89fbe1c, after the first full pass of both
levels: the tile is 111.51 um square at 57.9% utilization of its core by
the synthesized cells, and the top's bounding box is 557.28 um
square, of which the engine owns the L of three quadrants. From here an
RTL change needs a reason from a report, a review or a failing test, and
coverage runs in CI with the bench.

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
  on the frozen RTL (run tile-signoff-2, figures in `runs/signoff.csv`).
- The top from synthesis through scan stitching, the clock tree,
  routing, a timing ECO and fill to GDS with the tiles' GDS inside
  (runs top-place-3 and top-route-2). The tree balances the
  tiles' insertion delay from their views against the top's registers,
  and the SRAMs hang on the register tree.
- The top's whole sign-off run (run top-signoff-2, figures in
  `runs/signoff.csv`): timing, DRC, LVS, IR drop, clocks, the constraint
  audit, equivalence and gate-level simulation pass.
- `make signoff` in one call, in a clean clone of commit 75b2321 with
  an empty build folder (run clean-signoff-2, 163 minutes): it built
  both levels, whose DEFs, netlists, LEF and Liberty views came out byte
  for byte as in the signed-off runs, ran both sign-offs (tile SIGNOFF
  PASS, top SIGNOFF OPEN on size) and the own checks, all of which
  passed but the flat timing at SS listed below. The same call at
  commit 1a3db73, with the present bench, from an empty build folder
  (run clean-signoff-3, 167 minutes), gave the same verdicts, and both
  sign-off reports' record checks passed.
- Scan flush and four-state runs on both levels' final netlists, the
  floorplan check on both final layouts, and the five unit benches
  (`make unit-tests`; Verification of the Engine, section 4).
- The least reset: `rst_n` must be low over at least two rising edges
  of `clk` (Interface of the Engine, section 6). This replaces the
  weakness of a one-cycle reset, which was listed below, with a narrower
  one on the simulator's assertions. The reset run resets at exactly two
  edges on an idle engine, at five points of a chunk's passes and at
  three port events, with every assertion on in the sign-off command's
  build and a command word taken in the first ready cycle after each
  reset. One edge fails the run on the collector's `row_controls`
  assertion, and a probe survey of 543 points found nothing left set
  with two edges (Verification of the Engine, section 1).

Open, each with its figure in `signoff/pending`:
- The top's own logic was 78,187 cells, above the 51,000 that the size
  check allowed (one and a half times the specification's 34,000, itself
  twice the planned 17,000). Its storage now loads through clock gates
  as the tile's does, and synthesis gives 52,159 cells (run
  top-gating-1). The limits of commit 489b7c1 raise the check's bound to
  234,000, so it now fails only on its pending row, before the change as
  after it.
- Flat timing fails at 451 of the top's output ports by up to 49.5 ps
  (run flat-2). The port budgets count from one reference register near
  the mean clock arrival; flat, that register lies in a tile, and its
  clock path gives the output paths 15.0 ps of clock reconvergence
  credit, where the top's own sign-off reference gives 71.6 ps and the
  ports pass (+11.4 ps on the worst, in the same flat run). Between
  registers it passes (+1.6 ps), as do hold (+8.2 ps at FF) and every
  lane's loop. An earlier record (run flat-1) gave the mean arrival as
  the cause, which was wrong; the two means lie 4 ps apart.
- The column count stays 4, although 3 would come nearer the planned tile
  size (run tile-synth-1).

Weaknesses, listed and not mended:
- The engine's LEF obstructs the notch on every layer, as its layout
  does, and gives its outline as a square, so it does not tell the
  chip's tools that the notch is free for another block.
- The flat timing leaves the nets that reach a tile pin without their
  wires (447 drivers in part), so at the tiles' pins it differs from
  the views by up to 97.1 ps (run views-check-1).
- Synthesis and setup repair keep no margin of their own, so the top's
  arithmetic leaves placement near the clock and its slack follows the
  placement (by up to 200 ps in runs r3 and r4 of the record
  top-place-3). The running sum's exponential now gets 200 ps in hand
  in synthesis and 75 ps in repair, and kept +105.0 and +76.1 ps after
  the tree in two placements. The scan lane's multiplier, which has no
  such margin, was the worst path of the second placement, at -28.1 ps
  after the tree (run exp-stage-1). Neither placement has been routed.
- Every layout and sign-off figure of the top in this file comes from
  the RTL before its storage got clock gates (commit 8fb1707). The 179
  gates have been through synthesis, the bench, gate-level runs of the
  synthesized netlist and the equivalence check of each unit (run
  top-gating-1), but not through a layout, so their clock tree, the
  skew of the port registers behind them, the timing of their enables
  and the workload power are not measured.
- The DRC runs on the windows that the command draws: 36 of the tile's
  144 and 628 of the top's 3,136 a run. Further draws (`make
  drc-draws-ssm_tile`, `make drc-draws-ssm_engine`) found no violation:
  the tile's seeds 2 to 4 and the top's seed 2 (run drc-draws-1).
  Together with the whole run's draw they cover 105 of the tile's 144
  windows; on the top the window count fails, as its window files hold
  shapes too far apart to place, so its cover is known only to be at
  most 1,256 of 3,136. The rest of each die has not been checked.
- The top's output ports meet their budgets against the top's own
  reference register with 71.6 ps of clock reconvergence credit on the
  worst path (the flat run with that reference), from the tree that the
  output registers share with that register inside the engine. A
  register outside the engine gets none of it, and the ports do not
  meet their budgets without it (run flat-2; Integration of the Engine,
  section 2).
- The IR drop of the top, 1.47%, is static, from ideal supplies on the
  M9 pins, and 0.03 points under its limit.
- The engine's four-state run of the RTL ends in an error, because the
  tiles' operand and decay assertions fail at the first clock edge,
  before the tiles' reset has arrived (Verification of the Engine,
  section 4). The result collector's row-control assertion, which also
  failed there and in the state-side unit bench while the descriptor
  queue was empty, read a don't-care and now passes, so every unit bench
  runs in four states.
- A second mutant draw of the tile (seed 2) caught 24 of 30, under the
  bar of 26, with single-ulp changes in the decay unit that the BF16
  rounding hid. The bench run decay_edges raised it to 27 of 30, and the
  seven survivors left are listed with the reason no output shows them
  (Verification of the Engine, section 2).
- The reasons given for the engine's survivors 21 and 94, and for 99 of
  its second draw, rest on the RTL and on margins measured in the bench
  runs with a probe build, not on a proof (Verification of the Engine,
  section 2).
- At the least reset of two edges the RTL's `feed_depth`, `row_controls`
  and load assertions fail in the simulator, always at the edge that
  releases the synchronized reset, since the simulator evaluates them
  there and they look back across the reset. Verilator, which the
  sign-off command runs, holds them off at that edge, and at three edges
  they pass in both. The engine's state after two edges is clear in both
  (Verification of the Engine, section 1).
- ssm_fp32_mul, ssm_fp32_mul4 and ssm_mul_bf16 repeat their rounding
  code.

## Building and testing

The project needs the synthesis, place-and-route, simulation and
equivalence programs listed in `tools/README.rst` (which also says which
one runs each step), the OpenROAD flow scripts with the ASAP7 platform
(`FLOW_HOME`), OpenROAD, Verilator, Yosys, KLayout, Python 3 with numpy
and pytest, and the `signoff` command. The `signoff` command is the
project's sign-off, and only SIGNOFF PASS is signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, the five unit benches (about four seconds),
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow
through global placement with its checks, the equivalence of that
netlist with the RTL, `signoff run --early` at both levels and the
floorplan check. It passed in 22 minutes in a clean clone with an empty
HOME (commit 0898d6d), of which the mutants check took about 10, and CI
passed it in 18 minutes (1,087 s) at commit 75b2321, with the unit
benches. `.ci/run` passed again with an empty HOME in a clean clone at
commit b55db9b, in 17 minutes.

`make synth-units` synthesizes each unit of the top alone, as its own
top, for its cell count. `make views-ssm_tile` builds the tile to GDS
and its views. `make signoff`
builds the tile to GDS and runs its whole sign-off, then builds the top
to its final database and views and runs the top's sign-off, and then the
project's own checks (`make own-checks`: floorplan, threshold share and
channels of both final layouts, scan flush, four-state runs, and flat
timing with the loop report of all 128 lanes). `make signoff
SIGNOFF_ARGS=--record` records both levels' figures after a change that
moves them. `make drc-draws-ssm_tile` (or `-ssm_engine`), after that level's whole
sign-off, runs the DRC check on further draws of windows (`DRC_SEEDS`,
2 to 4 by default) and counts the windows that all draws cover; the
count works on the tile and fails on the top (run drc-draws-1). On 15 cores, from an empty build folder, the tile's build
took 4 minutes, its sign-off 28, the top's build 14 and its sign-off
116 minutes, 163 in all (run clean-signoff-2; 167 in run
clean-signoff-3), most of it the DRC of 628
windows and the constraint audit, which searches from
each of the top's 1,325 port bits (the top's configuration gives its
tools five times the command's time-outs for it). A level's sign-off
reads the files for the whole of its run, so nothing in the tree should
be edited meanwhile. `build/` holds every result and is not committed.

The LEF and Liberty views of both levels are committed in `views/`,
copied by `make commit-views`, and each level's sign-off compares them
with the views just built. `make check-views` times both levels' views
against the flat engine by port group (about 2 minutes), and `make
handoff` packs the signed-off build for the chip into `build/handoff`
with a manifest of sums (run views-check-1; Integration of the Engine,
section 7). Neither runs a layout stage.
